# Threshold voltage mix

source [file join [file dirname [file dirname [info script]]] flow common.tcl]

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/vt_mix.rpt"}]
set slvt_limit 28.0
set rvt_minimum 30.0
file delete $report_file
if {![file exists $odb]} {
    puts "FAIL database $odb is missing"
    exit 1
}
read_libraries
read_db $odb
set block [ord::get_db_block]

# Count the standard cells by flavour
# Taps, fill and decaps carry no logic, so they are counted apart and left
# out of the shares. Clock tree, hold and tie cells are counted.
set counts [dict create R 0 L 0 SL 0]
set clock_counts [dict create R 0 L 0 SL 0]
set physical [dict create]
set macros 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr physical $name
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            dict incr clock_counts $flavour
            break
        }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# Report the shares
set report [open $report_file w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}
line "Vt mix of $odb"
line [format "%-6s %8s %8s %8s" flavour cells share clock]
foreach flavour {R L SL} {
    set share [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0.0}]
    set shares($flavour) $share
    line [format "%-6s %8d %7.1f%% %8d" ${flavour}VT [dict get $counts $flavour] $share [dict get $clock_counts $flavour]]
}
line [format "%-6s %8d" total $total]
dict for {name count} $physical {
    line [format "physical-only %-28s %6d, not counted" $name $count]
}
line "macros $macros, not counted"

# Judge the limits
set misses {}
if {$total == 0} {
    lappend misses "no standard cells counted"
}
if {[llength $unknown]} {
    lappend misses "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}
if {$total && $shares(SL) > $slvt_limit} {
    lappend misses [format "SLVT %.1f%% of cells, above %.0f%%" $shares(SL) $slvt_limit]
}
if {$total && $shares(R) < $rvt_minimum} {
    lappend misses [format "RVT %.1f%% of cells, below %.0f%%" $shares(R) $rvt_minimum]
}
if {[llength $misses]} {
    foreach miss $misses {
        line "FAIL vt_mix $miss"
    }
    close $report
    exit 1
}
line [format "PASS vt_mix SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%), LVT %.1f%%" \
    $shares(SL) $slvt_limit $shares(R) $rvt_minimum $shares(L)]
close $report
