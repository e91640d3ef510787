# Hand-off views

source [file join [file dirname [info script]] common.tcl]
set script [file normalize [info script]]
set views $build/views
file mkdir $views

# Return the Liberty files of one corner
# The SRAMs have a typical view only, so it stands in at both corners.
proc corner_libs {corner} {
    global macro_libs
    set libs {}
    foreach vt {R L SL} {
        foreach lib [slow_libs $vt] {
            lappend libs [expr {$corner eq "ff" ? [string map {_SS_ _FF_} $lib] : $lib}]
        }
    }
    return [concat $libs $macro_libs]
}

# Open the final database with one corner's Liberty and parasitics
proc open_corner {corner} {
    global platform build views design
    source $platform/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $build/final.odb
    read_spef $views/${design}_$corner.spef
}

# Time as sign-off does
proc time_as_signoff {} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# Ports of the comparison between the models and the block, with their clocks
set compared_inputs {{cand_data[0] clk} {cand_valid clk} {dec_ready clk} {s_axi_wdata[0] aclk} {s_axi_awvalid aclk} {aresetn aclk}}
set compared_outputs {{dec_data[0] clk} {dec_valid clk} {cand_ready clk} {s_axi_rdata[0] aclk} {s_axi_bvalid aclk}}
set compared_throughs {{aresetn s_axi_arready aclk}}
set compared_clocks {clk aclk}

# Return the latencies of a clock to its registers, in ps
# The result is a dict of the clock's edges, each with its shortest and
# longest latency.
proc clock_latencies {clock} {
    tee -quiet -variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> rise_min rise_max]
        || ![regexp {fall -> fall.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> fall_min fall_max]} {
        error "cannot read the latencies of $clock:\n$text"
    }
    return [list rise [list $rise_min $rise_max] fall [list $fall_min $fall_max]]
}

# Return the block's figure of one arc of a timing model, in ps
# Setup and hold take the largest requirement over the paths from the input
# edge to the clock's registers, as write_timing_model does; outputs the
# longest or shortest arrival from the clock's rising edge through a
# register; paths between ports their longest or shortest delay; and clocks
# their latency. The block is timed as sign-off times it, with its derates.
proc arc_figure {kind pin related edge} {
    global latencies
    set side [expr {$kind in {setup output_max through_max latency_max} ? "max" : "min"}]
    set best ""
    switch -glob $kind {
        setup - hold {
            foreach path [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $related] \
                    -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
                if {[$path is_output_delay]} continue
                set data [expr {[$path data_arrival_time] - [[lindex [get_property $path points] 0] arrival]}]
                set latency [$path target_clk_delay]
                set value [expr {$kind eq "setup" ? $data - $latency + [$path margin] : $latency - $data + [$path margin]}]
                if {$best eq "" || $value > $best} {
                    set best $value
                }
            }
        }
        output_max - output_min {
            foreach path [find_timing_paths -rise_from [get_clocks $related] -${edge}_to [get_ports $pin] \
                    -path_delay $side -group_path_count 100 -endpoint_path_count 100 -sort_by_slack] {
                if {[[get_property $path startpoint] is_top_level_port]} continue
                set value [$path data_arrival_time]
                if {$best eq "" || ($side eq "max" ? $value > $best : $value < $best)} {
                    set best $value
                }
            }
        }
        through_max - through_min {
            foreach path [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $pin] \
                    -path_delay $side -group_path_count 10 -endpoint_path_count 10] {
                set value [expr {[$path data_arrival_time] - [[lindex [get_property $path points] 0] arrival]}]
                if {$best eq "" || ($side eq "max" ? $value > $best : $value < $best)} {
                    set best $value
                }
            }
        }
        latency_max - latency_min {
            if {![info exists latencies($pin)]} {
                set latencies($pin) [clock_latencies $pin]
            }
            return [lindex [dict get $latencies($pin) $edge] [expr {$side eq "max"}]]
        }
        default {
            error "unknown figure kind $kind"
        }
    }
    if {$best eq ""} {
        error "the block has no $kind path for the $edge edge of $pin against $related"
    }
    return [sta::time_sta_ui $best]
}

