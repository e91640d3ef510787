# Final database and timing with extracted parasitics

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

# Open the repaired database
read_db $build/trim.odb
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]

# Connect and check the supplies
global_connect
check_supplies
check_placement -verbose

# Write the final database
# The database is written before extraction, which drops the router's
# patches.
write_db $build/final.odb

# Extract parasitics
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/final.spef
}
read_constraints $sdc_func

# Return setup and hold WNS and TNS of one corner in ps
proc corner_slacks {corner} {
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    return $figures
}

# Report timing at both corners
check_constrained
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 1 > $build/final_${corner}_setup_ends.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/final_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end -digits 1 > $build/final_${corner}_hold_ends.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $build/final_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt

# Summarize
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILL_* [$inst getName]]} {
        dict incr counts fill
    } elseif {[string match TAPCELL* $master]} {
        dict incr counts tap
    } elseif {[[$inst getMaster] isBlock]} {
        dict incr counts macro
    } else {
        dict incr counts logic
    }
}
set report [open $build/final.rpt w]
dict for {kind count} $counts {
    puts $report [format "%-18s %d" "$kind cells" $count]
}
puts $report "                   setup WNS   setup TNS    hold WNS    hold TNS (ps)"
foreach corner {ss ff} {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" $corner {*}[corner_slacks $corner]]
}
close $report
puts [exec cat $build/final.rpt]

# Take a picture of the layout
if {[catch {save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $build/final.png} problem]} {
    puts "no layout picture: $problem"
}
