# Small block with a cell of the SRAM flavour

set odb $::env(ODB)
set stray_odb $::env(STRAY_ODB)

# Read the small block
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]

# Add a buffer master of the kit's SRAM threshold flavour
# The flow reads no view of that flavour, so the master is drawn here with
# the outline of BUFx2 and no Liberty view.
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set library [odb::dbLib_create $db stray_cells [$db getTech]]
set master [odb::dbMaster_create $library BUFx2_ASAP7_75t_SRAM]
$master setType CORE
$master setWidth [$buffer getWidth]
$master setHeight [$buffer getHeight]
$master setSite [$buffer getSite]
odb::dbMTerm_create $master A INPUT SIGNAL
odb::dbMTerm_create $master Y OUTPUT SIGNAL
$master setFrozen

# Place one next to the first row's cells
set stray [odb::dbInst_create $block $master stray_buffer]
set core [$block getCoreArea]
$stray setLocation [$core xMin] [expr {[$core yMin] + [$buffer getHeight]}]
$stray setPlacementStatus PLACED

write_db $stray_odb
puts "wrote $stray_odb"
