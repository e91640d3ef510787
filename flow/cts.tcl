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
    -balance_levels -repair_clock_nets
report_cts -out_file $build/cts_tree.rpt

# Return the leaves of the trees: nets driven by a tree buffer whose loads
# are all register clock pins or the tree builder's dummy loads (clkload),
# as a list of net, driver and sink terms
proc clock_leaves {} {
    global block
    set leaves {}
    foreach net [$block getNets] {
        set driver ""
        set sinks {}
        set other 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|DLL)} [[[$term getInst] getMaster] getName]]} {
                lappend sinks $term
            } elseif {[string match clkload* [[$term getInst] getName]]} {
                lappend sinks $term
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other || [llength $sinks] < 2} continue
        if {![string match clkbuf* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
        lappend leaves $net $driver $sinks
    }
    return $leaves
}

# Return the farthest Manhattan distance in um from a buffer's output to its sinks
proc leaf_reach {driver sinks} {
    global block
    lassign [[$driver findITerm Y] getAvgXY] found x0 y0
    set reach 0
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    return [expr {double($reach) / [$block getDbUnitsPerMicron]}]
}

# Place a buffer with its centre at the centre of its sinks
proc centre_buffer {inst sinks} {
    set xs [lmap term $sinks {lindex [$term getAvgXY] 1}]
    set ys [lmap term $sinks {lindex [$term getAvgXY] 2}]
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Split the leaves that reach too far
# The tree builder's clusters can come out wider than their 50 um diameter
# where a clock gate feeds a few registers spread over a unit: in the
# trial-8 closing run, engine 5's loop clock leaf drove 20 registers from
# 38 to 114 um with one buffer, and the four farthest missed the clock pin
# slew limit at TT after routing, with the wire and not the buffer as the
# cause. A leaf whose farthest register lies more than leaf_reach um from
# its buffer is cut in two across its longer side. Each half gets a buffer
# of the leaf's cell at its centre, fed from the leaf's input net, so that
# both halves keep the leaf's depth in the tree. Halves are cut again until
# every leaf is within reach, for four passes at most.
set leaf_reach 35.0
set leaf_splits 0
for {set pass 0} {$pass < 4} {incr pass} {
    set split 0
    foreach {net driver sinks} [clock_leaves] {
        set reach [leaf_reach $driver $sinks]
        if {$reach <= $leaf_reach} continue
        set xs [lmap term $sinks {lindex [$term getAvgXY] 1}]
        set ys [lmap term $sinks {lindex [$term getAvgXY] 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set ordered [lsort -integer -index 0 [lmap term $sinks {list [lindex [$term getAvgXY] $axis] $term}]]
        set half [expr {[llength $ordered] / 2}]
        set near [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 1}]
        set far [lmap pair [lrange $ordered $half end] {lindex $pair 1}]
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$leaf_splits]
        set new_net [odb::dbNet_create $block clknet_split_$leaf_splits]
        $new_net setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            $new_net setNonDefaultRule $rule
        }
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $new_net
        foreach term $far {
            $term disconnect
            $term connect $new_net
        }
        centre_buffer $driver $near
        centre_buffer $buffer $far
        puts [format "split leaf %s (%s, %d registers, reach %.1f um): %d to clkbuf_split_%d, reach %.1f and %.1f um" \
            [$net getName] [[$driver getMaster] getName] [llength $sinks] $reach [llength $far] $leaf_splits \
            [leaf_reach $driver $near] [leaf_reach $buffer $far]]
        incr leaf_splits
        incr split
    }
    if {!$split} break
}
set leaf_reaches [lmap {net driver sinks} [clock_leaves] {leaf_reach $driver $sinks}]
puts [format "clock leaves: %d, %d split in %d passes, farthest register %.1f um from its buffer" \
    [llength $leaf_reaches] $leaf_splits $pass [tcl::mathfunc::max {*}$leaf_reaches]]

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

# Return the clock arrival of a pin in ps at one corner
proc pin_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Return the driver of a net, or nothing
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Return the mean clock arrival in ps at the registers of each side of the
# paths from one clock to another, as launch mean and capture mean
proc crossing_means {from to corner} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set latency {}
    foreach clock [list $from $to] {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict set latency $clock [sta::get_full_name $pin] [dict get $corners $corner]
        }
    }
    set launch {}
    set capture {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 5000 -endpoint_path_count 1]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set name [sta::get_full_name $pin]
            if {[dict exists $latency $from $name]} {
                dict set launch $name [dict get $latency $from $name]
            }
        }
        set target [sta::get_full_name [[$end target_clk_path] pin]]
        if {[dict exists $latency $to $target]} {
            dict set capture $target [dict get $latency $to $target]
        }
    }
    if {![dict size $launch] || ![dict size $capture]} {
        error "no registers found on paths from $from to $to"
    }
    set result {}
    foreach side [list $launch $capture] {
        set values [lmap value [dict values $side] {sta::time_sta_ui $value}]
        lappend result [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $result
}

# Put a chain of buffers between the aclk port and its tree
proc set_aclk_delay {count} {
    global block
    set port [$block findBTerm aclk]
    set chain [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[string match aclk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set port_net [$port getNet]
    if {[llength $chain]} {
        set last [$block findInst [lindex $chain end]]
        set tree_net [[$last findITerm Y] getNet]
        foreach name $chain {
            set inst [$block findInst $name]
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$net ne $tree_net} {
                odb::dbNet_destroy $net
            }
        }
        foreach term [$tree_net getITerms] {
            $term connect $port_net
        }
        odb::dbNet_destroy $tree_net
    }
    if {$count == 0} {
        return
    }
    set loads [$port_net getITerms]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + 2000}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set net $port_net
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master aclk_delay_$index]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block aclk_delay_$index]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach term $loads {
        $term connect $net
    }
}

