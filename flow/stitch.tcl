# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

# Open the placement
open_stage $build/place.odb $sdc_func
set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set lockup_master DLLx1_ASAP7_75t_R
lassign $buffer_cell buffer_master buffer_in buffer_out

# Return the port that clocks a pin, through buffers and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach pin {CLK A} {
            set term [$driver findITerm $pin]
            if {$term ne "NULL"} {
                set next [$term getNet]
                break
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over bands of rows
# The band runs north on the west half of the area and south on the east
# half, so a chain starts and ends at the south edge of its strip.
proc serpentine {flops band} {
    set xs [lsort -integer [lmap flop $flops {lindex [center $flop] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign [center $flop] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend west [list $row $key $flop]
        } else {
            lappend east [list $row [expr {-$key}] $flop]
        }
    }
    set west [lsort -integer -index 1 $west]
    set west [lsort -integer -index 0 $west]
    set east [lsort -integer -index 1 $east]
    set east [lsort -integer -decreasing -index 0 $east]
    return [concat [lmap item $west {lindex $item 2}] [lmap item $east {lindex $item 2}]]
}

# Sort the scan flops by clock
set clk_flops {}
set aclk_flops {}
set other 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch -- [clock_source [[$inst findITerm CLK] getNet]] {
        clk { lappend clk_flops $inst }
        aclk { lappend aclk_flops $inst }
        default { incr other }
    }
}
puts "scan flops on clk [llength $clk_flops], on aclk [llength $aclk_flops]"
if {$other} {
    error "$other scan flops are clocked by neither clk nor aclk"
}

# Size the chains to within one flop
set total [expr {[llength $clk_flops] + [llength $aclk_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# Return the clock gate of a flop, or the port of an ungated one
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set term [$driver findITerm A]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            break
        }
        set net [$term getNet]
    }
    error "no clock gate or port found for [$inst getName]"
}

# Stream the clk flops gate by gate
# Flops behind different clock gates hang on branches of the tree that are
# balanced only coarsely, and the scan link between two of them is a short
# path across that skew: in release 1.0, 1,961 of 4,252 such links needed
# hold cells, against 65 of 3,128 links behind one gate. The flops of each
# gate therefore follow one another, gates from west to east by their mean
# x, and each gate's flops from west to east, so that a gate that fills
# more than a chain is cut into strips.
set gates [dict create]
foreach flop $clk_flops {
    dict lappend gates [clock_gate $flop] $flop
}
set gate_order {}
dict for {gate flops} $gates {
    set xs [lmap flop $flops {lindex [center $flop] 0}]
    lappend gate_order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $gate]
}
set stream {}
foreach item [lsort -real -index 0 $gate_order] {
    set gate [lindex $item 1]
    set flops [lsort -integer -index 0 [lmap flop [dict get $gates $gate] {list [lindex [center $flop] 0] $flop}]]
    foreach item $flops {
        lappend stream [list $gate [lindex $item 1]]
    }
}
puts "clk flops behind [dict size $gates] gates and ports"

# Return the band height of a serpentine over a part of a chain
# A serpentine over N flops in a W x H box runs about W H / h along its bands
# and N h / 3 across them, which is shortest at h = sqrt(3 W H / N). The band
# is rounded to a whole number of three-row bands.
proc part_band {flops rows} {
    set xs [lmap flop $flops {lindex [center $flop] 0}]
    set ys [lmap flop $flops {lindex [center $flop] 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set height [expr {sqrt(3.0 * $area / [llength $flops])}]
    return [expr {max(1, round($height / $rows)) * $rows}]
}

# Return the chains' orders with a given chain shortened for the aclk flops
# Each chain takes the next flops of the stream and orders each gate's part
# by a serpentine of its own.
proc chain_orders {stream lengths aclk_chain aclk_count band} {
    set orders {}
    set start 0
    for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
        set count [lindex $lengths $chain]
        if {$chain == $aclk_chain} {
            set count [expr {$count - $aclk_count}]
        }
        set parts [dict create]
        foreach item [lrange $stream $start [expr {$start + $count - 1}]] {
            dict lappend parts [lindex $item 0] [lindex $item 1]
        }
        incr start $count
        set order {}
        dict for {gate flops} $parts {
            lappend order {*}[serpentine $flops [part_band $flops $band]]
        }
        lappend orders $order
    }
    return $orders
}

# Pick the chain that ends nearest the aclk flops
set band [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set aclk_order [serpentine $aclk_flops $band]
set first_aclk [lindex $aclk_order 0]
lassign [center $first_aclk] x1 y1
set aclk_chain -1
for {set chain 0} {$chain < $chains} {incr chain} {
    if {[lindex $lengths $chain] <= [llength $aclk_flops]} continue
    set trial [chain_orders $stream $lengths $chain [llength $aclk_flops] $band]
    lassign [center [lindex [lindex $trial $chain] end]] x0 y0
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$aclk_chain < 0 || $distance < $best_distance} {
        set aclk_chain $chain
        set best_distance $distance
        set orders $trial
    }
}
if {$aclk_chain < 0} {
    error "no chain is long enough for [llength $aclk_flops] aclk flops"
}
puts [format "aclk flops on chain %d, %.1f um from its last clk flop" $aclk_chain \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]

# Disconnect the scan inputs from the tie cell
set tie_net [$block findNet scan_tie_low]
foreach flop [concat $clk_flops $aclk_flops] {
    [$flop findITerm SI] disconnect
}

# Add the lockup latch behind the last clk flop
# DLL is open while its clock is low. It closes at the rising edge that
# launches the last clk flop and holds the old bit for the first aclk flop
# until the falling edge, so skew between the two trees up to half a period
# can't race the shift, and the aclk flop still sees the new bit half a
# period before its next rising edge.
set last_clk [lindex [lindex $orders $aclk_chain] end]
set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup]
[$lockup findITerm CLK] connect [[$last_clk findITerm CLK] getNet]
lassign [center $last_clk] x0 y0
lassign [center $first_aclk] x1 y1
$lockup setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$lockup setPlacementStatus PLACED
lset orders $aclk_chain [concat [lindex $orders $aclk_chain] [list $lockup] $aclk_order]

