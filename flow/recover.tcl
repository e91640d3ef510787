# Leakage recovery by threshold voltage swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set input [expr {[info exists ::env(RECOVER_INPUT)] ? $::env(RECOVER_INPUT) : "$build/eco.odb"}]
set output [expr {[info exists ::env(RECOVER_OUTPUT)] ? $::env(RECOVER_OUTPUT) : "$build/recover.odb"}]
set spef [expr {[info exists ::env(RECOVER_SPEF)] ? $::env(RECOVER_SPEF) : "[file rootname $input].spef"}]
set report_file [file rootname $output].rpt
set start [clock seconds]
foreach file [list $input $spef] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# Print a step with the time since the start
proc progress {text} {
    global start
    puts [format "recover %4d s  %s" [expr {[clock seconds] - $start}] $text]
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

# Open the routed block with its extracted parasitics
# A swap between flavours keeps the footprint, the pins and the wires, so
# the parasitics of the input stay valid for every swap.
read_db $input
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
read_constraints $sdc_func
set_max_transition $slew_target [current_design]
sta::set_analysis_type_cmd on_chip_variation
progress "read $input and [file tail $spef]"

# Targets in ps
# Every path through a swapped cell keeps the setup margin at SS. Hold
# keeps its margin at both corners, and an endpoint that is below a target
# already may not get worse by any amount.
set setup_margin 25.0
set hold_margin $hold_target
set checks [list {ss max} $setup_margin {ss min} $hold_margin {ff min} $hold_margin]
set max_rounds 12
set max_undo_passes 5

# Return setup and hold WNS and TNS of one corner in ps
proc corner_slacks {corner} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return $figures
}

# Return the endpoints below a slack in ps, with their slack, path and pin
proc endpoints_below {corner side limit} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        set name [get_full_name [$end pin]]
        set slack [expr {1e12 * [$end slack]}]
        if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
            dict set found $name [list $slack [$end path] [$end pin]]
        }
    }
    return $found
}

# Count the logic cells by flavour as the own Vt mix check does
proc vt_counts {} {
    global block
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
                || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return $counts
}

# Return the worst slack in ps and its path over some pins
# A cell whose pins are on no constrained path gets an empty slack. The
# slack of a vertex path is only right once the required times are found
# for the whole graph, so each change of the netlist is followed by
# find_requireds before this is used.
proc worst_path {pins side} {
    set worst ""
    set worst_path NULL
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL"} continue
            set slack [$path slack]
            if {abs($slack) > 1e-6} continue
            set slack [expr {1e12 * $slack}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_path $path
            }
        }
    }
    return [list $worst $worst_path]
}

# Return the largest delay in ps of a cell's arcs to some pins
proc cell_delay {outputs} {
    set delay 0.0
    foreach pin $outputs {
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                foreach arc [$edge timing_arcs] {
                    foreach value [$edge arc_delays $arc] {
                        set delay [expr {max($delay, 1e12 * $value)}]
                    }
                }
            }
            $edges finish
        }
    }
    return $delay
}

# Return a master's outline and pins, to compare flavours
proc footprint {master} {
    set pins {}
    foreach term [$master getMTerms] {
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$term getName] [$term getIoType] [lsort $shapes]]
    }
    return [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
}

# Swap cells to a flavour
proc swap_cells {cells flavour} {
    global cell_data masters
    foreach cell $cells {
        set db_inst [dict get $cell_data $cell db_inst]
        if {![$db_inst swapMaster [dict get $masters [dict get $cell_data $cell $flavour]]]} {
            error "[$db_inst getName] does not swap to [dict get $cell_data $cell $flavour]"
        }
    }
}