# Time the trees as built
# Placement estimates leave out the wires of ideal clocks, so the clocks are
# propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the aclk tree to meet clk at the crossings
# Each tree is balanced alone, and the small aclk tree comes out about
# 240 ps ahead of clk at SS. Buffers between the aclk port and its tree root
# add the difference, measured at the registers on paths between the clocks.
set aclk_buffers 0
set per_buffer 28.0
for {set round 0} {$round < 5} {incr round} {
    lassign [crossing_means clk aclk ss] clk_mean aclk_mean
    set difference [expr {$clk_mean - $aclk_mean}]
    puts [format "aclk delay round %d: %d buffers, clk %.1f ps, aclk %.1f ps, difference %.1f ps" \
        $round $aclk_buffers $clk_mean $aclk_mean $difference]
    if {$round > 0 && $aclk_buffers != $last_buffers} {
        set per_buffer [expr {max(5.0, ($last_difference - $difference) / ($aclk_buffers - $last_buffers))}]
    }
    set count [expr {max(0, $aclk_buffers + round($difference / $per_buffer))}]
    if {$count == $aclk_buffers} break
    set last_buffers $aclk_buffers
    set last_difference $difference
    set_aclk_delay $count
    set aclk_buffers $count
    estimate_parasitics -placement
}

# Set each SRAM clock ahead of the registers that drive it
# The SRAM inputs need 50 ps of hold, so each SRAM clock should arrive about
# 40 ps before the clock of the registers that drive its inputs at FF. The
# SRAM buffer is fed from the input net of its leaf buffer or, where that
# comes nearer the target, from the next net up. Further steps up did not
# converge, because the longer feed wire ate the gain.
set sram_lead 40.0
set sram_targets {}
lassign [::clock_arrival::measure clk] name clock_pins clock_means
set register_times {}
dict for {pin corners} $clock_pins {
    dict set register_times [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners ff]]
}
for {set index 0} {[$block findInst sram_clock_buffer_$index] ne "NULL"} {incr index} {
    set buffer [$block findInst sram_clock_buffer_$index]
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            set macro [[$term getInst] getName]
        }
    }
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set times {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set start_name [sta::get_full_name $start]
        if {[dict exists $register_times $start_name]} {
            lappend times [dict get $register_times $start_name]
        }
    }
    if {![llength $times]} {
        error "no registers found driving $macro"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set feed [[$buffer findITerm A] getNet]
    set driver [net_driver $feed]
    set parent ""
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
    }
    dict set sram_targets $index [list $macro [sta::find_pin $macro/clk] [expr {$mean - $sram_lead}] $feed $parent]
}
set sram_errors {}
foreach step {leaf parent} {
    dict for {index target} $sram_targets {
        lassign $target macro pin time feed parent
        set arrival [pin_arrival $pin clk ff]
        dict set sram_errors $index $step [expr {abs($arrival - $time)}]
        puts [format "%s fed from the %s net: %.1f ps at FF, target %.1f ps" $macro $step $arrival $time]
        if {$step eq "leaf" && $parent ne ""} {
            [[$block findInst sram_clock_buffer_$index] findITerm A] connect $parent
        }
    }
    if {$step eq "leaf"} {
        estimate_parasitics -placement
    }
}
dict for {index target} $sram_targets {
    lassign $target macro pin time feed parent
    set errors [dict get $sram_errors $index]
    if {$parent eq "" || [dict get $errors leaf] <= [dict get $errors parent]} {
        [[$block findInst sram_clock_buffer_$index] findITerm A] connect $feed
        puts "$macro stays on its leaf feed"
    } else {
        puts "$macro moves to the next net up"
    }
}
estimate_parasitics -placement

# Time against the built tree
# Sourcing the SDC again moves the port budgets to the registers' mean
# clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func

# Leave out the setup of the free scan enable
# Neither sign-off mode times scan_en, and its net reaches every flop, so
# setup repair at the functional clock would only add buffers to it.
free_scan_enable
set_false_path -setup -from [get_ports $scan_enable_port]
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
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_delay_cells
unset_dont_use {*_ASAP7_75t_L}
set_dont_use $dont_use_repair
set_dont_use $slvt_cells
set hold_buffers [expr {[llength [$block getInsts]] - $hold_before}]

# Legalize
detailed_placement
mirror_cells cts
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
puts $report "leaf splits        $leaf_splits (reach over $leaf_reach um)"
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