# Write the constraints of one mode
# Each mode is read at the slow corner with sign-off's variables, so that
# the port budgets count from that corner's reference registers.
if {[info exists ::env(VIEW_SESSION)] && $::env(VIEW_SESSION) in {func shift}} {
    set mode $::env(VIEW_SESSION)
    open_corner ss
    foreach {name value} [list SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE $mode] {
        set ::$name $value
        set ::env($name) $value
    }
    set ::clock_tree_built 1

    # Read the mode's constraints from the project's root
    # The constraints set the port loads before they ask for clock arrivals,
    # so the parasitics need no second reading.
    cd $root
    read_constraints $root/constraints/${design}_$mode.sdc
    time_as_signoff
    foreach side {max min} {
        puts [format "slack %s %s %.1f" $mode $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    }

    # Write the constraints as they stand, without sourced scripts
    set written $views/${design}_$mode.sdc
    write_sdc -no_timestamp $written
    set file [open $written r]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} {
        error "[file tail $written] still reads another file"
    }
    set file [open $written w]
    puts $file "# Generated by flow/views.tcl from constraints/${design}_$mode.sdc at the SS corner"
    puts -nonewline $file $text
    close $file
    puts "wrote $written"

    # Derive the constraints of the timing models
    # The port drivers are left out, because write_timing_model counts them
    # into every arc, and the chip top's own cells drive the pins. The port
    # loads go apart: write_timing_model sets them aside, but parasitics
    # reduced with them would still load the outputs. The port delays go
    # too, since the model's arcs count from the pins and the block is then
    # timed against one clock at a time.
    if {$mode eq "func"} {
        set kept {}
        set loads {}
        set dropped 0
        set delays 0
        foreach line [split $text \n] {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                incr dropped
            } elseif {[regexp {^\s*set_(input|output)_delay\s} $line]} {
                incr delays
            } elseif {[regexp {^\s*set_load\s} $line]} {
                lappend loads $line
            } else {
                lappend kept $line
            }
        }
        if {[regexp {set_driving_cell|set_load|set_input_delay|set_output_delay} [join $kept \n]]} {
            error "a port command of the written constraints spans lines or is nested"
        }
        set model [open $build/views_model.sdc w]
        puts $model "# Generated by flow/views.tcl: the functional constraints without port drivers, loads and delays"
        puts -nonewline $model [join $kept \n]
        close $model
        set model [open $build/views_loads.sdc w]
        puts $model "# Generated by flow/views.tcl: the port loads of the functional constraints"
        puts $model [join $loads \n]
        close $model
        puts "wrote $build/views_model.sdc without $dropped set_driving_cell, [llength $loads] set_load and $delays port delay commands"
    }
    exit
}

# Time every arc of a model, against one clock at a time
# Ports are constrained from ideal edges of one clock, because a port
# constrained against both clocks gives paths between them whose edges
# shift the figures by a clock period. Paths between ports and latencies
# are timed against the first clock.
proc measure_arcs {nominal figures title} {
    global root
    set requests [split [string trim [exec python3 $root/flow/models.py arcs $nominal]] \n]
    set first [get_name [lindex [all_clocks] 0]]
    set measured {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set_input_delay 0 -clock $clock [all_inputs -no_clocks]
        set_output_delay 0 -clock $clock [all_outputs]
        foreach request $requests {
            if {[llength $request] != 4} {
                error "not an arc request: $request"
            }
            lassign $request kind pin related edge
            set own [expr {$kind in {through_max through_min latency_max latency_min} ? $first : $related}]
            if {$own eq $name} {
                dict set measured $request [arc_figure {*}$request]
            }
        }
        unset_input_delay -clock $clock [all_inputs -no_clocks]
        unset_output_delay -clock $clock [all_outputs]
    }
    set file [open $figures w]
    puts $file "# Generated by flow/views.tcl: $title"
    foreach request $requests {
        if {![dict exists $measured $request]} {
            error "no clock times the arc $request"
        }
        puts $file [format "%s %.5f" $request [dict get $measured $request]]
    }
    close $file
    puts "wrote $figures with [llength $requests] figures"
}