# Time the block before the swaps
set figures_before [dict create]
foreach corner {ss ff} {
    dict set figures_before $corner [corner_slacks $corner]
}
set vt_before [vt_counts]
set ends_before [dict create]
foreach {check limit} $checks {
    dict set ends_before $check [endpoints_below {*}$check $limit]
}
progress "timed before the swaps: ss [format %.1f [lindex [dict get $figures_before ss] 0]] ps setup, ff [format %.1f [lindex [dict get $figures_before ff] 2]] ps hold"

# Find the cells that reach an endpoint below a target
# Those are the cells in the fan-in of such an endpoint and every cell on
# a net of theirs. None of them changes, so the endpoint keeps its slack
# exactly. A swap elsewhere in its fan-in would change it through the slew,
# since a vertex takes the worst slew of all its arcs, and a swapped load
# through the pin capacitance, which is lower in RVT.
set protected [dict create]
foreach {check limit} $checks {
    dict for {name entry} [dict get $ends_before $check] {
        dict set protected $name [lindex $entry 2]
    }
}
set reaching [dict create]
if {[dict size $protected]} {
    foreach cell [get_fanin -to [dict values $protected] -flat -only_cells] {
        dict set reaching $cell 1
        foreach pin [get_pins -of_objects $cell] {
            if {[$pin net] eq "NULL"} continue
            set others [[$pin net] connected_pin_iterator]
            while {[$others has_next]} {
                set other [$others next]
                if {![$other is_top_level_port]} {
                    dict set reaching [$other instance] 1
                }
            }
            $others finish
        }
    }
}

# Find the LVT cells that may change
# A cell with a pin in a clock network is left alone, and so is a flop,
# whose clock pin loads a tree.
set reasons {clock "in a clock network" twin "no RVT twin" dont_touch "dont_touch" reaching "reach an endpoint below a target"}
set excluded [dict create clock 0 twin 0 dont_touch 0 reaching 0]
set masters [dict create]
set twins [dict create]
set cell_data [dict create]
set open {}
set lvt_cells 0
foreach inst [get_cells *] {
    set view [$inst liberty_cell]
    if {$view eq "NULL" || ![string match *_ASAP7_75t_L [$view name]]} continue
    incr lvt_cells
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set name [$master getName]

    # Check each master's RVT twin once
    if {![dict exists $twins $name]} {
        set twin_name [string range $name 0 end-1]R
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL" && [sta::find_liberty_cell $twin_name] ne "NULL"
                && [footprint $twin] eq [footprint $master]} {
            dict set twins $name $twin_name
            dict set masters $twin_name $twin
            dict set masters $name $master
        } else {
            dict set twins $name ""
        }
    }
    if {[dict get $twins $name] eq ""} {
        dict incr excluded twin
        continue
    }
    if {[$db_inst isDoNotTouch]} {
        dict incr excluded dont_touch
        continue
    }

    set outputs {}
    set clock 0
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            set clock 1
        }
        if {[$pin is_driver]} {
            lappend outputs $pin
        }
    }
    foreach term [$db_inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        dict incr excluded clock
        continue
    }
    if {[dict exists $reaching $inst]} {
        dict incr excluded reaching
        continue
    }

    dict set cell_data $inst [dict create db_inst $db_inst outputs $outputs L $name R [dict get $twins $name]]
    lappend open $inst
}
progress "[llength $open] of $lvt_cells LVT cells may change, [dict size $protected] endpoints below a target"

# Measure the delay that each swap adds
# Every candidate is swapped once and back, which costs two delay
# calculations and gives the added delay at the cell's own load and slew.
set delays [dict create]
sta::find_delays
foreach cell $open {
    dict set delays $cell [cell_delay [dict get $cell_data $cell outputs]]
}
swap_cells $open R
sta::find_delays
set added [dict create]
foreach cell $open {
    dict set added $cell [expr {max(0.0, [cell_delay [dict get $cell_data $cell outputs]] - [dict get $delays $cell])}]
}
swap_cells $open L
progress "measured the added delay of [llength $open] swaps"

