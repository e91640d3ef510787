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

# Return the worst path of a side, one for each endpoint, that ends at no port
proc worst_path {side args} {
    foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
        if {![$end is_output_delay]} {
            return $end
        }
    }
    error "no $side path [join $args]"
}

# Print the figures of the block at its pins, as write_timing_model derives them
# Inputs give the worst setup and hold requirement against the clock pin,
# outputs the clock-to-output time, paths between ports their delay, and
# clocks their shortest and longest latency to a register.
proc print_figures {corner conditions} {
    global compared_inputs compared_outputs compared_throughs compared_clocks
    foreach pair $compared_inputs {
        lassign $pair port clock
        foreach {kind side} {setup max hold min} {
            set end [worst_path $side -from [get_ports $port] -to [get_clocks $clock]]
            set data [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
            set latency [$end target_clk_delay]
            set value [expr {$kind eq "setup" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
            puts [format "figure %s %s %s %s %s %.2f" $corner $conditions $kind $port $clock [sta::time_sta_ui $value]]
        }
    }
    foreach pair $compared_outputs {
        lassign $pair port clock
        foreach side {max min} {
            set end ""
            foreach path [find_timing_paths -rise_from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
                    -group_path_count 100 -endpoint_path_count 100 -sort_by_slack] {
                if {![[get_property $path startpoint] is_top_level_port]} {
                    set end $path
                    break
                }
            }
            if {$end eq ""} {
                error "no $side path from a register to $port"
            }
            puts [format "figure %s %s output_%s %s %s %.2f" $corner $conditions $side $port $clock \
                [sta::time_sta_ui [$end data_arrival_time]]]
        }
    }
    foreach triple $compared_throughs {
        lassign $triple from to
        foreach side {max min} {
            set end [lindex [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay $side] 0]
            if {$end eq ""} {
                error "no $side path from $from to $to"
            }
            set delay [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
            puts [format "figure %s %s through_%s %s %s %.2f" $corner $conditions $side $to $from [sta::time_sta_ui $delay]]
        }
    }
    foreach clock $compared_clocks {
        tee -quiet -variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text -> shortest longest]} {
            error "cannot read the latency of $clock:\n$text"
        }
        puts [format "figure %s %s latency_min %s %s %.2f" $corner $conditions $clock $clock $shortest]
        puts [format "figure %s %s latency_max %s %s %.2f" $corner $conditions $clock $clock $longest]
    }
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
    # reduced with them would still load the outputs.
    if {$mode eq "func"} {
        set kept {}
        set loads {}
        set dropped 0
        foreach line [split $text \n] {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                incr dropped
            } elseif {[regexp {^\s*set_load\s} $line]} {
                lappend loads $line
            } else {
                lappend kept $line
            }
        }
        if {[regexp {set_driving_cell|set_load} [join $kept \n]]} {
            error "a set_driving_cell or set_load of the written constraints spans lines or is nested"
        }
        set model [open $build/views_model.sdc w]
        puts $model "# Generated by flow/views.tcl: the functional constraints without port drivers and loads"
        puts -nonewline $model [join $kept \n]
        close $model
        set model [open $build/views_loads.sdc w]
        puts $model "# Generated by flow/views.tcl: the port loads of the functional constraints"
        puts $model [join $loads \n]
        close $model
        puts "wrote $build/views_model.sdc without $dropped set_driving_cell and [llength $loads] set_load commands"
    }
    exit
}

# Time the timing model of one corner as the chip top reads it
# The block is one cell in a wrapper, with its abstract and its model, and
# clocked from ideal edges at its pins.
if {[info exists ::env(VIEW_SESSION)] && [string match wrapper_* $::env(VIEW_SESSION)]} {
    set corner [string range $::env(VIEW_SESSION) 8 end]
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib
    read_verilog $build/views_wrapper.v
    link_design ${design}_wrapper

    # Clock the pins and constrain the compared ports
    set file [open $build/views_model.sdc r]
    foreach line [split [read $file] \n] {
        if {[regexp {^create_clock\s} $line]} {
            eval $line
        }
    }
    close $file
    set_propagated_clock [all_clocks]
    foreach pair $compared_inputs {
        set_input_delay 0 -clock [lindex $pair 1] -add_delay [get_ports [lindex $pair 0]]
    }
    foreach pair [concat $compared_outputs [lmap triple $compared_throughs {lrange $triple 1 2}]] {
        set_output_delay 0 -clock [lindex $pair 1] -add_delay [get_ports [lindex $pair 0]]
    }
    read_constraints $build/views_loads.sdc

    # Measure the model
    print_figures $corner model
    exit
}

# Write the timing model of one corner
# Each corner gets a session of its own, because with two corners loaded the
# fast model takes clock-to-output times from the slow one. The model is
# timed first, before any port load has reached the reduced parasitics.
if {[info exists ::env(VIEW_SESSION)]} {
    set corner $::env(VIEW_SESSION)
    open_corner $corner
    read_constraints $build/views_model.sdc
    time_as_signoff
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    set file [open $views/${design}_$corner.lib r]
    set text [read $file]
    close $file
    set file [open $views/${design}_$corner.lib w]
    puts $file "/* Generated by flow/views.tcl (make views) from the final database and"
    puts $file "   constraints/${design}_func.sdc without port drivers: the timing model of"
    puts $file "   $design at the [string toupper $corner] corner. Rebuild it rather than edit it. */"
    puts -nonewline $file $text
    close $file
    puts "wrote $views/${design}_$corner.lib"

    # Load the outputs and read the parasitics again
    read_constraints $build/views_loads.sdc
    read_spef $views/${design}_$corner.spef

    # Measure the block with its derates and without
    # write_timing_model sets the derates aside, so the nominal figures are
    # the ones that the model should give.
    print_figures $corner derated
    unset_timing_derate
    print_figures $corner nominal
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

# Write the constraints of both modes, then the timing models
foreach corner {ss ff} {
    file delete -force $views/${design}_$corner.lib
}
run_sessions {func shift}
run_sessions {ss ff}

# Stop on a model without its pins
set ports [llength [$block getBTerms]]
foreach corner {ss ff} {
    set file [open $views/${design}_$corner.lib r]
    set text [read $file]
    close $file
    set pins [regexp -all {\n\s*pin\s*\(} $text]
    set buses [regexp -all {\n\s*bus\s*\(} $text]
    puts "${design}_$corner.lib: $pins pins and $buses buses for $ports ports"
    if {![regexp "cell \\(\"?$design\"?\\)" $text] || !$pins} {
        error "${design}_$corner.lib has no cell $design with pins"
    }
}

# Time the models in the wrapper
run_sessions {wrapper_ss wrapper_ff}

# Collect the figures of the sessions
set figures {}
foreach line $printed {
    if {[regexp {^figure (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> corner conditions kind port clock value]} {
        dict set figures [list $corner $kind $port] related $clock
        dict set figures [list $corner $kind $port] $conditions $value
    }
}

# Compare the models with the block
set report [open $views/${design}_models.rpt w]
puts $report "Timing models against the flat block"
puts $report "Generated by flow/views.tcl from [file normalize $build/final.odb]"
puts $report ""
puts $report "Times are in ps at the block's pins. The model column times each model as"
puts $report "one cell in a wrapper with its abstract, clocked from ideal edges at its"
puts $report "pins. The block is timed flat from the functional constraints without port"
puts $report "drivers, with clocks propagated and parasitics extracted: nominal, as"
puts $report "write_timing_model times it, and with the constraints' derates, as sign-off"
puts $report "times it. Outputs carry the constraints' loads. A model output has one"
puts $report "clock-to-output table, which serves its longest and shortest path."
puts $report ""
foreach line $printed {
    if {[regexp {^slack (\S+) (\S+) (\S+)$} $line -> mode side value]} {
        puts $report [format "%-6s worst %-5s slack at SS with port drivers %8.1f" $mode [dict get {max setup min hold} $side] $value]
    }
}
puts $report ""
puts $report [format "%-6s %-12s %-16s %-8s %9s %9s %7s %9s %7s" \
    corner figure port related model nominal diff derated diff]
foreach corner {ss ff} {
    set rows {}
    foreach pair $compared_inputs {
        lappend rows setup [lindex $pair 0] hold [lindex $pair 0]
    }
    foreach pair $compared_outputs {
        lappend rows output_max [lindex $pair 0] output_min [lindex $pair 0]
    }
    foreach triple $compared_throughs {
        lappend rows through_max [lindex $triple 1] through_min [lindex $triple 1]
    }
    foreach clock $compared_clocks {
        lappend rows latency_min $clock latency_max $clock
    }
    foreach {kind port} $rows {
        set key [list $corner $kind $port]
        foreach conditions {model nominal derated} {
            if {![dict exists $figures $key $conditions]} {
                error "no $conditions $kind figure of $port at $corner"
            }
            set $conditions [dict get $figures $key $conditions]
        }
        puts $report [format "%-6s %-12s %-16s %-8s %9.1f %9.1f %7.1f %9.1f %7.1f" $corner $kind $port \
            [dict get $figures $key related] $model $nominal [expr {$model - $nominal}] $derated [expr {$model - $derated}]]
    }
}
close $report
puts [exec cat $views/${design}_models.rpt]
