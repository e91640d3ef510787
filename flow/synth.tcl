# Synthesis

yosys -import
source [file join [file dirname [info script]] settings.tcl]
file mkdir $build

# Read macros and cells as black boxes
set comb_libs {}
foreach vt $synth_vts {
    lappend comb_libs {*}[lrange [slow_libs $vt] 0 end-1]
}
set flop_lib [lindex [slow_libs $flop_vt] end]
foreach lib [concat $macro_libs $comb_libs $flop_lib] {
    read_liberty -lib $lib
}

# Elaborate the RTL
read_slang --threads $threads --top $design --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design

# Keep the core reset copies apart
# The top registers the core reset once for each unit. The copies are equal,
# and without the keep attribute on their flops they would merge into one.
yosys proc
set reset_copies {w:g_unit_reset*rst_q %ci1 c:* %i}
select -assert-min 2 {*}$reset_copies
setattr -set keep 1 {*}$reset_copies

# Map to generic gates
# The kit's adder map gives ripple-carry chains of FAx1, so arithmetic is left
# to the generic Brent-Kung mapping and restructured by ABC.
synth -top $design -noabc
opt_clean -purge

# Name flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic
set liberty_args {}
foreach lib $comb_libs {
    lappend liberty_args -liberty $lib
}
abc -D $abc_delay_target {*}$liberty_args {*}$dont_use
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Report each unit
set stat_libs {}
foreach lib [concat $comb_libs $flop_lib $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $build/synth_hierarchy.rpt stat {*}$stat_libs -top $design
check -assert

# Flatten and write the netlist
flatten
opt_clean -purge
tee -q -o $build/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
