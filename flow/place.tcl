source flow/common.tcl
set start [clock milliseconds]

load_stage 4_scan.odb
set block [ord::get_db_block]
read_constraints
set_layers

free_scan_enable

# one tie cell for each constant pin
set suffix [cell_suffix [lindex $flavors 0]]
foreach {cell pin} [list TIELOx1$suffix L TIEHIx1$suffix H] {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$pin
}

# synthesis buffers go, and every port gets its own
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density
stage_time global_placement $start

# Regions and density-limited blockages guide the global placement only: the legalizer takes a
# region as a fence against every other cell and a partial blockage as a full one.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
stage_time repair_design $start

detailed_placement
optimize_mirroring
check_placement -verbose
stage_time detailed_placement $start

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/5_place.odb
stage_time place $start
