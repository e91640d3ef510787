# Common OpenROAD setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the technology, cells and macros
proc read_libraries {} {
    global tech_lef lef_dir macro_lefs macro_libs platform
    source $platform/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach vt {R L SL} {
        foreach lib [slow_libs $vt] {
            read_liberty $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no match).*$} $messages]
    if {[llength $misses]} {
        error "[llength $misses] names in [file tail $sdc] match nothing:\n[join $misses \n]"
    }
}

# Open the previous stage's database with timing
proc open_stage {odb sdc} {
    global platform
    read_libraries
    read_db $odb
    read_constraints $sdc
    source $platform/setRC.tcl
}

# Free the scan enable for repair
# Each sign-off mode holds scan_en constant, so neither times it. The flow
# leaves it free instead, so that repair buffers its net and fixes hold on
# the shift paths, which the clock trees of functional mode also clock.
proc free_scan_enable {} {
    global scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
}

# Stop on endpoints without a constraint
proc check_constrained {} {
    tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
    if {[regexp -nocase {unconstrained|no clock} $messages]} {
        error "timing is incomplete:\n$messages"
    }
}

# Stop on supply pins that are not on the grid
proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

# Find one macro by its master and the name of its wrapper
proc find_macro {key} {
    global macro_kinds
    set master [dict get $macro_kinds $key]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "*u_$key.u_macro" $name] || [string match "*u_$key/u_macro" $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master for u_$key, found [llength $found]"
    }
    return [lindex $found 0]
}

# Count macros that are off the grid, outside the core or overlapping
proc macro_placement_errors {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set dbu [$block getDbUnitsPerMicron]
    set errors 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr errors
        }
        if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
            puts "macro $name is off the placement grid at ([expr {double($x0) / $dbu}], [expr {double($y0) / $dbu}])"
            incr errors
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    return $errors
}

# Mirror cells for wire length in a session of its own
# optimize_mirroring, run in the session that placed and repaired the cells,
# mirrored different cells in two runs of the tree stage from byte-equal
# databases, while a freshly read database mirrors the same way every time.
# The stage therefore writes its legalized database, a child session mirrors
# it, and the stage turns the same cells by name.
proc mirror_cells {stem} {
    global build threads root
    set block [ord::get_db_block]
    set legal $build/$stem.legal.odb
    set list $build/$stem.mirror.txt
    write_db $legal
    file delete -force $list
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set ::env(MIRROR_ODB) $legal
    set ::env(MIRROR_LIST) $list
    exec $openroad -exit -no_init -threads $threads -log $build/$stem.mirror.log $root/flow/mirror.tcl 2>@1
    unset ::env(MIRROR_ODB) ::env(MIRROR_LIST)

    # Turn the listed cells in place
    # The origin moves with the orientation, and the cell's corner stays.
    set file [open $list r]
    set count 0
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 6} {
            error "not a mirrored cell: $line"
        }
        lassign $line name orient x y corner_x corner_y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "the mirrored cell $name is not in the block"
        }
        set box [$inst getBBox]
        if {[$box xMin] != $corner_x || [$box yMin] != $corner_y} {
            error "$name stands at [$box xMin] [$box yMin], not at $corner_x $corner_y"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        set box [$inst getBBox]
        if {[$box xMin] != $corner_x || [$box yMin] != $corner_y} {
            error "$name moved to [$box xMin] [$box yMin] when turned to $orient"
        }
        incr count
    }
    close $file
    file delete $legal
    puts "mirrored $count cells in a session of its own"
}
