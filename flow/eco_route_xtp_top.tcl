# The top's routed ECO routes in an OpenROAD session of its own (flow/eco_xtp_top.tcl starts it):
# it reads the legalized, filled ECO database that the ECO stage wrote before its route, routes
# it with the arguments that the stage passed, and writes the routed database back for the stage.
# A route that stops leaves the stage's own database as it was, without the router's changes.
source flow/common.tcl
set start [clock milliseconds]

load_stage 8_eco_preroute.odb
set_layers
detailed_route {*}$::env(ECO_ROUTE_ARGS)
write_db $build/8_eco_routed.odb
stage_time eco_route_session $start
