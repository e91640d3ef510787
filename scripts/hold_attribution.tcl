# Hold repair attribution

source [file join [file dirname [file dirname [info script]]] flow common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set base_odb [expr {[info exists ::env(BASE_ODB)] ? $::env(BASE_ODB) : ""}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/hold_attribution.rpt"}]
set start_time [clock seconds]
file mkdir [file dirname $report_file]
file delete $report_file
set report [open $report_file w]

proc line {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

proc fail {text} {
    global report
    line "FAIL hold_attribution $text"
    close $report
    exit 1
}

proc progress {text} {
    global start_time
    puts [format "hold_attribution %4d s  %s" [expr {[clock seconds] - $start_time}] $text]
}

# Every stage repairs hold with repair_timing -hold, which names its buffers
# hold followed by a number. The ECO adds no prefix of its own.
proc is_hold_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Check the inputs
foreach file [concat [list $odb] [expr {$base_odb eq "" ? {} : [list $base_odb]}]] {
    if {![file exists $file]} {
        fail "database $file is missing"
    }
}

# Collect the hold cells of the base
# The base is read into a database of its own, and only its names are kept.
set base_names [dict create]
if {$base_odb ne ""} {
    set base_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $base_db $base_odb} problem]} {
        fail "base database $base_odb can't be read: $problem"
    }
    set base_chip [$base_db getChip]
    if {$base_chip eq "NULL" || [$base_chip getBlock] eq "NULL"} {
        fail "base database $base_odb holds no block"
    }
    foreach inst [[$base_chip getBlock] getInsts] {
        if {[is_hold_cell $inst]} {
            dict set base_names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $base_db
    progress "base [file tail $base_odb] holds [dict size $base_names] hold cells"
}

# Open the database
read_libraries
if {[catch {read_db $odb} problem]} {
    fail "database $odb can't be read: $problem"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "database $odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Collect the hold cells
set holds {}
set found 0
set sequential 0
set kept_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        incr sequential
    }
    if {![is_hold_cell $inst]} continue
    incr found
    dict set kept_names [$inst getName] 1
    if {[dict exists $base_names [$inst getName]]} continue
    lappend holds $inst
}
set gone 0
foreach name [dict keys $base_names] {
    if {![dict exists $kept_names $name]} {
        incr gone
    }
}
progress "[file tail $odb] holds $found hold cells, [llength $holds] to attribute"
if {!$sequential} {
    fail "no cell of $odb is sequential, so no path can be traced"
}
if {!$found} {
    fail "no hold cells (hold followed by a number) in $odb"
}
if {![llength $holds]} {
    fail "no hold cells in $odb that are not in $base_odb"
}

# Return the driver of a net, or nothing
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Return the endpoints that a net reaches through combinational cells
# Endpoints are the input pins of sequential cells and macros and the
# output ports. The results are kept by net, because the cones of the hold
# cells in one chain overlap. A net is marked before its loads are walked,
# so a combinational loop ends the walk instead of recursing.
proc net_ends {net} {
    global ends_of
    set id [$net getId]
    if {[info exists ends_of($id)]} {
        return $ends_of($id)
    }
    set ends_of($id) {}
    set ends {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] in {OUTPUT INOUT}} {
            lappend ends $term
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend ends $term
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend ends {*}[net_ends [$output getNet]]
        }
    }
    set ends_of($id) [lsort -unique $ends]
    return $ends_of($id)
}

# Return the startpoints that drive a net through combinational cells
# Startpoints are the outputs of sequential cells and macros and the input
# ports. Tie cells end a cone with no startpoint.
proc net_starts {net} {
    global starts_of
    set id [$net getId]
    if {[info exists starts_of($id)]} {
        return $starts_of($id)
    }
    set starts_of($id) {}
    set starts {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] in {INPUT INOUT}} {
            lappend starts $term
        }
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend starts $driver
        } else {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                lappend starts {*}[net_starts [$input getNet]]
            }
        }
    }
    set starts_of($id) [lsort -unique $starts]
    return $starts_of($id)
}

