# IR feed points

source [file join [file dirname [info script]] .. flow common.tcl]

# Open the power grid
read_libraries
read_db [expr {[info exists ::env(FEED_ODB)] ? $::env(FEED_ODB) : "$build/pdn.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set output [expr {[info exists ::env(FEED_TOML)] ? $::env(FEED_TOML) : "$root/signoff/naryn_spo.feeds.toml"}]

# Chip grid straps
# The chip grid's M8 straps run east to west at a pitch of 21.6 um, VDD from
# 5.4 um and VSS from 16.2 um above the block's south edge.
set strap_pitch 21.6
set strap_first {VDD 5.4 VSS 16.2}

# Find the feed points on each net's M7 wires
set lines {}
set total 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
            lappend wires [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    if {![llength $wires]} {
        error "$net_name has no $supply_layer wires"
    }
    set points {}
    for {set y [dict get $strap_first $net_name]} {$y * $dbu < [$die yMax]} {set y [expr {$y + $strap_pitch}]} {
        set y_dbu [expr {round($y * $dbu)}]
        foreach wire [lsort -integer -index 0 $wires] {
            lassign $wire x y0 y1
            if {$y_dbu >= $y0 && $y_dbu <= $y1} {
                lappend points [format {["%s", %.3f, %.3f]} $supply_layer [expr {double($x) / $dbu}] $y]
            }
        }
    }
    if {![llength $points]} {
        error "no M8 strap crosses a $net_name wire"
    }
    puts "$net_name: [llength $wires] $supply_layer wires, [llength $points] feed points"
    incr total [llength $points]
    lappend lines "sources.$net_name = \[" "    [join $points ",\n    "]," "\]"
}

# Write the sign-off power sources
set file [open $output w]
puts $file "# Naryn-SPO IR feed points"
puts $file "# Written by scripts/feed_points.tcl from the power grid: the crossings of the"
puts $file "# block's $supply_layer supply wires with the chip grid's M8 straps. Do not edit."
puts $file ""
puts $file "\[power\]"
puts $file [join $lines \n]
close $file
puts "wrote $total feed points to [file tail $output]"
