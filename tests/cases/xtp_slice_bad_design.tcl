# deliberately damaged slice for flow/check_design.tcl: each line must make the check fail

set_output_delay 0 -clock clk [get_ports no_such_port]
delete_clock [get_clocks clk]

set damaged [ord::get_db_block]
set first [lindex [lsort [lmap inst [$damaged getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set second [lindex [lsort [lmap inst [$damaged getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 1]
set location [[$damaged findInst $first] getLocation]
[$damaged findInst $second] setPlacementStatus PLACED
[$damaged findInst $second] setLocation [expr {[lindex $location 0] + 1}] [lindex $location 1]
[$damaged findInst $second] setPlacementStatus FIRM

foreach inst [$damaged getInsts] {
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
        [$inst findITerm VDD] disconnect
        break
    }
}
