# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $sdc_func
source $platform/setRC.tcl
check_constrained

# Measure the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}

# Check the fixed outline against the netlist
# The outline is fixed, so the netlist has to fit it: the cells with their
# scan flops, taps and macros must stay under the utilization limit.
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_width [expr {double([[$tap_master getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$tap_master getSite] getHeight]) / $dbu}]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
foreach {figure step} [list core_width $site_width core_height $row_height] {
    set steps [expr {[set $figure] / $step}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$figure of [set $figure] um is not a whole number of [format %.3f $step] um steps"
    }
}
if {abs($die_width - $core_width - 2 * $die_margin) > 1e-6 || abs($die_height - $core_height - 2 * $die_margin) > 1e-6} {
    error "die $die_width x $die_height um does not hold the core with a margin of $die_margin um"
}
set rows [expr {round($core_height / $row_height)}]
set taps_area [expr {$rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set needed [expr {$cell_area + $flops * $scan_area_per_flop + $taps_area + $macro_area}]
set needed_share [expr {$needed / ($core_width * $core_height)}]
puts [format "cells %.1f um2, %d flops, taps %.1f um2, macros %.1f um2" $cell_area $flops $taps_area $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $die_width $die_height [expr {100 * $needed_share}]]
if {$needed_share > $utilization_limit} {
    error [format "the netlist needs %.0f um2, %.1f%% of the fixed core, above the limit of %.0f%%: the outline no longer fits" \
        $needed [expr {100 * $needed_share}] [expr {100 * $utilization_limit}]]
}

# Create rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Return a coordinate in microns on the grid of the given pitch from the core origin
proc snap {value origin pitch mode} {
    set steps [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch + ($mode eq "ceil" ? -1e-6 : 1e-6)}]]
    return [expr {$origin + $steps * $pitch}]
}

# Place the macro row
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Return a macro's width and height in microns
proc macro_size {key} {
    set master [[find_macro $key] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set row_width 0.0
foreach pair $macro_pairs {
    lassign $pair west east
    set row_width [expr {$row_width + [lindex [macro_size $west] 0] + $macro_channel + [lindex [macro_size $east] 0]}]
}
set row_width [expr {$row_width + [lindex [macro_size [lindex $macro_stack 0]] 0]}]
set gap [expr {($core_width - $row_width) / [llength $macro_pairs]}]
if {$gap < $macro_channel} {
    error [format "macro row of %.1f um leaves gaps of %.1f um in a core %.1f um wide" $row_width $gap $core_width]
}
# Put the SRAM pins on M4 tracks
# The SRAM pins are 24 nm squares on M4 inside the macro's obstruction, and
# the router reaches one only when an M4 track runs through it. Macro rows
# therefore start on a grid of the row height and the M4 pitch together
# (2.16 um from the core origin), which puts the pins on tracks.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set row_step [expr {round($row_height * $dbu)}]
set step $row_step
while {$step % $m4_step} {
    incr step $row_step
}
set macro_row_step [expr {double($step) / $dbu}]

set x $core_x0
foreach pair $macro_pairs {
    lassign $pair west east
    lassign [macro_size $west] width height
    set y [snap [expr {$core_y1 - $height}] $core_y0 $macro_row_step floor]
    place_macro -macro_name [[find_macro $west] getName] -location [list $x $y] -orientation MY -exact
    set x [snap [expr {$x + $width + $macro_channel}] $core_x0 $site_width ceil]
    lassign [macro_size $east] width height
    set y [snap [expr {$core_y1 - $height}] $core_y0 $macro_row_step floor]
    place_macro -macro_name [[find_macro $east] getName] -location [list $x $y] -orientation R0 -exact
    set x [snap [expr {$x + $width + $gap}] $core_x0 $site_width ceil]
}
lassign [macro_size [lindex $macro_stack 0]] width height
set x [snap [expr {$core_x1 - $width}] $core_x0 $site_width floor]
set y [snap [expr {$core_y1 - $height}] $core_y0 $macro_row_step floor]
foreach key $macro_stack {
    lassign [macro_size $key] width height
    place_macro -macro_name [[find_macro $key] getName] -location [list $x $y] -orientation $stack_orientation -exact
    set y [snap [expr {$y - $height}] $core_y0 $macro_row_step floor]
}

# Stop on SRAM pins off the M4 tracks
set off_track 0
foreach key [dict keys $macro_kinds] {
    set inst [find_macro $key]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$term getAvgXY] found x_pin y_pin
        if {($y_pin - $m4_origin) % $m4_step} {
            incr off_track
        }
    }
}
if {$off_track} {
    error "$off_track SRAM signal pins lie off the M4 tracks"
}

# Fix the macros and give them keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set macro_bottom $core_y1
foreach key [dict keys $macro_kinds] {
    set inst [find_macro $key]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set macro_bottom [expr {min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
set errors [macro_placement_errors]
if {$errors} {
    error "$errors macro placement errors"
}

# Keep logic out of the pin channels
# The blockages are soft, so hold buffers and repair buffers can still go there.
foreach pair $macro_pairs {
    set west [[find_macro [lindex $pair 0]] getBBox]
    set east [[find_macro [lindex $pair 1]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] [$east xMin] [$core yMax]]
    $blockage setSoft
}

# Insert taps and cut rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spread ports evenly along one edge, each on a routing track, in the order
# of the patterns from the south or west end
proc spread_pins {patterns side layer low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach term [$block getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend matched $name
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set usable {}
    foreach track $tracks {
        if {$track >= $low * $dbu && $track <= $high * $dbu} {
            lappend usable $track
        }
    }
    set step [expr {double([llength $usable]) / [llength $names]}]
    if {$step < 2} {
        error "[llength $names] pins do not fit on the $side edge"
    }
    set index 0
    foreach name $names {
        set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
        set along [expr {double($track) / $dbu}]
        switch $side {
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "placed [llength $names] pins on the $side edge"
}

# Place the pins
set band_top [expr {$macro_bottom - $macro_halo}]
spread_pins $west_pins west $pin_layer_horizontal $core_y0 $band_top
spread_pins $east_pins east $pin_layer_horizontal $core_y0 $band_top
spread_pins $south_pins south $pin_layer_vertical $core_x0 $core_x1
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no side"
    }
}

# Reserve every third M7 track for the chip top
# Each reserved track gets an obstruction of one wire width over the whole die.
set layer [[$block getTech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$reserved % $reserved_track_step == 0} {
        odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    }
    incr reserved
}
puts "reserved [expr {($reserved + $reserved_track_step - 1) / $reserved_track_step}] of $reserved $reserved_layer tracks"

# Report the floorplan
set taps 0
set taps_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr taps
        set taps_area [expr {$taps_area + $tap_area}]
    }
}
set report [open $build/floorplan.rpt w]
puts $report [format "die         %.3f x %.3f um" $die_width $die_height]
puts $report [format "core        %.3f x %.3f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells       %.1f um2 before scan, %d flops" $cell_area $flops]
puts $report [format "taps        %d, %.1f um2" $taps $taps_area]
puts $report [format "macros      %.1f um2" $macro_area]
puts $report [format "utilization %.1f%% with scan flops" [expr {100 * ($cell_area + $flops * $scan_area_per_flop + $taps_area + $macro_area) / ($core_width * $core_height)}]]
foreach key [dict keys $macro_kinds] {
    set inst [find_macro $key]
    set box [$inst getBBox]
    puts $report [format "%-40s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [exec cat $build/floorplan.rpt]

write_db $build/floorplan.odb
