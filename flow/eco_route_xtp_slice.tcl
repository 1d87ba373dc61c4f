# one route call of the slice's ECO (flow/eco_xtp_slice.tcl) on the database written before it
source flow/common.tcl
set start [clock milliseconds]

load_stage 8_eco_preroute.odb
set_layers
detailed_route {*}$::env(ECO_ROUTE_ARGS)
write_db $build/8_eco_routed.odb
stage_time eco_route_session $start
