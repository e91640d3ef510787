# Floorplan and scan check

source [file join [file dirname [file dirname [info script]]] flow common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/place.odb"}]
if {![file exists $odb]} {
    puts "FAIL database $odb is missing"
    exit 1
}
read_libraries
read_db $odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

# Print one item and count it when it misses
proc item {ok text} {
    global misses
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr misses
    }
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
item [expr {$placed_utilization <= $utilization_limit}] [format "utilization %.1f%% (limit %.0f%%)" \
    [expr {100 * $placed_utilization}] [expr {100 * $utilization_limit}]]

# Fixed outline
# The die and core are the figures of the flow settings, to the database unit.
proc same_box {box x0 y0 x1 y1} {
    global dbu
    foreach found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] wanted [list $x0 $y0 $x1 $y1] {
        if {$found != round($wanted * $dbu)} {
            return 0
        }
    }
    return 1
}
item [same_box $die 0 0 $die_width $die_height] \
    "die [um [$die dx]] x [um [$die dy]] um (fixed at $die_width x $die_height um)"
item [same_box $core $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]] \
    "core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]]) (fixed at $core_width x $core_height um, margin $die_margin um)"

# Macro placement
item [expr {[macro_placement_errors] == 0}] "macros fixed, on the placement grid, inside the core and apart"

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach key [dict keys $macro_kinds] {
    set inst [find_macro $key]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set box [$inst getHalo]
    item [expr {$box ne "NULL" && min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) >= $halo}] "$key has a keep-out of $macro_halo um"
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            incr rows
        }
    }
    item [expr {$rows == 0}] "$key keep-out is free of rows ($rows found)"
    lappend keepouts $key $x0 $y0 $x1 $y1
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {key x0 y0 x1 y1} $keepouts {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            if {$intruders < 5} {
                puts "  [$inst getName] lies in the keep-out of $key"
            }
            incr intruders
        }
    }
}
item [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders found)"

# Macro order and orientation
set stack_x [[[find_macro [lindex $macro_stack 0]] getBBox] xMin]
set previous [$core xMin]
# Macro rows start on the grid of the row height and the M4 pitch together
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_row_step $row_step
while {$macro_row_step % $m4_step} {
    incr macro_row_step $row_step
}

foreach pair $macro_pairs {
    lassign $pair west east
    set west_inst [find_macro $west]
    set east_inst [find_macro $east]
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    item [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"}] \
        "$west|$east oriented [$west_inst getOrient] [$east_inst getOrient]"
    item [expr {[$west_box xMin] >= $previous && [$west_box xMax] <= [$east_box xMin]}] "$west|$east in order from west to east"
    set west_pin [[$west_inst findITerm clk] getBBox]
    set east_pin [[$east_inst findITerm clk] getBBox]
    item [expr {[$west_pin xMax] == [$west_box xMax] && [$east_pin xMin] == [$east_box xMin]}] "$west|$east pins face each other"
    set channel [expr {[$east_box xMin] - [$west_box xMax]}]
    item [expr {$channel >= $macro_channel * $dbu && $channel <= ($macro_channel + 1) * $dbu}] "$west|$east channel [um $channel] um"
    foreach box [list $west_box $east_box] key $pair {
        set top_gap [expr {[$core yMax] - [$box yMax]}]
        item [expr {$top_gap >= 0 && $top_gap < $macro_row_step}] "$key at the north edge"
    }
    set previous [$east_box xMax]
}
lassign $macro_stack upper lower
set upper_inst [find_macro $upper]
set lower_inst [find_macro $lower]
set upper_box [$upper_inst getBBox]
set lower_box [$lower_inst getBBox]
item [expr {[$upper_inst getOrient] eq $stack_orientation && [$lower_inst getOrient] eq $stack_orientation}] \
    "$upper and $lower oriented [$upper_inst getOrient] [$lower_inst getOrient]"
item [expr {[$upper_box xMin] == [$lower_box xMin] && [$upper_box yMin] >= [$lower_box yMax] && [$lower_box xMin] >= $previous}] \
    "$upper above $lower at the east end"
item [expr {[$core yMax] - [$upper_box yMax] < $macro_row_step}] "$upper at the north edge"

# Pin sides
set sides {}
foreach side {west east south} patterns [list $west_pins $east_pins $south_pins] {
    foreach pattern $patterns {
        lappend sides $pattern $side
    }
}
set wrong 0
set ports 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    incr ports
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set found ""
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { set found west }
            if {[$box xMax] == [$die xMax]} { set found east }
            if {[$box yMin] == [$die yMin]} { set found south }
            if {[$box yMax] == [$die yMax]} { set found north }
        }
    }
    if {$expected eq "" || $found ne $expected} {
        if {$wrong < 5} {
            puts "  port $name is on the [expr {$found eq {} ? {no} : $found}] edge, expected [expr {$expected eq {} ? {none} : $expected}]"
        }
        incr wrong
    }
}
item [expr {$wrong == 0}] "$ports ports on their edges ($wrong misplaced)"

# Follow a net back through buffers to the port that drives it
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Scan flops
set flops 0
set scan 0
set enabled 0
array set enable_sources {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    incr flops
    if {![string match SDFH* [$master getName]]} continue
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    if {![info exists enable_sources($net)]} {
        set enable_sources($net) [source_port $net]
    }
    if {$enable_sources($net) eq $scan_enable_port} {
        incr enabled
    }
}
item [expr {$flops > 0 && $scan == $flops}] "$scan of $flops flops are scan flops"
item [expr {$flops > 0 && $enabled == $flops}] "$enabled of $flops scan enables come from $scan_enable_port"

# Routing layers
set max_layer [$block getMaxRoutingLayer]
set limit [[$tech findLayer $max_routing_layer] getRoutingLevel]
item [expr {$max_layer > 0 && $max_layer <= $limit}] "signal routing ends at [expr {$max_layer > 0 ? [[$tech findRoutingLayer $max_layer] getName] : {no layer}}]"
set high_wires 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
                incr high_wires
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
                incr high_wires
            }
        }
    }
}
item [expr {$high_wires == 0}] "no wire above $max_routing_layer ($high_wires found)"

# Reserved tracks
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set tracks [[$block findTrackGrid $layer] getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]
}
set open 0
set count 0
foreach track $tracks {
    if {$count % $reserved_track_step == 0} {
        if {![dict exists $blocked $track] || [dict get $blocked $track] < [$layer getWidth]} {
            incr open
        }
    }
    incr count
}
item [expr {$open == 0}] "one $reserved_layer track in $reserved_track_step blocked over the die ($open open)"

# Check that one supply shape stays inside a free track
proc on_free_track {x0 x1} {
    global first pitch half_width reserved_track_step
    set index [expr {round(double(($x0 + $x1) / 2 - $first) / $pitch)}]
    set centre [expr {$first + $index * $pitch}]
    return [expr {$index % $reserved_track_step != 0 && $x0 >= $centre - $half_width && $x1 <= $centre + $half_width}]
}
set supply_wires 0
set bad_supply 0
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $layer} continue
                    if {![on_free_track [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]} {
                        incr bad_supply
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                incr supply_wires
                if {![on_free_track [$box xMin] [$box xMax]]} {
                    incr bad_supply
                }
            }
        }
    }
}
item [expr {$supply_wires > 0 && $bad_supply == 0}] "$supply_wires $reserved_layer supply wires on free tracks ($bad_supply off)"

if {$misses} {
    puts "check_floorplan: $misses items missed"
    exit 1
}
puts "check_floorplan: all items passed"
