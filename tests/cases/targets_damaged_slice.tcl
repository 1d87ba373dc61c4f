if {$design ne "xtp_slice"} {
    return
}

# 6,000 SLVT buffers more, in the final slice and in the placed one, which overfill it
read_lef [cell_lefs SLVT]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
for {set index 0} {$index < 6000} {incr index} {
    odb::dbInst_create $block $buffer extra_buffer_$index
}
# the placed database holds only its own masters: the same area of its largest standard cell
set largest {}
foreach inst [$placed_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![llength $largest] || [$master getWidth] * [$master getHeight] > [lindex $largest 0]} {
        set largest [list [expr {[$master getWidth] * [$master getHeight]}] $master]
    }
}
set count [expr {int(ceil(6000.0 * [$buffer getWidth] * [$buffer getHeight] / [lindex $largest 0]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $placed_block [lindex $largest 1] extra_buffer_$index
}

# the die cut to 1:1.5
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.5 * [$die dx])}]]
