# Cell mirroring in a session of its own

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(MIRROR_ODB)
set block [ord::get_db_block]

# Note each cell's orientation
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

# List the cells that turned, with their origins and corners
set file [open $::env(MIRROR_LIST) w]
set count 0
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        set box [$inst getBBox]
        puts $file [list [$inst getName] [$inst getOrient] {*}[$inst getLocation] [$box xMin] [$box yMin]]
        incr count
    }
}
close $file
puts "listed $count mirrored cells in $::env(MIRROR_LIST)"
