# Placement

source [file join [file dirname [info script]] common.tcl]

# Open the power grid
open_stage $build/pdn.odb $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_repair
set_dont_use $slvt_cells

# Buffer the ports
buffer_ports

# Place globally
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
# SLVT is kept for this step only, to hold its share of the cells down.
unset_dont_use $slvt_cells
set_dont_use $dont_use_repair
repair_timing -setup -skip_pin_swap
set_dont_use $slvt_cells

# Legalize
detailed_placement
mirror_cells place
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
check_constrained
foreach unit $units {
    group_path -name $unit -to [get_cells $unit*]
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build/place_units.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_design_area

# Summarize timing, area and thresholds
set report [open $build/place.rpt w]
puts $report [format "setup WNS   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS    %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
        dict incr counts $vt
        incr cells
    }
}
puts $report "cells       $cells without taps and macros"
dict for {vt count} $counts {
    puts $report [format "%-11s %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $build/place.rpt]

write_db $build/place.odb

# Take a picture of the cells and macros
save_image -width 1400 -display_option {Layers/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/place.png
