# Timing ECO on the routed block

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set flow_dir [file dirname [file normalize [info script]]]
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/droute.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/eco.odb"}]
set stem [file rootname $output]

# Targets
# Hold is repaired 3 ps past its target for the rerouted nets and their
# neighbours. The clock pins keep 5 ps under the 60 ps limit at the typical
# corner, where sign-off judges them.
set hold_margin [expr {$hold_target + 3.0}]
set clock_slew_limit 55
set max_rounds 3

# Run the states in sessions of their own
# State k reads round k's database and parasitics, measures them and, while
# misses remain, repairs them into round k+1. A second round in the session
# of the first stopped in repair_design (RSZ-0074, a global route that
# reached one of two pins), since the incremental global route of the first
# round no longer matched the routed nets; a fresh session estimates new
# nets as the first round does. The states report through $stem.status
# their misses in all and by class (timing endpoints, signal pins, clock
# pins), and the state with the fewest in all is handed on.
if {![info exists ::env(ECO_STATE)]} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    file delete -force $stem.rpt $output [file rootname $output].spef
    set misses_of [dict create]
    set last -1
    set last_classes {}
    set best -1
    for {set state 0} {1} {incr state} {
        set ::env(ECO_STATE) $state
        set ::env(ECO_LAST_MISSES) $last
        set ::env(ECO_LAST_CLASSES) $last_classes
        file delete -force $stem.status
        exec $openroad -exit -no_init -threads $threads -log $stem.s$state.log \
            [info script] >@ stdout 2>@ stderr
        if {![file exists $stem.status]} {
            error "ECO state $state wrote no status"
        }
        set channel [open $stem.status r]
        set status [string trim [read $channel]]
        close $channel
        if {![regexp {^misses ([0-9]+) classes ([0-9]+) ([0-9]+) ([0-9]+) (.+)$} $status -> \
                misses timing electrical clock action]} {
            error "ECO state $state wrote an unreadable status: $status"
        }
        if {$timing + $electrical + $clock != $misses} {
            error "ECO state $state wrote classes that do not add up to its misses: $status"
        }
        dict set misses_of $state $misses
        if {$best < 0 || $misses < [dict get $misses_of $best]} {
            set best $state
        }
        if {$action ne "repaired"} break
        set last $misses
        set last_classes [list $timing $electrical $clock]
    }

    # Hand on the state with the fewest misses
    file copy -force $stem.r$best.odb $output
    file copy -force $stem.r$best.spef [file rootname $output].spef
    set report [open $stem.rpt a]
    if {[dict get $misses_of $best]} {
        puts $report "stopped after state $state ($action): round $best handed on with [dict get $misses_of $best] misses left"
    } else {
        puts $report "met in round $best"
    }
    close $report
    puts [exec cat $stem.rpt]
    exit
}
set state $::env(ECO_STATE)
set last_misses $::env(ECO_LAST_MISSES)
set last_classes $::env(ECO_LAST_CLASSES)

# Read the kit at the slow, typical and fast corners
# The SRAMs have a typical view only, so it stands in at every corner.
source $platform/liberty_suppressions.tcl
set corners {ss tt ff}
define_corners {*}$corners
read_lef $tech_lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# Copy the flop views without the clock gates' arc condition
# The kit conditions the clock gate's clock-to-output arc on its enables, so
# the timer passes no edge through a gate whose test enable is held at 1 and
# leaves its registers untimed in shift mode. The run-time copy drops the
# condition, and the arc then always applies.
proc gate_arc_copy {lib} {
    global build
    if {![string match *_SEQ_* [file tail $lib]]} {
        return $lib
    }
    set copy $build/liberty/[file tail $lib]
    file mkdir [file dirname $copy]
    set source [open $lib r]
    set text [read $source]
    close $source
    set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
    if {!$dropped} {
        error "[file tail $lib] has no clock gate arc condition to drop"
    }
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

foreach vt {R L SL} {
    foreach lib [slow_libs $vt] {
        read_liberty -corner ss [gate_arc_copy $lib]
        read_liberty -corner tt [gate_arc_copy [string map {_SS_ _TT_} $lib]]
        read_liberty -corner ff [gate_arc_copy [string map {_SS_ _FF_} $lib]]
    }
}
foreach lib $macro_libs {
    foreach corner $corners {
        read_liberty -corner $corner $lib
    }
}

# Open the routed block
read_db [expr {$state ? "$stem.r$state.odb" : $input}]
source [file join [file dirname [info script]] common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Rename nets that share a name with an instance
# The tree stage names each aclk delay net after the buffer that drives it.
# A parasitics reader then puts the net's parasitics on the wrong object, and
# a netlist reader rejects a wire and a cell of one name.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
        $net rename "[$net getName]_net"
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Extract a saved round and read its parasitics at every corner
# Extraction drops the router's patches from the database that it reads, and
# the detailed router then finds those nets broken. So each round is saved
# and extracted in a session of its own, and this session keeps its wires.
proc extract {odb} {
    global threads flow_dir
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set spef [file rootname $odb].spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    file delete -force $spef
    exec $openroad -exit -no_init -threads $threads -log [file rootname $odb].extract.log \
        $flow_dir/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef] || ![file size $spef]} {
        error "extraction of $odb wrote no parasitics"
    }
}

