# aclk delay trim on the routed block

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set input $build/recover.odb
set spef $build/eco.spef
set output $build/trim.odb
set report_file $build/trim.rpt
foreach file [list $input $spef] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# Read the kit at the slow and fast corners
# The SRAMs have a typical view only, so it stands in at both corners.
source $platform/liberty_suppressions.tcl
define_corners ss ff
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach vt {R L SL} {
    foreach lib [slow_libs $vt] {
        read_liberty -corner ss $lib
        read_liberty -corner ff [string map {_SS_ _FF_} $lib]
    }
}
foreach lib $macro_libs {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# Open the recovered block with the ECO's parasitics
# The recovery and this trim only swap flavours, which keep the footprint,
# the pins and the wires, so the ECO's extraction stays valid.
read_db $input
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_max_transition $slew_target [current_design]
sta::set_analysis_type_cmd on_chip_variation
set report [open $report_file w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# Return the register clock pins of a clock with their arrival by corner
proc arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins
    set times [dict create]
    dict for {pin corners} $pins {
        dict set times [sta::get_full_name $pin] $corners
    }
    return $times
}

# Find the registers at the crossings
# The clock report of the own checks counts the same registers.
set crossing [dict create clk {} aclk {}]
set known [dict create clk [arrivals clk] aclk [arrivals aclk]]
foreach {from to} {clk aclk aclk clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set capture [sta::get_full_name [[$end target_clk_path] pin]]
        if {[dict exists $known $to $capture]} {
            dict set crossing $to $capture 1
        }
        foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
            set name [sta::get_full_name $start]
            if {[dict exists $known $from $name]} {
                dict set crossing $from $name 1
            }
        }
    }
}
foreach clock {clk aclk} {
    if {![dict size [dict get $crossing $clock]]} {
        error "no $clock register found at the crossings"
    }
}

# Return the mean clk minus the mean aclk arrival at the crossings, by corner
proc crossing_differences {} {
    global crossing
    set means [dict create]
    foreach clock {clk aclk} {
        set times [arrivals $clock]
        foreach corner {ss ff} {
            set values [lmap pin [dict keys [dict get $crossing $clock]] {
                sta::time_sta_ui [dict get $times $pin $corner]
            }]
            dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return [list [expr {[dict get $means clk ss] - [dict get $means aclk ss]}] \
        [expr {[dict get $means clk ff] - [dict get $means aclk ff]}]]
}

proc worst_difference {differences} {
    return [tcl::mathfunc::max {*}[lmap value $differences {expr {abs($value)}}]]
}

# Return setup WNS at SS and hold WNS at SS and FF in ps
proc slacks {} {
    set figures {}
    foreach {corner side} {ss max ss min ff min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    }
    return $figures
}

# Speed up the aclk delay chain from its port end
# The tree stage sizes the chain on placement estimates, which read the
# large clk tree slower than extraction does and the short aclk chain about
# right, so the routed aclk tree can come out more than 30 ps behind clk at
# the crossings. An SLVT twin keeps the buffer's footprint and wires, so
# each swap only moves the aclk arrival. Swaps go on while they bring the
# larger of the SS and FF differences down.
set chain [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match aclk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {$block findInst $name}]
if {![llength $chain]} {
    error "no aclk delay buffer in $input"
}
set differences [crossing_differences]
set slacks_before [slacks]
line [format "before: clk minus aclk at the crossings %.1f ps at SS, %.1f ps at FF, %d and %d registers, %d chain buffers" \
    {*}$differences [dict size [dict get $crossing clk]] [dict size [dict get $crossing aclk]] [llength $chain]]
set swapped 0
foreach inst $chain {
    set master [$inst getMaster]
    set twin [string map {_ASAP7_75t_R _ASAP7_75t_SL} [$master getName]]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set trial [crossing_differences]
    if {[worst_difference $trial] >= [worst_difference $differences]} {
        $inst swapMaster $master
        break
    }
    set differences $trial
    incr swapped
    line [format "swapped [$inst getName] to $twin: %.1f ps at SS, %.1f ps at FF" {*}$differences]
}

# Stop if the trim broke a timing target
lassign [slacks] setup_ss hold_ss hold_ff
line [format "setup at SS %.1f ps, hold at SS %.1f ps and at FF %.1f ps (before %.1f, %.1f and %.1f)" \
    $setup_ss $hold_ss $hold_ff {*}$slacks_before]
set misses {}
if {$setup_ss < 0.0} {
    lappend misses "setup at SS"
}
foreach {name value} [list "hold at SS" $hold_ss "hold at FF" $hold_ff] {
    if {$value < $hold_target} {
        lappend misses $name
    }
}
if {[worst_difference $differences] > 30.0} {
    lappend misses "crossing difference"
}
if {[llength $misses]} {
    close $report
    error "aclk delay trim missed: [join $misses {, }]"
}
line [format "after: %d of %d chain buffers in SLVT, clk minus aclk %.1f ps at SS, %.1f ps at FF" \
    $swapped [llength $chain] {*}$differences]
close $report
write_db $output
