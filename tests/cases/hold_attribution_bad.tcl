# Small block with a hold buffer that feeds nothing

source [file join [file dirname [file dirname [file dirname [info script]]]] flow settings.tcl]

set odb $::env(ODB)
set bad_odb [file join $build hold_attribution_bad.odb]

# Read the small block
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set y [expr {[$core yMin] + [$buffer getHeight]}]

# Put a hold buffer on the scan link between the two flops
# The link stays classifiable (scan shift on one clock leaf), so the case
# fails on the second buffer alone.
set link [$block findNet ready]
set scan_input [[$block findInst valid_reg] findITerm SI]
set hold [odb::dbInst_create $block $buffer hold0]
set net [odb::dbNet_create $block hold_link]
$scan_input disconnect
$scan_input connect $net
[$hold findITerm A] connect $link
[$hold findITerm Y] connect $net
$hold setLocation [$core xMin] $y
$hold setPlacementStatus PLACED

# Add a hold buffer whose output net has no load
set stray [odb::dbInst_create $block $buffer hold1]
[$stray findITerm A] connect $link
[$stray findITerm Y] connect [odb::dbNet_create $block hold_dangling]
$stray setLocation [expr {[$core xMin] + [$buffer getWidth]}] $y
$stray setPlacementStatus PLACED

file mkdir $build
write_db $bad_odb
puts "wrote $bad_odb"