# Time the timing model of one corner as the chip top reads it
# The block is one cell in a wrapper, with its abstract and its model, and
# clocked from ideal edges at its pins.
# A session reads the late model, the early model, or both as the top reads
# them, with read_liberty -max and -min.
if {[info exists ::env(VIEW_SESSION)] && [string match wrapper_* $::env(VIEW_SESSION)]} {
    lassign [split $::env(VIEW_SESSION) _] - corner models
    read_lef $tech_lef
    read_lef $views/$design.lef
    switch $models {
        max - min {
            read_liberty $views/${design}_${corner}_$models.lib
        }
        both {
            read_liberty -max $views/${design}_${corner}_max.lib
            read_liberty -min $views/${design}_${corner}_min.lib
        }
        default {
            error "unknown model session $::env(VIEW_SESSION)"
        }
    }
    read_verilog $build/views_wrapper.v
    link_design ${design}_wrapper

    # Clock the pins
    set file [open $build/views_model.sdc r]
    foreach line [split [read $file] \n] {
        if {[regexp {^create_clock\s} $line]} {
            eval $line
        }
    }
    close $file
    set_propagated_clock [all_clocks]
    read_constraints $build/views_loads.sdc

    # Measure the models
    measure_arcs $build/views_nominal_$corner.lib $build/views_figures_${corner}_$models.txt \
        "the figures of the arcs of ${design}_${corner}, timed in the wrapper with the $models models"
    exit
}

# Write the nominal timing model of one corner, and the block's figures
# Each corner gets a session of its own, because with two corners loaded the
# fast model takes clock-to-output times from the slow one. The model is
# written first, before any port load has reached the reduced parasitics.
# write_timing_model sets the derates aside, so this model is nominal: the
# session then times each of its arcs on the block as sign-off does, with
# the derates, and flow/models.py writes the late and early models from the
# two.
if {[info exists ::env(VIEW_SESSION)]} {
    set corner $::env(VIEW_SESSION)
    open_corner $corner
    read_constraints $build/views_model.sdc
    time_as_signoff
    set nominal $build/views_nominal_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $nominal
    set file [open $nominal r]
    set text [read $file]
    close $file
    set file [open $nominal w]
    puts $file "/* Generated by flow/views.tcl (make views) from the final database and"
    puts $file "   constraints/${design}_func.sdc without port drivers: the nominal timing"
    puts $file "   model of $design at the [string toupper $corner] corner, without derates. */"
    puts -nonewline $file $text
    close $file
    puts "wrote $nominal"

    # Load the outputs and read the parasitics again
    read_constraints $build/views_loads.sdc
    read_spef $views/${design}_$corner.spef

    # Time every arc of the model on the block
    measure_arcs $nominal $build/views_figures_$corner.txt "the derated figures of the arcs of [file tail $nominal]"
    exit
}

# Open the final database
source $platform/liberty_suppressions.tcl
foreach lib [corner_libs ss] {
    read_liberty $lib
}
read_db $build/final.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Collect the supply wires on the reserved layer, which are the supply pins
set layer [$tech findLayer $reserved_layer]
set supply_boxes {}
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    set boxes 0
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    incr boxes
                }
            }
        }
    }
    if {!$boxes} {
        error "$net has no pin on $reserved_layer"
    }
}

