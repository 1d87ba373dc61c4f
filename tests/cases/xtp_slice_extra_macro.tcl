# a fifth 64x256 macro in the south part, as a netlist with one state macro too many would place
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_64x256]
set inst [odb::dbInst_create $block $master extra_state_macro]
$inst setOrient R0
$inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$inst setPlacementStatus FIRM
