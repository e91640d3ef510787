# Clock insertion and skew

source [file join [file dirname [file dirname [info script]]] flow settings.tcl]
set_thread_count $threads

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/clock_report.rpt"}]
file delete $report_file
foreach file [concat [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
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

# Open the database with propagated clocks
read_db $odb
source [file join [file dirname [file dirname [info script]]] flow common.tcl]
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$spef ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted, [file tail $spef]"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
}

set report [open $report_file w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "Clock insertion of $odb, parasitics $parasitics"
line "Skew is max minus min insertion over all register clock pins. The timer's path-based skew follows at the end."
set misses {}

# Measure the arrival at every register clock pin
# The arrival is the midpoint of early and late at the active edge, as for
# the port budgets, and SRAM clock pins are left out.
set latency {}
foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        lappend misses "$clock reaches no register"
        continue
    }
    set times {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend times $corner [sta::time_sta_ui $time]
            dict set latency $clock [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
        }
    }
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        line [format "%-4s %-2s  %5d sinks  insertion min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
            $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# Return the mean arrival of some register clock pins of one clock at one corner
proc mean_of {clock pins corner} {
    global latency
    set values [lmap pin $pins {dict get $latency $clock $pin $corner}]
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}

# Find the registers at the crossings
# Each endpoint of a path between the clocks is traced back to the register
# clock pins of its fan-in on the launching clock.
foreach {from to} {clk aclk aclk clk} {
    set launch {}
    set capture {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        set capture_pin [sta::get_full_name [[$end target_clk_path] pin]]
        if {[dict exists $latency $to $capture_pin]} {
            dict set capture $capture_pin 1
        }
        foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
            set name [sta::get_full_name $start]
            if {[dict exists $latency $from $name]} {
                dict set launch $name 1
            }
        }
    }
    dict set crossings $from $to launch [dict keys $launch]
    dict set crossings $from $to capture [dict keys $capture]
    line [format "%s to %s  %d paths, %d launch and %d capture registers" $from $to [llength $ends] \
        [dict size $launch] [dict size $capture]]
    if {![dict size $launch] || ![dict size $capture]} {
        lappend misses "no registers found on the $from to $to crossing"
    }
}

# Compare the mean arrival of the two clocks at their crossing registers
# The specification holds the difference to 30 ps at each corner. The clock
# port skew of the SoC comes on top of it.
set crossing_limit 30.0
foreach corner {ss ff} {
    set clk_pins [lsort -unique [concat [dict get $crossings clk aclk launch] [dict get $crossings aclk clk capture]]]
    set aclk_pins [lsort -unique [concat [dict get $crossings clk aclk capture] [dict get $crossings aclk clk launch]]]
    if {![llength $clk_pins] || ![llength $aclk_pins]} continue
    set clk_mean [mean_of clk $clk_pins $corner]
    set aclk_mean [mean_of aclk $aclk_pins $corner]
    line [format "crossing %-2s  clk %4d registers mean %6.1f ps, aclk %4d registers mean %6.1f ps, clk minus aclk %6.1f ps" \
        $corner [llength $clk_pins] $clk_mean [llength $aclk_pins] $aclk_mean [expr {$clk_mean - $aclk_mean}]]
    if {abs($clk_mean - $aclk_mean) > $crossing_limit} {
        lappend misses [format "clk and aclk differ by %.1f ps at their crossings at %s, above %.0f ps" \
            [expr {$clk_mean - $aclk_mean}] $corner $crossing_limit]
    }
    foreach {from to} {clk aclk aclk clk} {
        set launch_mean [mean_of $from [dict get $crossings $from $to launch] $corner]
        set capture_mean [mean_of $to [dict get $crossings $from $to capture] $corner]
        line [format "  %s to %s  launch mean %6.1f ps, capture mean %6.1f ps, capture minus launch %6.1f ps" \
            $from $to $launch_mean $capture_mean [expr {$capture_mean - $launch_mean}]]
    }
}

# Add the path-based skew of the timer
close $report
foreach side {setup hold} {
    report_clock_skew -$side -digits 1 >> $report_file
}
set report [open $report_file a]

if {[llength $misses]} {
    foreach miss $misses {
        line "FAIL clock_report $miss"
    }
    close $report
    exit 1
}
line "PASS clock_report insertion and skew reported, crossing difference within $crossing_limit ps"
close $report
