# Hold margin of the global route

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set script [file normalize [info script]]
set flow_dir [file join $root flow]
set groute_odb [expr {[info exists ::env(GROUTE_ODB)] ? $::env(GROUTE_ODB) : "$build/groute.odb"}]
set routed_odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$build/eco.r0.odb"}]
set routed_spef [expr {[info exists ::env(ROUTED_SPEF)] ? $::env(ROUTED_SPEF) : "[file rootname $routed_odb].spef"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/hold_margin.rpt"}]
set session [expr {[info exists ::env(HOLD_MARGIN_SESSION)] ? $::env(HOLD_MARGIN_SESSION) : ""}]
set start_time [expr {[info exists ::env(HOLD_MARGIN_START)] ? $::env(HOLD_MARGIN_START) : [clock seconds]}]
set corners {ss ff}
set near_limit 30
set loss_steps {2 4 6 8 10 12}
set percentiles {0.1 1 5 50}
set worst_count 10
set report ""

proc line {text} {
    global report
    puts $text
    if {$report ne ""} {
        puts $report $text
        flush $report
    }
}

proc fail {text} {
    global report
    line "FAIL hold_margin $text"
    if {$report ne ""} {
        close $report
    }
    exit 1
}

proc progress {text} {
    global start_time
    puts [format "hold_margin %4d s  %s" [expr {[clock seconds] - $start_time}] $text]
    flush stdout
}

# Timing sessions
# Each database is timed in a session of its own, started by the first one,
# which reads no database itself: a session can't drop one block and its
# parasitics for another. Both read the kit's own views, not the ECO's
# copies without the clock gate condition, so that the parasitics are the
# only difference between them.
if {$session ne ""} {
    set dump $::env(HOLD_MARGIN_DUMP)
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

    # Open the database
    set odb [expr {$session eq "groute" ? $groute_odb : $routed_odb}]
    if {[catch {read_db $odb} problem]} {
        fail "database $odb can't be read: $problem"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "database $odb holds no block"
    }
    source [file join $flow_dir common.tcl]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    progress "$session: read [file tail $odb], [llength [$block getInsts]] cells"

    if {$session eq "groute"} {
        # Constrain on placement estimates, as the stage does
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_constraints $sdc_func
        free_scan_enable
        set_false_path -setup -from [get_ports $scan_enable_port]

        # Estimate from the stored global route
        # The stage writes its guides into the database, and estimates from
        # them give the stage's closing figures in groute.rpt. A database
        # without guides is routed again, which gives a route of its own.
        if {[grt::have_routes]} {
            set origin "stored guides"
        } else {
            progress "groute: no guides in [file tail $odb], routing it again"
            set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
            if {[catch {global_route -allow_congestion} problem]} {
                fail "global route of $odb failed: $problem"
            }
            set origin "a new global route"
        }
        if {[catch {estimate_parasitics -global_routing} problem]} {
            fail "no global route estimates for $odb: $problem"
        }
        progress "groute: estimated parasitics from $origin"
    } else {
        # Stop on nets that share a name with an instance
        # The reader would put such a net's parasitics on the wrong object.
        # The ECO renames them before it writes and extracts round 0.
        set instances [dict create]
        foreach inst [$block getInsts] {
            dict set instances [$inst getName] 1
        }
        set clashes 0
        foreach net [$block getNets] {
            if {[dict exists $instances [$net getName]]} {
                incr clashes
            }
        }
        if {$clashes} {
            fail "$clashes nets of $odb share a name with an instance, so $routed_spef would be misread"
        }

        # Read the parasitics before the constraints
        # The port budgets ask the timer for clock arrivals while the
        # constraints are read, and the timer keeps the wire models that it
        # built then.
        foreach corner $corners {
            if {[catch {read_spef -corner $corner $routed_spef} problem]} {
                fail "$routed_spef can't be read at $corner: $problem"
            }
            progress "routed: read [file tail $routed_spef] at $corner"
        }
        set ::clock_tree_built 1
        read_constraints $sdc_func
        free_scan_enable
        set_false_path -setup -from [get_ports $scan_enable_port]
    }

    # Write the hold slack of every endpoint
    # An endpoint appears once for each clock that captures at it, and its
    # worst slack is kept when the dumps are compared.
    set channel [open $dump w]
    foreach corner $corners {
        set count 0
        foreach end [sta::find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            puts $channel [list $corner [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
            incr count
        }
        set worst [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
        progress [format "%s: %d endpoints at %s, hold WNS %.1f ps" $session $count $corner $worst]
    }
    close $channel
    exit
}

# Open the report
file mkdir [file dirname $report_file]
file delete -force $report_file
set report [open $report_file w]
set stem [file rootname $report_file]

# Check the inputs
foreach file [list $groute_odb $routed_odb] {
    if {![file exists $file]} {
        fail "database $file is missing"
    }
}
if {![file exists $routed_spef]} {
    fail "parasitics $routed_spef are missing"
}
if {![file size $routed_spef]} {
    fail "parasitics $routed_spef are empty"
}

# Run one timing session and pass on its progress
proc run_session {name} {
    global script stem threads start_time
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set dump $stem.$name.txt
    file delete -force $dump
    set ::env(HOLD_MARGIN_SESSION) $name
    set ::env(HOLD_MARGIN_DUMP) $dump
    set ::env(HOLD_MARGIN_START) $start_time
    set pipe [open |[list $openroad -exit -no_init -threads $threads -log $stem.$name.log $script 2>@1] r]
    unset ::env(HOLD_MARGIN_SESSION) ::env(HOLD_MARGIN_DUMP) ::env(HOLD_MARGIN_START)
    set reason ""
    set last ""
    while {[gets $pipe text] >= 0} {
        if {[string match "hold_margin *" $text]} {
            puts $text
            flush stdout
        } elseif {[string match "FAIL hold_margin *" $text]} {
            set reason [string range $text 17 end]
        } elseif {[regexp {^\[ERROR|^Error} $text]} {
            set last $text
        }
    }
    if {[catch {close $pipe} problem]} {
        if {$reason eq ""} {
            set reason "stopped: [expr {$last eq {} ? $problem : $last}] (see $stem.$name.log)"
        }
        fail "$name session: $reason"
    }
    if {![file exists $dump]} {
        fail "$name session wrote no slacks"
    }
    return $dump
}

# Read a dump into {corner {endpoint slack}}, keeping an endpoint's worst slack
proc read_dump {file name} {
    global corners
    foreach corner $corners {
        set ends($corner) [dict create]
    }
    set channel [open $file r]
    set number 0
    while {[gets $channel text] >= 0} {
        incr number
        if {[catch {llength $text} words] || $words != 3} {
            fail "$name slacks, line $number, is not a corner, endpoint and slack: $text"
        }
        lassign $text corner endpoint slack
        if {$corner ni $corners} {
            fail "$name slacks, line $number, names no known corner: $text"
        }
        if {![string is double -strict $slack] || abs($slack) >= 1e6} {
            fail "$name slack of $endpoint at $corner doesn't parse as a finite time: $slack"
        }
        if {![dict exists $ends($corner) $endpoint] || $slack < [dict get $ends($corner) $endpoint]} {
            dict set ends($corner) $endpoint $slack
        }
    }
    close $channel
    foreach corner $corners {
        if {![dict size $ends($corner)]} {
            fail "$name session found no endpoint at $corner"
        }
    }
    return [array get ends]
}

# Return the value at a percentile of an ascending list, by nearest rank
proc percentile {values percent} {
    set rank [expr {int(ceil($percent / 100.0 * [llength $values])) - 1}]
    return [lindex $values [expr {max(0, min($rank, [llength $values] - 1))}]]
}

# Time both databases
progress "timing [file tail $groute_odb] on global route estimates"
set groute [read_dump [run_session groute] "global route"]
progress "timing [file tail $routed_odb] on [file tail $routed_spef]"
set routed [read_dump [run_session routed] "extracted"]

# Compare endpoint by endpoint
line "Hold slack from the global route to extraction, d = extracted - global route slack"
line "global route  $groute_odb"
line "extracted     $routed_odb"
line "              $routed_spef"
set losses {}
foreach corner $corners {
    set before [dict get $groute $corner]
    set after [dict get $routed $corner]
    set differences {}
    set near {}
    set only_groute 0
    foreach endpoint [dict keys $before] {
        if {![dict exists $after $endpoint]} {
            incr only_groute
            continue
        }
        set slack [dict get $before $endpoint]
        set difference [expr {[dict get $after $endpoint] - $slack}]
        lappend differences $difference
        if {$slack < $near_limit} {
            lappend near [list $endpoint $slack [dict get $after $endpoint] $difference]
        }
    }
    set compared [llength $differences]
    set only_routed [expr {[dict size $after] - $compared}]
    if {!$compared} {
        fail "no endpoint at $corner matches between the two databases"
    }
    if {![llength $near]} {
        fail "no endpoint at $corner has a global route hold slack under $near_limit ps"
    }
    set near [lsort -real -index 3 $near]
    set ordered [lmap item $near {lindex $item 3}]

    line ""
    line "[string toupper $corner]: $compared endpoints compared, $only_groute only at global route, $only_routed only extracted"
    line [format "  hold WNS %.1f ps at global route, %.1f ps extracted" \
        [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::min {*}[dict values $after]]]
    line "  [llength $near] endpoints under $near_limit ps at global route:"
    set figures [list [format "min %.2f" [lindex $ordered 0]]]
    foreach percent $percentiles {
        lappend figures [format "%s%% %.2f" $percent [percentile $ordered $percent]]
    }
    line "  d (ps)      [join $figures {   }]"
    if {[llength $near] < 2000} {
        line "  With fewer than 2000 endpoints, the 0.1% point is the worst one or next to it."
    }
    set counts {}
    foreach step $loss_steps {
        set below 0
        foreach difference $ordered {
            if {$difference >= -$step} break
            incr below
        }
        lappend counts "<-$step: $below"
    }
    line "  endpoints   [join $counts {   }]"
    set worst [lrange $near 0 [expr {$worst_count - 1}]]
    set width [tcl::mathfunc::max 24 {*}[lmap item $worst {string length [lindex $item 0]}]]
    line [format "  %-*s %13s %10s %8s" $width "worst $worst_count by d (ps)" "global route" extracted d]
    foreach item $worst {
        lassign $item endpoint slack extracted difference
        line [format "  %-*s %13.2f %10.2f %8.2f" $width $endpoint $slack $extracted $difference]
    }
    lappend losses [expr {-[percentile $ordered 0.1]}]
}

# Round the margin up to a whole ps
set margin [expr {max(0, int(ceil([tcl::mathfunc::max {*}$losses] - 1e-9)))}]
line ""
line "margin that covers the 99.9th percentile at SS and FF: $margin ps (route_hold_margin is $route_hold_margin ps)"
line [format "PASS hold_margin %d ps (%d s)" $margin [expr {[clock seconds] - $start_time}]]
close $report
