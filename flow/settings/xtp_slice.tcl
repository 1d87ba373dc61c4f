set design xtp_slice
set sdc_file constraints/xtp_slice.sdc
set rtl_files [list {*}[lsort [glob rtl/xtp_slice*.v]] rtl/xtp_sram_128x64.v rtl/xtp_sram_64x256.v \
    rtl/xtp_clock_gate.v rtl/xtp_sync.v]
set macros {fakeregfile_128x64 fakeram7_64x256}
set blocks {}

# synthesis
set flavors {LVT RVT}
set synth_clock_ps 1000

# floorplan
set floorplan_script flow/floorplan_xtp_slice.tcl
set utilization 0.53
set aspect_ratio 2.0
set soft_band_um 10.0
set soft_channel_min_um 22.0
set macro_halo_um 1.0
set state_gap_um 0.288
set syndrome_channel_um 12.0
set channel_density 70
set pin_layers {M4 M5}
set pin_sides {
    north {soft_valid soft_extrinsic soft_slot soft_refuse soft_syn_zero soft_group* soft_beat* soft_llr* soft_ready ext_*}
    south {clk rst_n scan_* cmd0_* cmd1_* wr_* rd_* soft_lanes*}
}
set band_ports {soft_valid soft_extrinsic soft_slot soft_refuse soft_syn_zero soft_group* soft_beat* soft_llr* soft_ready ext_*}

# power grid
set pdn_script flow/pdn_xtp_slice.tcl
set core_strap_pitch_um 5.4
set edge_strap_inset_um 0.2
set edge_strap_reach_um 1.0
set syndrome_strap_pitch_um 0.72
set state_strap_pitch_um 2.7

# scan
set scan_chains 10
set scan_max_length 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_sync_first {*stage1_q*}

# placement
set top_layer M6
set place_density 0.62
set scan_reorder 1
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# clock tree and routing
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_pull_um 5.0
set tree_slew_margin 25
set hold_margin_ps 10
set hold_delay_cells {HB*xp67_ASAP7_75t_*}
set route_adjustments {M2-M4 0.15 M5-M6 0.05}

# routed ECO
set eco_routed_repair 1
set eco_slew_margin 10

# run
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