# Stitch each chain from its input port to its output port
set constants [dict create scan_tie_low 1]
set report [open $build/stitch_chains.rpt w]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]

    # Buffer the scan input at its pin
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_in_buffer_$chain]
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm $buffer_in] connect $port_net
    [$buffer findITerm $buffer_out] connect $net
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMax] + $dbu}]
    $buffer setPlacementStatus PLACED

    # Link each element to the one before it
    set position 0
    foreach inst $order {
        if {$inst eq $lockup} {
            [$inst findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_q]
            [$inst findITerm Q] connect $net
        } else {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_link_${chain}_$position]
                [$inst findITerm QN] connect $net
            }
        }
        lassign [center $inst] x y
        puts $report [format "%2d %5d %-8s %9.3f %9.3f %s" $chain $position \
            [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
        incr position
    }

    # Take the output buffer off its constant
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $buffer_master} {
        error "scan_out\[$chain\] is not driven by a $buffer_master"
    }
    dict set constants [[[$driver findITerm $buffer_in] getNet] getName] 1
    [$driver findITerm $buffer_in] disconnect
    [$driver findITerm $buffer_in] connect $net
}
close $report

# Remove the tie cells left without loads
foreach name [dict keys $constants] {
    set net [$block findNet $name]
    set loads 0
    set ties {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend ties [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        puts "$name keeps $loads loads"
        continue
    }
    foreach tie $ties {
        puts "removing [$tie getName]"
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Buffer the long scan links and the scan enable
# The chain tails run to the output pins at the south-east corner, and that
# wire would otherwise load the last flop of each chain on its functional
# path. The scan enable reaches every flop and clock gate.
free_scan_enable
estimate_parasitics -placement
repair_design

# Legalize the latch and buffers
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Return the scan pin that a net reaches, through repair buffers
proc scan_load {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [[$term getInst] getName] eq "scan_lockup")} {
                    return $term
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Tell whether a net reaches a port, through buffers
proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getBTerms] {
                if {[$term getName] eq $port} {
                    return 1
                }
            }
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Check the chains by walking them
set summary [open $build/stitch.rpt w]
set walked 0
set gate_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set clocks {}
    set gate ""
    set changes 0
    while {[set term [scan_load $net]] ne ""} {
        set inst [$term getInst]
        if {[$inst getName] eq "scan_lockup"} {
            incr latches
            set net [[$inst findITerm Q] getNet]
        } else {
            incr flops
            dict set clocks [clock_source [[$inst findITerm CLK] getNet]] 1
            set next_gate [clock_gate $inst]
            if {$gate ne "" && $next_gate ne $gate} {
                incr changes
            }
            set gate $next_gate
            set net [[$inst findITerm QN] getNet]
        }
    }
    incr gate_changes $changes
    set ends [reaches_port $net "scan_out\[$chain\]"]
    puts $summary [format "chain %2d  %4d flops  %d lockup  %3d gate changes  clocks %-9s  %s" $chain $flops $latches \
        $changes [join [dict keys $clocks] ,] [expr {$ends ? "ends at scan_out\[$chain\]" : "BROKEN"}]]
    if {!$ends || $flops != [lindex $lengths $chain]} {
        error "chain $chain is broken after $flops flops"
    }
    incr walked $flops
}
puts $summary "total     $walked flops of $total, $gate_changes links between clock gates"
close $summary
puts [exec cat $build/stitch.rpt]
if {$walked != $total} {
    error "the chains hold $walked of $total scan flops"
}
check_constrained

write_db $build/stitch.odb