# Cover each track that the block may use with one wire
# The bloated abstract covers the whole of the reserved layer. One wire of
# minimum width on every other track instead leaves each reserved track free
# at minimum spacing, over the whole block. Supply tracks are covered only
# beyond the ends of their pins.
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set die [$block getDieArea]
set rects {}
set index 0
foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_track_step} {
        set spans [list [list [$die yMin] [$die yMax]]]
        foreach box $supply_boxes {
            lassign $box x0 y0 x1 y1
            if {$track < $x0 || $track > $x1} continue
            set cut {}
            foreach span $spans {
                lassign $span low high
                if {$y0 - $spacing > $low} {
                    lappend cut [list $low [expr {min($high, $y0 - $spacing)}]]
                }
                if {$y1 + $spacing < $high} {
                    lappend cut [list [expr {max($low, $y1 + $spacing)}] $high]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lappend rects [format "     RECT  %s %s %s %s ;" \
                [expr {double($track - $half_width) / $dbu}] [expr {double([lindex $span 0]) / $dbu}] \
                [expr {double($track + $half_width) / $dbu}] [expr {double([lindex $span 1]) / $dbu}]]
        }
    }
    incr index
}

# Replace the reserved layer's obstruction
set file [open $views/$design.lef r]
set lines [split [read $file] \n]
close $file
set obstruction [lsearch -exact $lines "  OBS"]
set start [lsearch -exact -start [expr {max(0, $obstruction)}] $lines "    LAYER $reserved_layer ;"]
if {$obstruction < 0 || $start < 0 || [lsearch -exact -start [expr {$start + 1}] $lines "    LAYER $reserved_layer ;"] >= 0} {
    error "the abstract has no single $reserved_layer obstruction"
}
set end [expr {$start + 1}]
while {[regexp {^\s+RECT\s} [lindex $lines $end]]} {
    incr end
}
set lines [lreplace $lines [expr {$start + 1}] [expr {$end - 1}] {*}$rects]
set file [open $views/$design.lef w]
puts $file "# Generated by flow/views.tcl (make views) from the final database: the"
puts $file "# abstract of $design, with every third $reserved_layer track left free for the"
puts $file "# chip top. Rebuild it rather than edit it."
puts -nonewline $file [join $lines \n]
close $file
puts "wrote $views/$design.lef with [llength $rects] $reserved_layer obstructions and [llength $supply_boxes] supply wires as pins"

# Write the netlists
# The physical netlist holds every cell and the supply connections. The logic
# netlist leaves out the cells without a Liberty view (taps, fill, decap).
write_verilog -include_pwr_gnd $views/${design}_pg.v
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend physical $master
    }
}
puts "cells without a Liberty view: [join $physical { }]"
write_verilog -remove_cells $physical $views/$design.v
puts "wrote $views/${design}_pg.v and $views/$design.v"

# Extract the parasitics
# Sign-off's via resistances (ohm a cut) are set first. The kit's extraction
# rules hold a single process corner, so the slow and fast parasitics are one
# extraction, written under both names, as sign-off also has them.
set via_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {name ohms} $via_resistances {
    [$tech findLayer $name] setResistance $ohms
}
file delete -force $views/${design}_ss.spef $views/${design}_ff.spef
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_ss.spef
if {![file exists $views/${design}_ss.spef] || ![file size $views/${design}_ss.spef]} {
    error "extraction gave no parasitics, so the database has no routing"
}
file copy $views/${design}_ss.spef $views/${design}_ff.spef
puts "wrote $views/${design}_ss.spef and $views/${design}_ff.spef"

# Write a wrapper that holds the block as one cell
set widths {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set widths $name direction [string tolower [$term getIoType]]
    dict set widths $name msb [expr {[dict exists $widths $name msb] ? max($bit, [dict get $widths $name msb]) : $bit}]
}
set file [open $build/views_wrapper.v w]
puts $file "// Generated by flow/views.tcl: $design as one cell"
puts $file "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
    set range [expr {[dict get $port msb] < 0 ? "" : "\[[dict get $port msb]:0\] "}]
    puts $file "  [dict get $port direction] $range$name;"
}
puts $file "  $design u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

