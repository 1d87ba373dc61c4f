# the vias from the straps onto the first VDD bar of one 64x256 macro removed, as a grid that stops short of a bar leaves it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} break
}
set iterm [$inst findITerm VDD]
lassign [lindex [$iterm getGeometries] 0] layer bar
foreach swire [[$iterm getNet] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMin] >= [$bar xMax] || [$box xMax] <= [$bar xMin] ||
            [$box yMin] >= [$bar yMax] || [$box yMax] <= [$bar yMin]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] eq $layer} {
            odb::dbSBox_destroy $box
        }
    }
}
