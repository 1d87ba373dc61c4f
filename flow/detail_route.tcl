source flow/common.tcl
set start [clock milliseconds]

load_stage 7_grt.odb
set block [ord::get_db_block]
set_layers

# Fill goes in before the router, which then keeps its wires clear of the decap cells. Each
# flavour's fill sits beside cells of its own implant.
set fill {}
foreach flavor $flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${name}[cell_suffix $flavor]
    }
}
filler_placement $fill
check_placement -verbose
global_connect

# the markers after every iteration, to read a slow route while it runs
detailed_route \
    -output_drc $build/8_route_drc.rpt -drc_report_iter_step 1 -save_guide_updates -verbose 1
stage_time detailed_route $start

check_antennas -report_file $build/8_antenna.rpt
write_db $build/8_route.odb
stage_time route $start