proc read_parasitics {odb} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner [file rootname $odb].spef
    }
}

# Count the cells other than fill and taps
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {DECAP*} [[$inst getMaster] getName]] &&
            ![string match {FILLER*} [[$inst getMaster] getName]] &&
            ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Return setup or hold WNS, TNS and failing endpoints of one corner in ps
# A hold endpoint counts as failing under the hold target.
proc corner_figures {corner side} {
    global hold_target
    set wns [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    set ends 0
    set limit [expr {$side eq "min" ? $hold_target : 0}]
    foreach path [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
        incr ends
    }
    return [list [format %.1f $wns] [format %.1f $tns] $ends]
}

# Return the clock pins over the slew limit at the typical corner
# The slow corner's slew bounds the typical one, so only pins over the limit
# there are looked at again at the typical corner.
proc clock_slew_misses {} {
    global clock_slew_limit
    set pins {}
    foreach pin [get_pins -quiet {*/CLK */clk}] {
        if {![sta::is_clock $pin] || [get_property $pin slew_max] <= $clock_slew_limit} continue
        tee -quiet -variable text [list report_slews -scenes tt $pin]
        set worst 0.0
        foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
            set worst [expr {max($worst, $value)}]
        }
        if {$worst > $clock_slew_limit} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the signal pins over their slew or capacitance limits at any corner
proc electrical_misses {} {
    set count 0
    foreach check {-max_slew -max_capacitance} {
        tee -quiet -variable text [list report_check_types $check -violators]
        incr count [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $count
}

# Constrain the block as one sign-off mode does
# Reading a mode's constraints redefines both clocks, and with them every
# constraint that refers to them. Shift mode matters for hold because its
# clocks run at one period, which puts the clk to aclk hold checks on the same
# edge.
set mode_constraints [dict create func $sdc_func shift [file join [file dirname $sdc_func] naryn_spo_shift.sdc]]
proc set_mode {mode} {
    global mode_constraints slew_target
    read_constraints [dict get $mode_constraints $mode]
    set_max_transition $slew_target [current_design]
}

# Time both modes at every corner and add a line to the report
# Setup is judged in functional mode, hold in both.
proc measure {round} {
    global corners report figures
    set failing 0
    foreach mode {func shift} {
        set_mode $mode
        set line [format "%-4s %-5s" $round $mode]
        foreach corner $corners {
            lassign [corner_figures $corner max] setup_wns setup_tns setup_ends
            lassign [corner_figures $corner min] hold_wns hold_tns hold_ends
            if {$mode eq "func"} {
                append line [format " | %s %6s %7s %6s %8s %4d" $corner $setup_wns $setup_tns $hold_wns $hold_tns $hold_ends]
            } else {
                append line [format " | %s %6s %7s %6s %8s %4d" $corner - - $hold_wns $hold_tns $hold_ends]
                set setup_ends 0
            }
            dict set figures $round $mode $corner [list $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends]
            incr failing $hold_ends
            if {$corner eq "ss"} {
                incr failing $setup_ends
            }
        }
        if {$mode eq "func"} {
            set electrical [electrical_misses]
            set clock_pins [llength [clock_slew_misses]]
            append line [format " | %4d %4d" $electrical $clock_pins]
        }
        puts $report $line
        flush $report
        puts $line
    }
    set_mode func
    dict set figures $round misses [list $failing $electrical $clock_pins]
    return [expr {$failing + $electrical + $clock_pins}]
}

# Return a net's connections and the places of its cells
proc net_signature {net} {
    set items {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend items "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    foreach term [$net getBTerms] {
        lappend items [$term getName]
    }
    return [lsort $items]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

# Return the drive strength in a cell name (xp5 is 0.5, x1p5 is 1.5)
proc drive_strength {name} {
    if {![regexp {x(p?)([0-9]+)(?:p([0-9]+))?f?_ASAP7} $name -> fraction whole part]} {
        return -1
    }
    if {$fraction eq "p"} {
        return [expr {double("0.$whole")}]
    }
    return [expr {double("$whole.[expr {$part eq {} ? 0 : $part}]")}]
}

# Upsize the drivers of the given load pins
# Each driver takes the next stronger cell of its function and flavour that
# repair may use, so the netlist keeps its structure.
proc upsize_drivers {pins} {
    global dont_use_repair
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            lappend masters [$master getName] $master
        }
    }
    set resized {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {[dict exists $resized [$inst getName]]} continue
            set name [[$inst getMaster] getName]
            if {![regexp {^([A-Za-z0-9]+?)x(?:p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(\w+)$} $name -> family flavour]} continue
            set strength [drive_strength $name]
            set best ""
            set best_strength 0
            dict for {candidate master} $masters {
                if {![string match "${family}x*_ASAP7_75t_$flavour" $candidate]} continue
                if {![regexp "^${family}x(p?\[0-9\]+(p\[0-9\]+)?)f?_ASAP7_75t_${flavour}\$" $candidate]} continue
                # A scan flop may take a stronger scan flop, which repair
                # itself never uses.
                set banned 0
                foreach pattern [expr {$family eq "SDFH" ? {} : $dont_use_repair}] {
                    if {[string match $pattern $candidate]} {
                        set banned 1
                    }
                }
                set candidate_strength [drive_strength $candidate]
                if {$banned || $candidate_strength <= $strength} continue
                if {$best eq "" || $candidate_strength < $best_strength} {
                    set best $master
                    set best_strength $candidate_strength
                }
            }
            if {$best eq ""} {
                puts "no stronger cell for [$inst getName] ($name)"
                continue
            }
            $inst swapMaster $best
            dict set resized [$inst getName] "$name [$best getName]"
        }
    }
    return $resized
}

# Return the load pins over their slew limit at any corner
proc slew_miss_pins {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] && [sta::pin_direction $pin] eq "input"} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# Return the worst slew of a pin over all corners and both edges in ps
proc pin_slew {pin} {
    return [get_property $pin slew_max]
}

# Split nets whose slew is lost in the wire
# Where the wire adds more than a fifth of the worst load pin's slew, a
# stronger driver does little for the far loads. The loads that lie further
# from the driver than half the farthest one go to a new buffer of the
# driver's cell:
# - on a clock net, a copy of the leaf buffer on the same input net, placed
#   at the centre of those loads, so that the moved registers stay on the
#   same level of the tree and keep their insertion delay within the wire
#   delay that they lose;
# - on a signal net, a buffer driven by the net, placed half-way between the
#   driver and those loads, which halves the long branch.
# Drivers other than buffers are left to resizing.

# Return the far loads of a net: {load x y} in database units
proc far_loads {net driver} {
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set farthest 0
    foreach term [[sta::sta_to_db_net $net] getITerms] {
        if {[$term getInst] eq $driver} continue
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list $term $x $y $distance]
        set farthest [expr {max($farthest, $distance)}]
    }
    set far {}
    foreach item $loads {
        if {[lindex $item 3] >= $farthest / 2.0} {
            lappend far [lrange $item 0 2]
        }
    }
    if {[llength $far] == [llength $loads]} {
        return {}
    }
    return $far
}

# Return the wire-bound nets among those of the given pins, each with its
# driver slew, worst load slew, whether it is a clock net, and its far load
# pins by name
proc wire_bound_nets {pins} {
    set nets {}
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $nets $name]} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
        if {![string match BUFx* [[$driver getMaster] getName]]} continue
        set worst 0.0
        set clock 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [pin_slew $load])}]
            if {[sta::is_clock $load]} {
                set clock 1
            }
        }
        set own [pin_slew [lindex $drivers 0]]
        if {$worst - $own <= 0.2 * $worst} continue
        set far {}
        foreach item [far_loads $net $driver] {
            set term [lindex $item 0]
            lappend far "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        if {![llength $far]} continue
        dict set nets $name [list $own $worst $clock $far]
    }
    return $nets
}

