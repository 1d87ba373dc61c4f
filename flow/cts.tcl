source flow/common.tcl
set start [clock milliseconds]

load_stage 5_place.odb
set block [ord::get_db_block]
read_constraints
set_layers

# The platform's clock wire estimate is for M2; the tree is routed on M4 to M6.
proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_wire_layer
}
set_clock_wires
free_scan_enable

# The tree builder puts the clock gates and the SRAMs on one macro tree, about 200 ps ahead of
# the registers. That offset covers the SRAMs' 50 ps hold time at their inputs, and costs the
# register-to-SRAM paths the same in setup, which they have to spare.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
stage_time clock_tree_synthesis $start

detailed_placement
stage_time legalize_tree $start

# constraints again with the tree built, so that port budgets follow the real clock arrival
set ::clock_tree_built 1
read_constraints
set_layers
set_clock_wires
free_scan_enable
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -repair_tns 100 -max_passes 5
stage_time repair_setup $start
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
stage_time repair_hold $start

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/6_cts.odb
stage_time cts $start
