# Global routing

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

# Open the clock trees
read_db $build/cts.odb
source [file join [file dirname [info script]] common.tcl]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func

# Leave out the setup of the free scan enable
# Neither sign-off mode times scan_en, and its net reaches every flop, so
# setup repair at the functional clock would only add buffers to it.
free_scan_enable
set_false_path -setup -from [get_ports $scan_enable_port]
set block [ord::get_db_block]

# Return setup and hold WNS and TNS of one corner in ps
proc corner_slacks {corner} {
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    return $figures
}

# Route globally
# Congestion is allowed here so that the overflow gets reported and
# pictured; the stage fails on it at the end.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
tee -variable first_messages [list global_route -verbose -allow_congestion -congestion_report_file $build/groute_congestion.rpt]

# Time with the routed estimates
estimate_parasitics -global_routing
set before [dict create ss [corner_slacks ss] ff [corner_slacks ff]]

# Repair with the routed estimates
# Slew and capacitance keep a margin for the detailed route. Hold is repaired
# at both corners with RVT buffers, with a margin for what the detailed route,
# the legalization and extraction take from it (up to 12 ps in trial-7), and
# the moved and added cells are routed again incrementally.
global_route -start_incremental
set_dont_use $dont_use_repair
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -skip_pin_swap
set repair_before [llength [$block getInsts]]
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
unset_dont_use {*_ASAP7_75t_L}
set_dont_use $dont_use_repair
set hold_buffers [expr {[llength [$block getInsts]] - $repair_before}]
detailed_placement
check_placement -verbose
global_connect
check_supplies
tee -variable messages [list global_route -end_incremental -verbose -allow_congestion \
    -congestion_report_file $build/groute_congestion.rpt]
estimate_parasitics -global_routing

# Repair the setup that hold repair took
# Hold repair keeps setup on its own estimates, but a weak hold delay cell
# that legalization leaves at the far end of a long wire from its load can
# still miss setup on the routed estimates. Buffer removal is left out, so
# that the hold cells stay.
set setup_before [lindex [corner_slacks ss] 0]
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
tee -variable messages [list global_route -end_incremental -verbose -allow_congestion \
    -congestion_report_file $build/groute_congestion.rpt]
estimate_parasitics -global_routing
check_constrained
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 > $build/groute_${corner}_setup_ends.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/groute_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build/groute_${corner}_hold.rpt
}
report_clock_skew -setup -digits 1 > $build/groute_skew.rpt

# Summarize overflow and timing
# The incremental route prints its own table when it reroutes with
# congestion, and the last table printed stands.
set report [open $build/groute.rpt w]
set overflow ""
foreach {pass text} [list first $first_messages incremental $messages] {
    set table 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^Layer\s+Resource} $line]} {
            set table 1
            set lines {}
        }
        if {$table} {
            lappend lines $line
            if {[regexp {^Total} $line]} {
                set overflow [lindex $line end]
                set table 0
            }
        }
    }
    if {[llength $lines]} {
        puts $report "$pass global route"
        puts $report [join $lines \n]
    }
}
puts $report "hold repair cells  $hold_buffers"
puts $report [format "setup WNS at SS before the second setup repair %.1f ps" $setup_before]
puts $report "                   setup WNS   setup TNS    hold WNS    hold TNS (ps)"
dict for {corner figures} $before {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner before repair" {*}$figures]
}
foreach corner {ss ff} {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner after repair" {*}[corner_slacks $corner]]
}
close $report
puts [exec cat $build/groute.rpt]

write_db $build/groute.odb

# Take a picture of the routing congestion
# The picture is no check, so a failure to draw it is reported and passed.
if {[catch {save_image -width 1400 -display_option {Layers/* false} -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} -display_option {{Heat Maps/Routing Congestion} true} \
        $build/groute_congestion.png} problem]} {
    puts "no congestion picture: $problem"
}

# Stop on overflow
if {![string is integer -strict $overflow]} {
    error "no overflow total in the global route report"
}
if {$overflow > 0} {
    error "global route leaves $overflow overflow"
}