# Return the leaf, nearest clock gate and root port that clock a cell
# The gate is the nearest clock gate up the tree, or the root port for a
# cell that no gate feeds. The walk passes cells of one input (the tree's
# buffers and inverters) and goes on through each gate's clock input.
proc clock_of {inst} {
    global clock_cache
    if {[info exists clock_cache($inst)]} {
        return $clock_cache($inst)
    }
    set clock_cache($inst) {}
    set pin ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" && [$term getNet] ne "NULL"} {
            set pin $term
        }
    }
    if {$pin eq ""} {
        return {}
    }
    set leaf [[$pin getNet] getName]
    set gate ""
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                if {$gate eq ""} {
                    set gate "port [$term getName]"
                }
                set clock_cache($inst) [list $leaf $gate [$term getName]]
                return $clock_cache($inst)
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set cell [$driver getInst]
        set inputs {}
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs $term
            }
        }
        if {[[$cell getMaster] isSequential]} {
            if {$gate eq ""} {
                set gate [$cell getName]
            }
            set inputs [lmap term $inputs {expr {[[$term getMTerm] getSigType] eq "CLOCK" ? $term : [continue]}}]
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Describe an endpoint as its kind, leaf, gate and root
# The kinds are port, sram, scan (a scan input, or the data input of the
# lockup latch that stitch.tcl puts between the clocks), data and clock.
proc end_key {term} {
    if {[string match *dbBTerm $term]} {
        return {port}
    }
    set inst [$term getInst]
    set mterm [$term getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} {
        return {clock}
    }
    set clock [clock_of $inst]
    if {![llength $clock]} {
        return {unclocked}
    }
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[$mterm getName] eq "SI" || ([$mterm getName] eq "D" && [$inst getName] eq "scan_lockup")} {
        set kind scan
    } else {
        set kind data
    }
    return [concat [list $kind] $clock]
}

proc start_key {term} {
    if {[string match *dbBTerm $term]} {
        return {port}
    }
    set clock [clock_of [$term getInst]]
    if {![llength $clock]} {
        return {unclocked}
    }
    return [concat [list register] $clock]
}

# Classes in the order of precedence
# A cell on paths of several classes counts once, in the first of them in
# this order, and the shared column of the table counts how often that
# happened. Scan shift comes before functional because a buffer at a flop
# output often feeds the next scan input beside functional inputs, and the
# scan link, with no logic on it, is the likely short path.
set precedence {ports sram clocks scan_leaf scan_gate scan_gates functional}
set labels [dict create \
    scan_leaf "scan shift, same clock leaf" \
    scan_gate "scan shift, same gate or root" \
    scan_gates "scan shift, different gates" \
    sram "SRAM inputs" \
    clocks "between clk and aclk" \
    functional "functional, one clock" \
    ports "ports"]
set rows {scan_leaf scan_gate scan_gates sram clocks functional ports}

proc pair_class {start end} {
    if {[lindex $start 0] eq "port" || [lindex $end 0] eq "port"} {
        return ports
    }
    lassign $start kind start_leaf start_gate start_root
    lassign $end kind end_leaf end_gate end_root
    if {$kind eq "sram"} {
        return sram
    }
    if {$start_root ne $end_root} {
        return clocks
    }
    if {$kind eq "scan"} {
        if {$start_leaf eq $end_leaf} {
            return scan_leaf
        }
        if {$start_gate eq $end_gate} {
            return scan_gate
        }
        return scan_gates
    }
    return functional
}

