source flow/common.tcl
set start [clock milliseconds]

# Setup repair of the placed top, in a session of its own. The soft exchange controls fan out to
# all four slices across the row, and some scan hops load port registers' outputs with long
# wires; repair_design leaves both as they are. Run at the end of place.tcl's session instead,
# repair_timing worked from 6,064 failing endpoints where a fresh session finds 8, and stopped short.
load_stage 5_place.odb
read_constraints
set_layers
source flow/launch_$design.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/5_place.odb
stage_time repair $start