# Take the endpoints below a target again as the baseline
# The measurement leaves the netlist as it was, and the baseline shows
# that it leaves the slacks as they were too.
set baseline [dict create]
set drift 0.0
foreach {check limit} $checks {
    dict set baseline $check [endpoints_below {*}$check $limit]
    dict for {name entry} [dict get $baseline $check] {
        if {[dict exists $ends_before $check $name]} {
            set drift [expr {max($drift, abs([lindex $entry 0] - [lindex [dict get $ends_before $check $name] 0]))}]
        }
    }
}
progress [format "baseline differs from the first timing by %.6f ps at most" $drift]

# Return the pins on the nets of a cell's inputs
proc input_net_pins {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_driver] || [$pin net] eq "NULL"} continue
        set others [[$pin net] connected_pin_iterator]
        while {[$others has_next]} {
            lappend found [$others next]
        }
        $others finish
    }
    return $found
}

# Return the swapped cells that can reach a path
# Those are the cells on the path and in its fan-in up to some depth, and
# the loads of their nets. The fan-in counts because a vertex takes the
# worst slew of all its arcs, so a slower side input changes the slew along
# the path and the setup or hold time at its end.
proc path_blame {path batch_set depth} {
    set blamed [dict create]
    set seen [dict create]
    set frontier {}
    foreach pin [$path pins] {
        if {![$pin is_top_level_port] && ![dict exists $seen [$pin instance]]} {
            dict set seen [$pin instance] 1
            lappend frontier [$pin instance]
        }
        if {[$pin is_driver] && [$pin net] ne "NULL"} {
            set loads [[$pin net] connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {![$load is_top_level_port] && [dict exists $batch_set [$load instance]]} {
                    dict set blamed [$load instance] 1
                }
            }
            $loads finish
        }
    }
    for {set level 0} {$level <= $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach cell $frontier {
            if {[dict exists $batch_set $cell]} {
                dict set blamed $cell 1
            }
            if {$level == $depth} continue
            foreach pin [input_net_pins $cell] {
                if {[$pin is_top_level_port]} continue
                set other [$pin instance]
                if {![$pin is_driver]} {
                    if {[dict exists $batch_set $other]} {
                        dict set blamed $other 1
                    }
                } elseif {![dict exists $seen $other]} {
                    dict set seen $other 1
                    lappend next $other
                }
            }
        }
        set frontier $next
    }
    return [dict keys $blamed]
}

# Return the swapped cells of a path that give back some delay in ps
# The cells with the largest added delay come first.
proc give_back {path batch_set missing} {
    global added
    set members [dict create]
    foreach pin [$path pins] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {[dict exists $batch_set $cell]} {
            dict set members $cell [dict get $added $cell]
        }
    }
    set cells {}
    foreach {cell delay} [lsort -real -decreasing -stride 2 -index 1 $members] {
        if {$missing <= 0} break
        lappend cells $cell
        set missing [expr {$missing - $delay}]
    }
    return $cells
}

# Return the endpoint misses and the swapped cells to blame for them
# An endpoint misses where it falls below its target and was above it
# before, or gets worse by any amount where it was below it already. A
# setup miss takes back delay from the swapped cells on its path. A hold
# miss, or a setup miss with no swapped cell on its path, blames the cells
# that can reach its path, 4 levels deep and 12 where that finds none.
proc endpoint_blame {batch} {
    global checks baseline
    set batch_set [dict create]
    foreach cell $batch {
        dict set batch_set $cell 1
    }
    set blamed {}
    set misses 0
    set unblamed 0
    foreach {check limit} $checks {
        set before [dict get $baseline $check]
        dict for {name entry} [endpoints_below {*}$check $limit] {
            lassign $entry slack path
            set floor $limit
            if {[dict exists $before $name]} {
                set floor [lindex [dict get $before $name] 0]
                if {$slack >= $floor} continue
            }
            incr misses
            set cells {}
            if {[lindex $check 1] eq "max"} {
                set cells [give_back $path $batch_set [expr {$floor - $slack}]]
            }
            if {![llength $cells]} {
                set cells [path_blame $path $batch_set 4]
            }
            if {![llength $cells]} {
                set cells [path_blame $path $batch_set 12]
            }
            if {![llength $cells]} {
                incr unblamed
            }
            lappend blamed {*}$cells
        }
    }
    return [list $misses $unblamed [lsort -unique $blamed]]
}

