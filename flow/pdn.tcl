source flow/common.tcl
set start [clock milliseconds]

load_stage 2_floorplan.odb
source $pdn_script

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build/3_pdn.odb
stage_time pdn $start
