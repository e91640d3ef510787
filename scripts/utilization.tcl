# Outline and utilization

source [file join [file dirname [file dirname [info script]]] flow common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$build/scan.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/utilization.rpt"}]
set aspect_tolerance 0.01
set start_tolerance 1.0
file delete $report_file
foreach file [list $odb $start_odb] {
    if {![file exists $file]} {
        puts "FAIL database $file is missing"
        exit 1
    }
}
read_libraries

# Return cell area, macro area, fill area and core area of a block in um2
# Fill and decaps are left out of the cell area, taps are kept.
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set fill 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set fill [expr {$fill + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros $fill [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
}

set report [open $report_file w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
set misses {}

# Measure the starting point after the scan swap
# It is read into a database of its own beside the final one.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
lassign [areas [[$start_db getChip] getBlock]] start_cells start_macros start_fill start_core
set start [expr {100.0 * ($start_cells + $start_macros) / $start_core}]

# Measure the final database
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [areas $block] cells macros fill core_area
set final [expr {100.0 * ($cells + $macros) / $core_area}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]

# Check that the outline is a plain rectangle
set die_shape [$block getDieAreaPolygon]
if {![$die_shape isRect]} {
    lappend misses "die outline has [llength [$die_shape getPoints]] corners, not a rectangle"
}

line "Outline and utilization of $odb"
line [format "die          %8.3f x %8.3f um, %.4f wide to 1 tall" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_ratio]
line [format "core         %8.3f x %8.3f um, %.4f wide to 1 tall, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_ratio $core_area]
line [format "start        %5.1f%% of the core in %s (cells %.0f um2, macros %.0f um2)" $start [file tail $start_odb] $start_cells $start_macros]
line [format "final        %5.1f%% of the core (cells %.0f um2 with taps, macros %.0f um2, fill and decaps %.0f um2 left out)" $final $cells $macros $fill]

# Judge the outline and the starting utilization
if {abs($core_ratio - $aspect_ratio) > $aspect_tolerance * $aspect_ratio} {
    lappend misses [format "core %.4f wide to 1 tall, not %.1f within %.0f%%" $core_ratio $aspect_ratio [expr {100 * $aspect_tolerance}]]
}
if {abs($start - 100.0 * $utilization) > $start_tolerance} {
    lappend misses [format "starting utilization %.1f%%, not %.0f%% within %.1f points" $start [expr {100.0 * $utilization}] $start_tolerance]
}
if {$cells <= 0.0 || $core_area <= 0.0} {
    lappend misses "no cells or no core area in $odb"
}
if {[llength $misses]} {
    foreach miss $misses {
        line "FAIL utilization $miss"
    }
    close $report
    exit 1
}
line [format "PASS utilization core %.3f to 1, starting %.1f%%, final %.1f%%" $core_ratio $start $final]
close $report
