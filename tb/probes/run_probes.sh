#!/bin/bash
# Bench runs with the engine probes

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/probes
threads=${PROBE_THREADS:-2}

# Cases, one a line: name, expected outcome, RTL file, text and its
# replacement, split at '#'. The clean case runs the RTL as it stands. Each
# other case applies a sign-off survivor to a scratch copy of the RTL and
# passes only when some run fails with the expected probe message.
cases=(
    "clean#pass###"
    "slot_active_idle#loop gate open at .* with no group in the engine#spo_engine.sv#assign slot_active = loop_active && #assign slot_active = (INDEX == 2 || loop_active) && "
    "odd_load_beat#odd beat buffer loads beat#spo_engine.sv#{1'b0, fetch_beat} < odd_beats;#{1'b0, fetch_beat[4:1], INDEX == 3 ? 1'b0 : fetch_beat[0]} < odd_beats;"
)

# Bench files, runs and clock period from the design description
design() {
    python3 - "$root/design.json" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "rtl":
    print("\n".join(design["files"]))
elif what == "bench":
    print("\n".join(design["bench"]["files"]))
elif what == "runs":
    print("\n".join(design["bench"]["plusargs"]))
elif what == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

passes=0
failures=0
selected=("$@")

for entry in "${cases[@]}"; do
    IFS='#' read -r name expected file text replacement <<< "$entry"
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        continue
    fi
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/rtl"
    echo "== $name: expected ${expected:0:40}"

    # Copy the RTL and apply the mutant
    for f in $(design rtl); do
        cp "$root/$f" "$work/rtl/"
    done
    if [ -n "$file" ]; then
        count=$(FROM=$text TO=$replacement perl -i -ne '$n += s/\Q$ENV{FROM}\E/$ENV{TO}/g; print; END { print STDERR ($n || 0), "\n" }' "$work/rtl/$file" 2>&1 >/dev/null)
        if [ "$count" != 1 ]; then
            echo "FAIL $name: '$text' occurs $count times in $file, expected once"
            failures=$((failures + 1))
            continue
        fi
    fi

    # Build the bench with the probes bound into every engine
    echo "   building the bench"
    sources=()
    for f in $(design rtl); do
        sources+=("$work/rtl/$(basename "$f")")
    done
    for f in $(design bench); do
        sources+=("$root/$f")
    done
    start=$(date +%s)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --x-initial unique --x-assign unique \
            --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
            --top-module naryn_spo_tb --Mdir "$work/obj" -o bench \
            "$root/tb/formal/icg_cell.v" "$root"/tb/macros/*.sv "${sources[@]}" \
            "$root/tb/probes/spo_engine_probes.sv" > "$work/build.log" 2>&1; then
        echo "FAIL $name: the bench did not build, see $work/build.log"
        failures=$((failures + 1))
        continue
    fi
    echo "   built in $(( $(date +%s) - start )) s"

    # Run each bench run from the project's root
    failed_runs=()
    matched=
    period=$(design period)
    while read -r run; do
        log=$work/run.$(echo "$run" | tr -d '+' | tr ' ' ',').log
        (cd "$root" && timeout 120 "$work/obj/bench" +verilator+seed+1 $run +period_ns=$period) > "$log" 2>&1
        if grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL\|%Error\|FAIL ' "$log"; then
            outcome=pass
        else
            outcome=fail
            failed_runs+=("$run")
            if [ "$expected" != pass ] && [ -z "$matched" ] && grep -q -- "$expected" "$log"; then
                matched=$run
            fi
        fi
        probe=$(grep -m1 '%Error' "$log" | sed 's/^.*Assertion failed in //')
        echo "   $run: $outcome${probe:+, $probe}"
    done < <(design runs)
    grep -h '^PROBE' "$work"/run.*.log | awk '
        /u_engine\.u_probes:/ { idle += $3; loads += $6 }
        END { if (idle + loads) printf "   the probes judged %d idle engine cycles and %d beat loads in the runs that ended\n", idle, loads }'

    if [ "$expected" = pass ] && [ ${#failed_runs[@]} -eq 0 ]; then
        echo "PASS $name: every run passes"
        passes=$((passes + 1))
    elif [ "$expected" != pass ] && [ -n "$matched" ]; then
        echo "PASS $name: caught by the probes, first in '$matched'"
        passes=$((passes + 1))
    else
        echo "FAIL $name: ${#failed_runs[@]} runs failed, expected ${expected:0:40}"
        failures=$((failures + 1))
    fi
done

echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
