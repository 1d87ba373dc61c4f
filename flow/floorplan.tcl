source flow/common.tcl
set start [clock milliseconds]

read_views
read_verilog $build/1_synth.v
link_design $design

source $floorplan_script
set_layers

if {![all_pins_placed]} {
    error "floorplan leaves pins unplaced"
}
report_design_area
write_db $build/2_floorplan.odb
stage_time floorplan $start
