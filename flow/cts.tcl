# Clock tree synthesis

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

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

# Open the stitched placement
read_db $build/stitch.odb
source [file join [file dirname [info script]] common.tcl]
read_constraints $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_repair
set_dont_use $slvt_cells

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, well above M5, where the
# trunks run.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced poorly against
# the flops, so they are hung on a register leaf after the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -repair_clock_nets
report_cts -out_file $build/cts_tree.rpt

# Return the port a clock net comes from, or nothing behind a clock gate
proc ungated_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Give each SRAM a leaf of its own beside the nearest ungated leaf
# The SRAM clock pin is 25 fF at the end of a long stub, which made a shared
# leaf late by 160 ps. Each SRAM gets its own buffer at its pin instead,
# driven from the net that feeds the nearest leaf buffer, so that it sits at
# the same depth as that leaf.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set source [ungated_source $net]
    if {$source eq ""} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [$term getAvgXY] found x y
            dict set leaves [$net getName] [list $source $x $y]
        }
    }
}
foreach {pin name} $sram_pins {
    lassign [$pin getAvgXY] found x0 y0
    set best ""
    set distance 0
    dict for {leaf info} $leaves {
        lassign $info source x y
        if {$source ne $name} continue
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $d < $distance} {
            set best $leaf
            set distance $d
        }
    }
    if {$best eq ""} {
        error "no leaf of $name for [[$pin getInst] getName]"
    }
    set leaf_driver ""
    foreach term [[$block findNet $best] getITerms] {
        if {[$term isOutputSignal]} {
            set leaf_driver [$term getInst]
        }
    }
    set macro [$pin getInst]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_buffer_*]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$macro getBBox]
    set step [expr {3 * [$block getDbUnitsPerMicron]}]
    set east [expr {abs($x0 - [$box xMax]) < abs($x0 - [$box xMin])}]
    set x [expr {$east ? [$box xMax] + $step : [$box xMin] - $step - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $x $y0
    $buffer setPlacementStatus PLACED
    puts [format "%s clk on sram_clock_buffer_%d, fed beside %s, %.1f um away" [$macro getName] $index $best [expr {$distance / 1000.0}]]
}

# Return setup and hold WNS and TNS of one corner in ps
proc corner_slacks {corner} {
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    return $figures
}

# Write insertion, spread and crossing figures of both clocks
proc report_insertion {file} {
    set report [open $file w]
    set latency {}
    foreach clock {clk aclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
                dict set latency $clock [sta::get_full_name $pin] $corner $time
            }
        }
        dict for {corner values} $times {
            set values [lmap value $values {sta::time_sta_ui $value}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-4s %-3s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
                $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
        }
    }
    foreach {from to} {clk aclk aclk clk} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 5000 -endpoint_path_count 1]
        set launch {}
        set capture {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set name [sta::get_full_name $pin]
                if {[dict exists $latency $from $name]} {
                    dict set launch $name 1
                }
            }
            set capture_pin [sta::get_full_name [[$end target_clk_path] pin]]
            if {[dict exists $latency $to $capture_pin]} {
                dict set capture $capture_pin 1
            }
        }
        foreach corner [sta::scenes] {
            set sums {}
            foreach {clock pins} [list $from $launch $to $capture] {
                set values {}
                foreach pin [dict keys $pins] {
                    if {[dict exists $latency $clock $pin $corner]} {
                        lappend values [sta::time_sta_ui [dict get $latency $clock $pin $corner]]
                    }
                }
                lappend sums [llength $values] [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
            }
            lassign $sums launch_count launch_mean capture_count capture_mean
            puts $report [format "%s to %s at %s  %d launch flops mean %.1f ps, %d capture flops mean %.1f ps, %s minus %s %.1f ps" \
                $from $to $corner $launch_count $launch_mean $capture_count $capture_mean $from $to \
                [expr {$from eq "clk" ? $launch_mean - $capture_mean : $capture_mean - $launch_mean}]]
        }
    }
    close $report
}

# Time against the built tree
# Sourcing the SDC again moves the port budgets to the registers' mean
# clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set before [dict create ss [corner_slacks ss] ff [corner_slacks ff]]

# Repair setup
unset_dont_use $slvt_cells
set_dont_use $dont_use_repair
repair_timing -setup -skip_pin_swap
set_dont_use $slvt_cells

# Repair hold with RVT buffers
set hold_before [llength [$block getInsts]]
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
repair_timing -hold -hold_margin 5
unset_dont_use {*_ASAP7_75t_L}
set_dont_use $dont_use_repair
set_dont_use $slvt_cells
set hold_buffers [expr {[llength [$block getInsts]] - $hold_before}]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
check_constrained

write_db $build/cts.odb

# Report timing at both corners
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 > $build/cts_${corner}_setup_ends.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/cts_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build/cts_${corner}_hold.rpt
}
report_clock_skew -setup -digits 1 > $build/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $build/cts_skew.rpt
report_clock_latency -digits 1 > $build/cts_latency.rpt
report_insertion $build/cts_clocks.rpt

# Summarize the tree and timing
set counts [dict create clock 0 hold 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name] || [string match clkload* $name]} {
        dict incr counts clock
    }
}
set report [open $build/cts.rpt w]
puts $report "clock buffers      [dict get $counts clock]"
puts $report "hold repair cells  $hold_buffers"
puts $report "                   setup WNS   setup TNS    hold WNS    hold TNS (ps)"
dict for {corner figures} $before {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner before repair" {*}$figures]
}
foreach corner {ss ff} {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner after repair" {*}[corner_slacks $corner]]
}
close $report
puts [exec cat $build/cts.rpt $build/cts_clocks.rpt]