# Run sessions side by side, sharing the threads, and keep what they print
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set printed {}
set failed {}
proc run_sessions {names} {
    global openroad script build threads running failed
    set session_threads [expr {max(1, $threads / [llength $names])}]
    set ::env(THREADS) $session_threads
    foreach name $names {
        set ::env(VIEW_SESSION) $name
        set channel [open "|[list $openroad -exit -no_init -threads $session_threads -log $build/views_$name.log $script] 2>@1" r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list session_output $name $channel]
    }
    unset ::env(VIEW_SESSION)
    set running [llength $names]
    while {$running} {
        vwait running
    }
    if {[llength $failed]} {
        error "view sessions failed: [join $failed {, }]"
    }
}
proc session_output {name channel} {
    global running printed failed
    while {[gets $channel line] >= 0} {
        puts "$name: $line"
        lappend printed $line
    }
    if {[eof $channel]} {
        fconfigure $channel -blocking 1
        if {[catch {close $channel}]} {
            lappend failed $name
        }
        incr running -1
    }
}

# Write the constraints of both modes, then the nominal models and figures
foreach corner {ss ff} {
    foreach file [concat [list $views/${design}_$corner.lib $build/views_nominal_$corner.lib] \
            [glob -nocomplain $views/${design}_${corner}_*.lib $build/views_figures_${corner}*.txt]] {
        file delete -force $file
    }
}
run_sessions {func shift}
run_sessions {ss ff}

# Write the late and early models of each corner
foreach corner {ss ff} {
    puts [exec python3 $root/flow/models.py write $build/views_nominal_$corner.lib $build/views_figures_$corner.txt \
        $build/views_loads.sdc $views/${design}_${corner}_max.lib $views/${design}_${corner}_min.lib]
}

# Stop on a model without its pins
set ports [llength [$block getBTerms]]
foreach corner {ss ff} {
    foreach side {max min} {
        set name ${design}_${corner}_$side.lib
        set file [open $views/$name r]
        set text [read $file]
        close $file
        set pins [regexp -all {\n\s*pin\s*\(} $text]
        set buses [regexp -all {\n\s*bus\s*\(} $text]
        puts "$name: $pins pins and $buses buses for $ports ports"
        if {![regexp "cell \\(\"?$design\"?\\)" $text] || !$pins} {
            error "$name has no cell $design with pins"
        }
    }
}

# Time the models in the wrapper: each alone, and both as the top reads them
run_sessions {wrapper_ss_max wrapper_ss_min wrapper_ss_both wrapper_ff_max wrapper_ff_min wrapper_ff_both}

# Read the figures of the block and of the models
proc read_figures {path} {
    set figures {}
    set file [open $path r]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> kind pin related edge value]} {
            dict set figures [list $kind $pin $related $edge] $value
        }
    }
    close $file
    return $figures
}
foreach corner {ss ff} {
    set figures($corner,derated) [read_figures $build/views_figures_$corner.txt]
    foreach models {max min both} {
        set figures($corner,$models) [read_figures $build/views_figures_${corner}_$models.txt]
    }
}

# Return the figure of a compared port, the worse of its two edges
proc port_figure {set kind pin related} {
    upvar figures figures
    set values {}
    foreach edge [expr {$kind in {latency_min latency_max} ? "rise" : "rise fall"}] {
        set key [list $kind $pin $related $edge]
        if {[dict exists $figures($set) $key]} {
            lappend values [dict get $figures($set) $key]
        }
    }
    if {![llength $values]} {
        error "no $kind figure of $pin against $related in $set"
    }
    return [tcl::mathfunc::[expr {$kind in {output_min through_min} ? "min" : "max"}] {*}$values]
}

