# Power grid

source [file join [file dirname [info script]] common.tcl]

# Open the scan netlist
open_stage $build/scan.odb $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 supply wires on free tracks
# The chip top owns every third track, so VDD and VSS take the two tracks
# after a reserved one (VSS first), and the pitch is a whole number of track
# triples.
set layer [[$block getTech] findLayer $supply_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set core_x0 [[$block getCoreArea] xMin]
set first 0
while {$first % $reserved_track_step != 1 || [lindex $tracks $first] - [$layer getWidth] / 2 < $core_x0} {
    incr first
}

# The stripe offset is measured to the wire's centre line.
set supply_offset [expr {double([lindex $tracks $first] - $core_x0) / $dbu}]
set supply_width [expr {double([$layer getWidth]) / $dbu}]
set supply_spacing [expr {double($track_pitch - [$layer getWidth]) / $dbu}]
set supply_pitch [expr {double($supply_pitch_tracks * $track_pitch) / $dbu}]
if {$supply_pitch_tracks % $reserved_track_step} {
    error "supply pitch of $supply_pitch_tracks tracks would land on reserved tracks"
}

# Lift the reserved track obstructions while the grid is built
# pdngen keeps more than the minimum spacing to an obstruction, which would
# drop every supply wire beside a reserved track. The wires sit on their own
# tracks at legal spacing, and the obstructions go back after pdngen.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -spacing $supply_spacing \
    -pitch $supply_pitch -offset $supply_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array puts cuts 34 nm apart, which the DRC deck rejects.
add_pdn_connect -grid core -layers [list M6 $supply_layer] -cut_pitch {0.08 0.08}

# SRAM grid
# The macros' rails are on M4, so the M5 straps above them take their supply.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Build the grid
pdngen
foreach box $reserved {
    odb::dbObstruction_create $block $layer {*}$box
}
puts "restored [llength $reserved] $supply_layer track obstructions"
check_supplies

write_db $build/pdn.odb