# Return the pins that resizing should look at: not those of a wire-bound
# clock net, nor the far loads of a wire-bound signal net
proc resize_pins {pins wire_bound} {
    set kept {}
    foreach pin $pins {
        set name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $wire_bound $name]} {
            lassign [dict get $wire_bound $name] own worst clock far
            if {$clock || [get_full_name $pin] in $far} continue
        }
        lappend kept $pin
    }
    return $kept
}

proc split_far_loads {nets} {
    global report round
    set block [ord::get_db_block]
    set count 0
    dict for {name figures} $nets {
        lassign $figures own worst clock
        set net [get_nets $name]
        set driver [sta::sta_to_db_inst [[get_pins -of_objects $net -filter "direction == output"] instance]]
        set master [$driver getMaster]
        set dbnet [sta::sta_to_db_net $net]
        set box [$driver getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads [llength [$dbnet getITerms]]
        set far [far_loads $net $driver]
        if {![llength $far]} continue
        set sx 0
        set sy 0
        foreach item $far {
            incr sx [lindex $item 1]
            incr sy [lindex $item 2]
        }
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        if {$clock} {
            set input [[$driver findITerm A] getNet]
            set kind copy
        } else {
            set input $dbnet
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
            set kind buffer
        }
        incr count
        set clone [odb::dbInst_create $block $master "eco_split_${round}_$count"]
        set output [odb::dbNet_create $block "eco_split_net_${round}_$count"]
        $output setSigType [$dbnet getSigType]
        [$clone findITerm A] connect $input
        foreach item $far {
            set term [lindex $item 0]
            $term disconnect
            $term connect $output
        }
        [$clone findITerm Y] connect $output
        $clone setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        puts $report [format "  round %d split %s: %d of %d loads to %s %s (%s), driver %.1f ps, worst load %.1f ps" \
            $round $name [llength $far] [expr {$loads - 1}] $kind [$clone getName] [$master getName] $own $worst]
    }
}

# Return the signal nets of a cell and of the cells within 2 um of it
# In the release run of c30b100 the router stopped with DRT-1231 on the D
# pin of a register whose own net had been rerouted already, so clearing
# that net alone cleared nothing. The wires of the cells beside the pin
# are cleared as well, as the sign-off tool's notes on closing advise.
proc pin_neighbour_nets {inst} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set nets [dict create]
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
        foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Route the changed nets again
# Nets whose pins were added, moved or resized lose their wires. The router
# can stop on a pin without an access point (DRT-1231) next to the change,
# and then the nets of that pin's cell and of its neighbours lose their
# wires too and the route is repeated.
proc reroute {before} {
    global build stem
    set block [ord::get_db_block]
    set changed 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "rerouting $changed changed nets"
    global_route -end_incremental -verbose
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        file delete -force $stem.drt.txt $stem.drc.rpt
        # tee runs its command as a list without substitution, so the
        # command is built as one
        if {![catch {tee -file $stem.drt.txt [list detailed_route -output_drc $stem.drc.rpt -verbose 1]} problem]} {
            return $changed
        }
        if {![string match *DRT-1231* $problem] && ![string match *access point* $problem]} {
            error $problem
        }
        # The caught message is the bare code, and the session's log is not
        # yet written, so the pin is read from the router's own copy of
        # what it printed.
        set pins {}
        if {[file exists $stem.drt.txt]} {
            set channel [open $stem.drt.txt r]
            foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]] {
                lappend pins $pin
            }
            close $channel
        }
        if {![llength $pins]} {
            error "$problem, and the router's output names no pin without access"
        }
        set cleared 0
        foreach word [lsort -unique $pins] {
            set at [string last / $word]
            if {$at < 0} continue
            set name [string range $word 0 [expr {$at - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} continue
            foreach net [pin_neighbour_nets $inst] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "detailed route attempt $attempt stopped on a pin without access, $cleared more nets cleared: $problem"
        if {!$cleared} {
            error $problem
        }
    }
    error "detailed route did not finish after three attempts"
}

# Fill the rows again
proc fill_rows {} {
    set masters {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix FILL_ $masters
    global_connect
}

# Report a state's misses, by class, and its action to the first session
proc write_status {misses classes action} {
    global stem
    set channel [open $stem.status w]
    puts $channel "misses $misses classes [join $classes { }] $action"
    close $channel
}

# Return 1 when a class has fewer misses than in the state before
proc classes_fell {classes last_classes} {
    if {[llength $last_classes] != [llength $classes]} {
        return 0
    }
    foreach now $classes before $last_classes {
        if {$now < $before} {
            return 1
        }
    }
    return 0
}

# Open the report
set report [open $stem.rpt a]
if {!$state} {
    puts $report [format "round mode | corner setup WNS, TNS, hold WNS, TNS (ps), hold endpoints under %.0f ps | slew pins over %.0f ps or cap pins, clock pins" $hold_target $slew_target]
}
set figures [dict create]

# Save the routed block and extract it, or read the round's parasitics
# The port budgets ask the timer for clock arrivals while the constraints
# are read, and the timer keeps the wire models that it built then, so the
# extracted parasitics must be in place first.
if {!$state} {
    write_db $stem.r0.odb
    extract $stem.r0.odb
}
read_parasitics $stem.r$state.odb
set_mode func
sta::set_analysis_type_cmd on_chip_variation

# Measure the round
set misses [measure r$state]
set cells [logic_cells]
puts $report [format "  round %d: %d cells without fill and taps" $state $cells]
# A round converges while its misses fall in all, or in one class at least
# (timing endpoints, signal pins, clock pins): a clock leaf split can move
# its registers' hold misses into the next round, which then repairs them.
# The round limit bounds the rounds either way.
set classes [dict get $figures r$state misses]
set action repaired
if {!$misses} {
    set action met
} elseif {$state >= $max_rounds} {
    set action "stopped at the round limit"
} elseif {$last_misses >= 0 && $misses >= $last_misses &&
          ![classes_fell $classes $last_classes]} {
    set action "stopped, no fewer misses than the $last_misses before, in all or in any class ($last_classes before, $classes now)"
}
if {$action ne "repaired"} {
    close $report
    write_status $misses $classes $action
    exit
}

# Repair round
set round [expr {$state + 1}]
remove_fillers
global_route -start_incremental
set before [dict create]
foreach net [signal_nets] {
    dict set before [$net getName] [net_signature $net]
}
set old_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend old_cells $inst
    }
}

