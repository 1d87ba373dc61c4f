if {$design ne "xtp_top"} {
    return
}

# slice 3 moved 10 um east, which opens a channel of about 20 um after slice 2
set slice [$block findInst u_slice3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 10 * $dbu}] $y

# the die stretched to 1.6:1
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.6 * [$die dy])}] [$die yMax]]

# every second cell swapped for its SLVT twin
read_lef [cell_lefs SLVT]
foreach corner {ss ff} {
    foreach lib [cell_libs [string toupper $corner] SLVT] {
        read_liberty -corner $corner $lib
    }
}
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [incr index] % 2} continue
    set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
