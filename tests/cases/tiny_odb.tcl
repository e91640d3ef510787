# Small placed block for the failure cases

source [file join [file dirname [file dirname [file dirname [info script]]]] flow common.tcl]

set netlist [file join [file dirname [info script]] tiny_slvt.v]
set odb $::env(ODB)

# Read the netlist into a square core
read_libraries
read_verilog $netlist
link_design $design
initialize_floorplan -site $site -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8}
source $platform/openRoad/make_tracks.tcl

# Place the cells on the first row
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [$core xMin]
foreach inst [$block getInsts] {
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}

file mkdir [file dirname $odb]
write_db $odb
puts "wrote $odb"
