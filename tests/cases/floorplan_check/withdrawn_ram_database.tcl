# ----------------------------------------------------------------------
# withdrawn_ram_database.tcl    Instance of the withdrawn 256x128 shape
# ----------------------------------------------------------------------
# expect: withdrawn_ram

set db     [ord::get_db]
set block  [ord::get_db_block]
set lib    [odb::dbLib_create $db withdrawn [ord::get_db_tech]]
set master [odb::dbMaster_create $lib fakeram_256x128]
$master setWidth 33440
$master setHeight 168000
$master setType BLOCK
$master setFrozen
odb::dbInst_create $block $master u_withdrawn