# Return the swapped cells to undo for the cells that broke the margin
# Each broken cell's worst path gives back what it lacks.
proc setup_blame {batch} {
    global cell_data setup_margin
    set batch_set [dict create]
    foreach cell $batch {
        dict set batch_set $cell 1
    }
    set blamed {}
    foreach cell $batch {
        lassign [worst_path [dict get $cell_data $cell outputs] max] slack path
        if {$slack ne "" && $slack < $setup_margin} {
            lappend blamed {*}[give_back $path $batch_set [expr {$setup_margin - $slack}]]
        }
    }
    return [lsort -unique $blamed]
}

# Swap in rounds
# Each open cell looks at its worst setup path and swaps if it comes first
# among the open cells of that path, taken by added delay, that the path's
# slack above the margin can pay for. The cells of one path choose alike,
# so a round can swap a whole path at once.
set swapped {}
set frozen [dict create]
set undo_counts [dict create]
set rounds {}
set round 0
while {[incr round] <= $max_rounds} {
    set batch {}
    set open_set [dict create]
    foreach cell $open {
        dict set open_set $cell 1
    }
    sta::find_requireds
    foreach cell $open {
        lassign [worst_path [dict get $cell_data $cell outputs] max] slack path
        if {$slack eq ""} {
            lappend batch $cell
            continue
        }
        set budget [expr {$slack - $setup_margin}]
        if {$budget < [dict get $added $cell]} continue
        set members [dict create]
        foreach pin [$path pins] {
            set other [$pin instance]
            if {[dict exists $open_set $other]} {
                dict set members $other [dict get $added $other]
            }
        }
        set spent 0.0
        foreach {member delay} [lsort -real -stride 2 -index 1 $members] {
            set spent [expr {$spent + $delay}]
            if {$spent > $budget} break
            if {$member eq $cell} {
                lappend batch $cell
                break
            }
        }
    }
    if {![llength $batch]} {
        progress "round $round finds nothing more to swap"
        break
    }
    swap_cells $batch R
    progress "round $round swapped [llength $batch] cells"

    # Undo the swaps that broke a target
    # A cell stays open after its first undo, since its path may pay for it
    # once the other cells of the round are settled, and is kept LVT after
    # the second. A miss that no swapped cell can reach, or a last pass that
    # still finds one, undoes the whole round.
    set undone 0
    for {set pass 1} {$pass <= $max_undo_passes} {incr pass} {
        sta::find_requireds
        set broken [setup_blame $batch]
        lassign [endpoint_blame $batch] misses unblamed blamed
        if {$unblamed} {
            set broken $batch
        }
        set broken [lsort -unique [concat $broken $blamed]]
        if {![llength $broken]} break
        if {$pass == $max_undo_passes} {
            set broken $batch
        }
        swap_cells $broken L
        set broken_set [dict create]
        foreach cell $broken {
            dict set broken_set $cell 1
            dict incr undo_counts $cell
            if {[dict get $undo_counts $cell] >= 2} {
                dict set frozen $cell 1
            }
        }
        incr undone [llength $broken]
        set batch [lmap cell $batch {expr {[dict exists $broken_set $cell] ? [continue] : $cell}}]
        progress "round $round pass $pass undid [llength $broken] swaps for $misses endpoint misses"
    }
    lappend swapped {*}$batch
    set done [dict create]
    foreach cell $batch {
        dict set done $cell 1
    }
    set open [lmap cell $open {expr {[dict exists $done $cell] || [dict exists $frozen $cell] ? [continue] : $cell}}]
    lappend rounds [list $round [llength $batch] $undone]
    progress "round $round kept [llength $batch] swaps, [llength $open] cells open"
}
if {$round > $max_rounds} {
    progress "stopped after $max_rounds rounds with [llength $open] cells open"
}

