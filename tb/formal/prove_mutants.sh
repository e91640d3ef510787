#!/bin/bash
# Mutant equivalence proofs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tb/formal
out=${BUILD:-$root/build}/formal
seconds=${PROOF_SECONDS:-900}

# Mutants, one a line: name, expected verdict, harness, engine index, RTL
# file, text and its replacement, split at '#'. The text must occur once in
# the file. Each harness proves sign-off survivors and refutes a caught
# mutant, which shows that its miter sees a difference.
cases=(
    "slot_active_idle#proved#engine#2#spo_engine.sv#assign slot_active = loop_active && #assign slot_active = 1'b1 && "
    "odd_load_tick#differs#engine#3#spo_engine.sv#assign odd_load_next = fetch_active && fetch_tick == 5'd2 && #assign odd_load_next = 1'b1 && "
    "length_record_clear#proved#candidate#0#spo_candidate_buffer.sv#end else if (fill_cu == 4'd0) begin#end else if (fill_cu == 4'd0 || (b == 1 && c == CUS - 1)) begin"
    "length_record_cu5#differs#candidate#0#spo_candidate_buffer.sv#end else if (fill_cu == 4'd0) begin#end else if ((b == 0 && c == 5) ? fill_cu[2:0] == 3'd0 : fill_cu == 4'd0) begin"
    "traceback_busy#proved#trace#0#spo_traceback.sv#end else if (group_end) begin#end else if (1'b1) begin"
    "traceback_phase#differs#trace#0#spo_traceback.sv#: phase + 1'b1;#: (phase ^ 5'd1) + 1'b1;"
)

# Replace text in a file, failing unless it occurs the given number of times
substitute() {
    local file=$1 expected=$2 count
    count=$(FROM=$3 TO=$4 perl -i -ne '$n += s/\Q$ENV{FROM}\E/$ENV{TO}/g; print; END { print STDERR ($n || 0), "\n" }' "$file" 2>&1 >/dev/null)
    if [ "$count" != "$expected" ]; then
        echo "   '$3' occurs $count times in $(basename "$file"), expected $expected"
        return 1
    fi
}

# Turn each clock gate into an enable on its registers
# Every gate enable is a register on clk, so a gated register takes its input
# at exactly the rising edges of clk at which the enable (or scan_en) is high.
# This leaves one clock, which the prover handles far better than a latch and
# a gated clock.
gates_to_enables() {
    local dir=$1
    if [ -f "$dir/spo_engine.sv" ]; then
        substitute "$dir/spo_engine.sv" 14 "always_ff @(posedge loop_clk) begin" "always_ff @(posedge clk) if (loop_gate_enable | scan_en) begin" &&
        substitute "$dir/spo_engine.sv" 1 "always_ff @(posedge even_clk) begin" "always_ff @(posedge clk) if (even_gate_enable | scan_en) begin" &&
        substitute "$dir/spo_engine.sv" 1 "always_ff @(posedge odd_clk) begin" "always_ff @(posedge clk) if (odd_gate_enable | scan_en) begin" &&
        substitute "$dir/spo_engine.sv" 1 ".clk              (loop_clk)," ".clk              (clk), .enable (loop_gate_enable | scan_en)," &&
        substitute "$dir/spo_branch_metric.sv" 1 "input  logic        clk," "input  logic        clk, input logic enable," &&
        substitute "$dir/spo_branch_metric.sv" 3 "always_ff @(posedge clk) begin" "always_ff @(posedge clk) if (enable) begin" || return 1
    fi
    if [ -f "$dir/spo_traceback.sv" ]; then
        substitute "$dir/spo_traceback.sv" 1 "always_ff @(posedge shift_clk) begin" "always_ff @(posedge clk) if (shift_enable | scan_en) begin" || return 1
    fi
}

harness_files() {
    case $1 in
        engine)    echo "spo_clock_gate.sv spo_branch_metric.sv spo_engine.sv" ;;
        candidate) echo "spo_sram_256x256.sv spo_group_control.sv spo_candidate_buffer.sv" ;;
        trace)     echo "spo_clock_gate.sv spo_group_control.sv spo_traceback.sv" ;;
    esac
}

harness_top() {
    case $1 in
        engine)    echo spo_engine ;;
        candidate) echo spo_candidate_buffer ;;
        trace)     echo spo_trace_pair ;;
    esac
}

passes=0
failures=0
selected=("$@")

