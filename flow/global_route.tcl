source flow/common.tcl
set start [clock milliseconds]

load_stage 6_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_layers
set_wire_rc -clock -layer $clock_wire_layer
free_scan_enable

# The stock 25% reserve on every layer left the slice's channel mouth overflowing. The lower
# layers keep most of it for pin access, and the upper ones, mostly over the macros, give it up.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# a level may add its own region adjustments or routing rules here
if {[file exists flow/global_route_$design.tcl]} {
    source flow/global_route_$design.tcl
}
# A few hundred overflows stay in the middle of the slice's north band, where its port registers
# meet the channel mouth. The detailed router clears them, so global routing goes on past them.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/7_congestion.rpt -verbose
stage_time global_route $start

# Timing is repaired after the tree on placement parasitics and after routing by the ECO stage.
# On global-route parasitics both repairs stalled at the slice, a net at a time.
estimate_parasitics -global_routing
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_antennas
write_db $build/7_grt.odb
stage_time grt $start
