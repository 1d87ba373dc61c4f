if {$design ne "xtp_slice"} {
    return
}

# 6,000 SLVT buffers more, which overfill the slice
read_lef [cell_lefs SLVT]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
for {set index 0} {$index < 6000} {incr index} {
    odb::dbInst_create $block $buffer extra_buffer_$index
}

# the die cut to 1:1.5
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.5 * [$die dx])}]]