# Attribute each hold cell
# Every startpoint of a cell's input cone and every endpoint of its output
# cone form a path through the cell, so the classes of the cell are those
# of the pairs. Pairs are formed from the distinct descriptions, not the
# pins, which keeps wide cones cheap.
progress "tracing [llength $holds] hold cells"
set cells [dict create]
set areas [dict create]
set shared [dict create]
set class_ends [dict create]
foreach class $rows {
    dict set cells $class 0
    dict set areas $class 0.0
    dict set shared $class 0
    dict set class_ends $class [dict create]
}
set all_ends [dict create]
set port_cells [dict create]
set unclassified {}
set scan_crossings 0
set traced 0
foreach inst $holds {
    incr traced
    if {$traced % 2000 == 0} {
        progress "traced $traced of [llength $holds]"
    }
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        if {[$term isInputSignal]} {
            lappend inputs [$term getNet]
        } elseif {[$term isOutputSignal]} {
            lappend outputs [$term getNet]
        }
    }
    set starts {}
    foreach net $inputs {
        lappend starts {*}[net_starts $net]
    }
    set ends {}
    foreach net $outputs {
        lappend ends {*}[net_ends $net]
    }
    set ends [lsort -unique $ends]
    if {![llength $ends]} {
        lappend unclassified "$name feeds no endpoint"
        continue
    }
    if {![llength $starts]} {
        lappend unclassified "$name has no startpoint"
        continue
    }
    set start_keys [lsort -unique [lmap term $starts {start_key $term}]]
    set end_keys [lsort -unique [lmap term $ends {end_key $term}]]
    set problem ""
    foreach key [concat $start_keys $end_keys] {
        if {$key eq "clock"} {
            set problem "$name reaches a clock pin"
        } elseif {$key eq "unclocked"} {
            set problem "$name lies on a path of a register with no clock port"
        }
    }
    if {$problem ne ""} {
        lappend unclassified $problem
        continue
    }
    set classes [dict create]
    set crossing 0
    foreach start $start_keys {
        foreach end $end_keys {
            set class [pair_class $start $end]
            dict set classes $class 1
            if {$class eq "clocks" && [lindex $end 0] eq "scan"} {
                set crossing 1
            }
        }
    }
    foreach class $precedence {
        if {[dict exists $classes $class]} break
    }
    if {$class eq "clocks" && $crossing} {
        incr scan_crossings
    }
    set master [$inst getMaster]
    dict incr cells $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict size $classes] > 1} {
        dict incr shared $class
    }
    foreach term $ends {
        dict set class_ends $class $term 1
        dict set all_ends $term 1
    }

    # Name the ports of a port cell by bus
    if {$class eq "ports"} {
        set buses [lsort -unique [lmap term [concat $starts $ends] {
            expr {[string match *dbBTerm $term] ? [regsub {\[[0-9]+\]$} [$term getName] {}] : [continue]}
        }]]
        dict incr port_cells [expr {[llength $buses] == 1 ? $buses : "several ports"}]
    }
}
progress "traced $traced hold cells"

# Write the table
line "Hold repair attribution of $odb"
if {$base_odb ne ""} {
    line "Hold cells not in [file tail $base_odb]: [llength $holds] of $found in the database."
    if {$gone} {
        line "Hold cells of [file tail $base_odb] that are gone: $gone"
    }
} else {
    line "Hold cells in the database: $found"
}
line ""
line [format "%-32s %7s %10s %10s %7s" class cells "area um2" endpoints shared]
set total_cells 0
set total_area 0.0
set total_shared 0
foreach class $rows {
    set count [dict get $cells $class]
    set area [dict get $areas $class]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    incr total_shared [dict get $shared $class]
    line [format "%-32s %7d %10.2f %10d %7d" [dict get $labels $class] $count $area \
        [dict size [dict get $class_ends $class]] [dict get $shared $class]]
}
line [format "%-32s %7d %10.2f %10d %7d" total $total_cells $total_area [dict size $all_ends] $total_shared]
line [format "%-32s %7d" unclassified [llength $unclassified]]
line ""
line "A cell on paths of several classes is counted once, in the first class of the order ports,\
SRAM inputs, between clk and aclk, scan shift (same leaf, same gate or root, different gates),\
functional. The shared column counts the cells of a row that also lie on paths of other classes.\
An endpoint fed by cells of several rows is counted in each, and once in the total."
line "Cells between clk and aclk that feed a scan input or the lockup latch: $scan_crossings"
if {[dict size $port_cells]} {
    line ""
    line [format "%-32s %7s" "port cells by port" cells]
    foreach {bus count} [lsort -stride 2 -index 1 -integer -decreasing $port_cells] {
        line [format "%-32s %7d" $bus $count]
    }
}

# Judge the counts
if {[llength $unclassified]} {
    foreach problem [lrange $unclassified 0 4] {
        line "unclassified $problem"
    }
    fail "[llength $unclassified] hold cells could not be classified, such as [lindex $unclassified 0]"
}
if {$total_cells != [llength $holds]} {
    fail "the classes hold $total_cells cells, but [llength $holds] hold cells were found"
}
line [format "PASS hold_attribution %d hold cells, %.2f um2, all classified (%d s)" \
    $total_cells $total_area [expr {[clock seconds] - $start_time}]]
close $report