# Resize the drivers of the clock and signal pins over their slew limits,
# other than wire-bound clock nets and the far loads of wire-bound signal
# nets, which are split after hold repair
# Repair on extracted parasitics sees these nets with its own wire
# estimates, which fall short of the extracted load, so the drivers are
# resized directly. A resized driver keeps its net's extracted parasitics,
# so the slews are timed again and the drivers resized further, one size a
# step, until no pin misses or no stronger cell is left.
set wire_bound [wire_bound_nets [concat [clock_slew_misses] [slew_miss_pins]]]
set resized [dict create]
for {set step 1} {$step <= 4} {incr step} {
    set pins [resize_pins [concat [clock_slew_misses] [slew_miss_pins]] $wire_bound]
    if {![llength $pins]} break
    set more [upsize_drivers $pins]
    if {![dict size $more]} break
    dict for {name change} $more {
        if {[dict exists $resized $name]} {
            set change [list [lindex [dict get $resized $name] 0] [lindex $change 1]]
        }
        dict set resized $name $change
    }
}
dict for {name change} $resized {
    puts $report "  round $round resized $name: [join $change { to }]"
}

# Repair capacitance, fanout and hold
# Hold buffers are RVT, so that they add delay and little leakage.
set_dont_use $dont_use_repair
repair_design
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $hold_margin -verbose
}
set_mode func
unset_dont_use {*_ASAP7_75t_L}
set_dont_use $dont_use_repair

# Split the wire-bound nets last
# The new nets have no parasitics until the next extraction, and the copy of
# a clock leaf buffer sits on a pin that the extracted input net does not
# know, so hold repair after the split would see their registers clocked too
# early. The moved registers' hold slack is left to the next measurement.
split_far_loads $wire_bound

# Legalize the new and resized cells only
foreach inst $old_cells {
    if {[dict exists $resized [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $old_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $report [format "  round %d: %+d cells, %d drivers resized" \
    $round [expr {[logic_cells] - $cells}] [dict size $resized]]

# Route, fill and extract
set changed [reroute $before]
if {![file exists $stem.drc.rpt]} {
    error "the detailed route wrote no marker report $stem.drc.rpt"
}
set markers [regexp -all -line {^\s*violation type} [exec cat $stem.drc.rpt]]
puts $report "  round $round rerouted $changed nets, $markers router markers"
fill_rows
check_supplies
write_db $stem.r$round.odb
close $report
extract $stem.r$round.odb
write_status $misses $classes $action
