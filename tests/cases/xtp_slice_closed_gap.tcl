# the upper 64x256 macro of the west column lowered onto the one below it, closing the gap between them
set block [ord::get_db_block]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
        lappend column [list [[$inst getBBox] yMin] $inst]
    }
}
lassign [lmap pair [lsort -integer -index 0 $column] {lindex $pair 1}] lower upper
$upper setPlacementStatus PLACED
$upper setLocation [lindex [$upper getLocation] 0] [expr {[lindex [$upper getLocation] 1] - ([[$upper getBBox] yMin] - [[$lower getBBox] yMax])}]
$upper setPlacementStatus FIRM