# Undo the swaps that drive a pin over its slew or capacitance limit
# An RVT cell drives more weakly than its LVT twin, so its net can cross the
# slew target under the 320 ps limit that sign-off holds at every corner.
set swapped_set [dict create]
foreach cell $swapped {
    dict set swapped_set $cell 1
}
set electrical_undone 0
for {set pass 1} {$pass <= 5} {incr pass} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set broken [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [$driver instance]
            if {[dict exists $swapped_set $cell]} {
                dict set broken $cell 1
            }
        }
    }
    if {![dict size $broken]} break
    swap_cells [dict keys $broken] L
    foreach cell [dict keys $broken] {
        dict unset swapped_set $cell
    }
    incr electrical_undone [dict size $broken]
    progress "pass $pass undid [dict size $broken] swaps that drive a pin over its slew or capacitance limit"
}
set swapped [dict keys $swapped_set]

# Time the block after the swaps
set figures_after [dict create]
foreach corner {ss ff} {
    dict set figures_after $corner [corner_slacks $corner]
}
set vt_after [vt_counts]
set misses [lindex [endpoint_blame {}] 0]
progress "timed after the swaps"

# Write the database
if {$misses} {
    error "$misses endpoints break a target after the swaps"
}
write_db $output
progress "wrote $output"

# Report
set report [open $report_file w]
puts $report "Leakage recovery of $input"
puts $report "Generated by flow/recover.tcl, with parasitics from [file tail $spef] at SS and FF."
puts $report ""
puts $report [format "%-46s %d" "LVT cells" $lvt_cells]
dict for {reason count} $excluded {
    puts $report [format "%-46s %d" "left alone, [dict get $reasons $reason]" $count]
}
puts $report [format "%-46s %d" "swapped to RVT" [llength $swapped]]
puts $report [format "%-46s %d" "swapped back for a slew or capacitance limit" $electrical_undone]
puts $report [format "%-46s %d" "undone twice, kept LVT" [dict size $frozen]]
puts $report [format "%-46s %d" "open at the end" [llength $open]]
puts $report ""
puts $report "round    swapped     undone"
foreach entry $rounds {
    puts $report [format "%5d %10d %10d" {*}$entry]
}
puts $report ""
puts $report "                   setup WNS   setup TNS    hold WNS    hold TNS (ps)"
foreach corner {ss ff} {
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner before" {*}[dict get $figures_before $corner]]
    puts $report [format "%-18s %9.1f %11.1f %11.1f %11.1f" "$corner after" {*}[dict get $figures_after $corner]]
}
puts $report ""
puts $report "Vt mix of the logic cells"
puts $report "flavour     before    share      after    share"
set total_before [tcl::mathop::+ {*}[dict values $vt_before]]
set total_after [tcl::mathop::+ {*}[dict values $vt_after]]
foreach flavour {R L SL} {
    set count_before [dict get $vt_before $flavour]
    set count_after [dict get $vt_after $flavour]
    puts $report [format "%-8s %9d %7.1f%% %10d %7.1f%%" ${flavour}VT \
        $count_before [expr {100.0 * $count_before / $total_before}] \
        $count_after [expr {100.0 * $count_after / $total_after}]]
}
puts $report ""
puts $report [format "Setup margin %.0f ps at SS on every path through a swapped cell, hold margin %.0f ps at SS and FF." $setup_margin $hold_margin]
puts $report "Endpoints that break a target after the swaps: $misses"
puts $report [format "Run time %d s at %d threads, database written." [expr {[clock seconds] - $start}] $threads]
close $report
puts [exec cat $report_file]

