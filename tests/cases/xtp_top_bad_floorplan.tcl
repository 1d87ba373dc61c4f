# a wider channel after slice 2, a rebuild buffer turned to face east and the other raised, a soft
# launch register moved away from its slice, and a hard stream pin on the north edge
set slice [$block findInst u_slice2]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y

set buffer [$block findInst u_rebuild.u_buffer0.u_macro]
$buffer setPlacementStatus PLACED
$buffer setOrient MY

set buffer [$block findInst u_rebuild.u_buffer1.u_macro]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr {$y + 3 * [$block getDbUnitsPerMicron]}]

foreach inst [$block getInsts] {
    if {[string match {u_soft_launch1.valid_q*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
    }
}

set pin [lindex [[$block findBTerm {hs0_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {hs0_data[0]}]]
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 96}] 100024 [$die yMax]
$pin setPlacementStatus PLACED