# Compare the models with the block
# A late figure (setup, longest output and through path, late latency) is
# judged in the late model and in both, an early figure in the early model
# and in both.
set report [open $views/${design}_models.rpt w]
puts $report "Timing models against the flat block"
puts $report "Generated by flow/views.tcl from [file normalize $build/final.odb]"
puts $report ""
puts $report "Times are in ps at the block's pins. The block is timed flat from the"
puts $report "functional constraints without port drivers, with clocks propagated,"
puts $report "parasitics extracted and the constraints' derates, as sign-off times it."
puts $report "Outputs carry the constraints' loads. Each model column times a model as"
puts $report "one cell in a wrapper with its abstract, clocked from ideal edges at its"
puts $report "pins: the late model alone, the early model alone, and both read as the"
puts $report "chip top reads them (read_liberty -max late, -min early). A late figure"
puts $report "is judged in the late model and in both, an early one in the early model"
puts $report "and in both; the judged differences are marked with '*', and none may"
puts $report "exceed $model_tolerance ps. Setup and hold are the worse of the two"
puts $report "edges, and latencies those of the rising edge."
puts $report ""
foreach line $printed {
    if {[regexp {^slack (\S+) (\S+) (\S+)$} $line -> mode side value]} {
        puts $report [format "%-6s worst %-5s slack at SS with port drivers %8.1f" $mode [dict get {max setup min hold} $side] $value]
    }
}
puts $report ""
puts $report [format "%-6s %-12s %-16s %-8s %9s %9s %8s %9s %8s %9s %8s" \
    corner figure port related derated late diff early diff both diff]
set worst 0.0
set worst_row ""
foreach corner {ss ff} {
    set rows {}
    foreach pair $compared_inputs {
        lassign $pair port clock
        lappend rows [list setup $port $clock] [list hold $port $clock]
    }
    foreach pair $compared_outputs {
        lassign $pair port clock
        lappend rows [list output_max $port $clock] [list output_min $port $clock]
    }
    foreach triple $compared_throughs {
        lassign $triple from to
        lappend rows [list through_max $to $from] [list through_min $to $from]
    }
    foreach clock $compared_clocks {
        lappend rows [list latency_min $clock $clock] [list latency_max $clock $clock]
    }
    foreach row $rows {
        lassign $row kind port related
        set derated [port_figure $corner,derated $kind $port $related]
        set late [expr {$kind in {setup output_max through_max latency_max}}]
        set cells {}
        foreach models {max min both} {
            set value [port_figure $corner,$models $kind $port $related]
            set diff [expr {$value - $derated}]
            set judged [expr {$models eq "both" || ($late ? $models eq "max" : $models eq "min")}]
            lappend cells [format %9.1f $value] [format %7.1f%s $diff [expr {$judged ? "*" : " "}]]
            if {$judged && abs($diff) > abs($worst)} {
                set worst $diff
                set worst_row "$corner $kind $port ([dict get {max late min early both both} $models])"
            }
        }
        puts $report [format "%-6s %-12s %-16s %-8s %9.1f %s" $corner $kind $port $related $derated [join $cells " "]]
    }
}
puts $report ""
puts $report [format "largest judged difference at the compared ports %.1f ps, at %s (limit %.1f ps)" \
    $worst $worst_row $model_tolerance]

# Compare every arc of the models
set failed {}
foreach corner {ss ff} {
    puts $report ""
    puts $report "Every arc of the [string toupper $corner] models (flow/models.py compare):"
    set arguments [list $model_tolerance $build/views_figures_$corner.txt]
    foreach models {max min both} {
        lappend arguments $build/views_figures_${corner}_$models.txt
    }
    if {[catch {exec python3 $root/flow/models.py compare {*}$arguments} text]} {
        lappend failed $corner
    }
    puts $report $text
}
close $report
puts [exec cat $views/${design}_models.rpt]
if {abs($worst) > $model_tolerance || [llength $failed]} {
    error [format "the timing models differ from the block by over %.1f ps (compared ports: %.1f ps at %s; every arc: %s)" \
        $model_tolerance $worst $worst_row [expr {[llength $failed] ? "[join $failed { and }] failed" : "passed"}]]
}