for entry in "${cases[@]}"; do
    IFS='#' read -r name expected harness index file text replacement <<< "$entry"
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        continue
    fi
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/gold" "$work/gate"
    echo "== $name: $harness harness, expected $expected"

    # Copy the sources and apply the mutant to the gate copy
    sources=()
    for f in $(harness_files "$harness"); do
        sources+=("$root/rtl/$f")
    done
    if [ "$harness" = trace ]; then
        sources+=("$formal/spo_trace_pair.sv")
    fi
    modules=()
    for s in "${sources[@]}"; do
        cp "$s" "$work/gold/"
        modules+=($(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$s"))
    done
    if ! gates_to_enables "$work/gold"; then
        echo "FAIL $name: the clock gates could not be turned into enables"
        failures=$((failures + 1))
        continue
    fi
    cp "$work"/gold/* "$work/gate/"
    if ! substitute "$work/gate/$file" 1 "$text" "$replacement"; then
        echo "FAIL $name: the mutant could not be applied"
        failures=$((failures + 1))
        continue
    fi
    for m in "${modules[@]}"; do
        perl -pi -e "s/\\b$m\\b/${m}_mutant/g" "$work"/gate/*
    done

    # Build the miter
    top=$(harness_top "$harness")
    parameter=
    if [ "$harness" = engine ]; then
        parameter="-G INDEX=$index"
    fi
    cut=
    if [ "$harness" = candidate ]; then
        cut="expose -evert gold/t:fakeram7_256x256 gate/t:fakeram7_256x256"
    fi
    # A harness with a lemma output has it proved on each copy, and then
    # assumed while the outputs are compared.
    lemma=
    outputs=
    keep=
    lemma_write=
    if grep -q "lemma_violation" "$work/gold/$top.sv" 2> /dev/null; then
        lemma=yes
        outputs="-make_outputs"
        keep="delete -output miter/w:gold_* miter/w:gate_*
expose miter/w:gold_lemma_violation miter/w:gate_lemma_violation"
        lemma_write="delete -output miter/w:trigger
opt_clean
write_aiger -zinit -map $work/lemma.map $work/lemma.aig"
    fi
    cat > "$work/miter.ys" <<EOF
read_verilog -sv -lib $formal/sram_boxes.v
read_slang --top $top --top ${top}_mutant $parameter --ignore-assertions $formal/icg_cell.v $(ls "$work"/gold/* "$work"/gate/* | tr '\n' ' ')
rename $top gold
rename ${top}_mutant gate
setattr -mod -unset top
proc
flatten
opt_clean
select -assert-none t:\$dlatch
$cut
dffunmap
miter -equiv -flatten $outputs gold gate miter
hierarchy -top miter
flatten
delete t:\$scopeinfo
$keep
opt -fast -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
setundef -zero -init
opt_clean
write_aiger -zinit -map $work/miter.map $work/miter.aig
$lemma_write
EOF
    echo "   building the miter"
    if ! yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1; then
        echo "FAIL $name: the miter did not build, see $work/miter.log"
        failures=$((failures + 1))
        continue
    fi
    if ! grep -q "^output 0 0 trigger$" "$work/miter.map" ||
       { [ -n "$lemma" ] && [ "$(grep -c '^output [12] 0 g[a-z]*_lemma_violation$' "$work/miter.map")" != 2 ]; }; then
        echo "FAIL $name: the miter's outputs are not as expected, see $work/miter.map"
        failures=$((failures + 1))
        continue
    fi

    # Search for a difference over 200 cycles or a minute
    echo "   searching for a difference"
    timeout 150 yosys-abc -c "read_aiger $work/miter.aig; strash; scleanup; &get; &bmcs -F 200 -T 60" > "$work/search.log" 2>&1
    verdict=
    if grep -q "Output 0 was asserted in frame" "$work/search.log"; then
        verdict=differs
        echo "   $(grep -m1 'was asserted in frame' "$work/search.log")"
    elif grep -q "was asserted in frame" "$work/search.log"; then
        verdict=undecided
        echo "   the lemma fails: $(grep -m1 'was asserted in frame' "$work/search.log")"
    else
        echo "   none found, $(grep -o 'in [0-9]* frames' "$work/search.log" || echo 'search timed out')"
    fi

    # Prove the lemma on both copies
    if [ -z "$verdict" ] && [ -n "$lemma" ]; then
        echo "   proving the lemma for at most $seconds s"
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/lemma.aig; strash; orpos; scleanup; scorr; pdr -T $seconds" > "$work/lemma.log" 2>&1
        echo "   $(grep -m1 'Property proved\|was asserted in frame\|Reached timeout\|UNDECIDED' "$work/lemma.log")"
        if ! grep -q "Property proved" "$work/lemma.log"; then
            verdict=undecided
        fi
    fi

    # Prove the outputs equal within the time limit
    if [ -z "$verdict" ]; then
        if [ -n "$lemma" ]; then
            reduce="constr -N 2; scorr -c; fold; scorr"
        else
            reduce="scleanup; scorr"
        fi
        echo "   proving the outputs equal for at most $seconds s"
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; $reduce; print_stats; write_aiger $work/reduced.aig" > "$work/reduce.log" 2>&1

        # A sweep that merges every register leaves a combinational miter
        if grep -q "lat = *0 " "$work/reduce.log"; then
            prover="sat"
        else
            prover="pdr -T $seconds"
        fi
        timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/reduced.aig; strash; print_stats; $prover" > "$work/prove.log" 2>&1
        if grep -q "Property proved\|^UNSATISFIABLE" "$work/prove.log"; then
            verdict=proved
        elif grep -q "was asserted in frame" "$work/prove.log"; then
            verdict=differs
        else
            verdict=undecided
        fi
        echo "   $(grep -m1 'Property proved\|UNSATISFIABLE\|SATISFIABLE\|was asserted in frame\|Reached timeout\|UNDECIDED' "$work/prove.log")"
    fi
    if [ "$verdict" = "$expected" ]; then
        echo "PASS $name: $verdict"
        passes=$((passes + 1))
    else
        echo "FAIL $name: $verdict, expected $expected"
        failures=$((failures + 1))
    fi
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
