set design xtp_top
set sdc_file constraints/xtp_top.sdc

# the slice is a hardened block here, so its own RTL stays out of the top's synthesis
set rtl_files [lsearch -all -inline -not -glob [lsort [glob rtl/*.v]] rtl/xtp_slice*]
set macros {fakeram_256x128}
set blocks {xtp_slice}
set block_count 4

# synthesis
set flavors {LVT RVT}
set synth_clock_ps 1000

# floorplan
set floorplan_script flow/floorplan_xtp_top.tcl
set aspect_ratio 1.3
set slice_channel_um 10.0
set side_margin_um 10.0
set core_margin_um 2.16
set north_strip_density 0.45
set north_strip_min_um 15.0
set north_strip_max_um 40.0
set top_utilization 0.35
set macro_halo_um 2.0
set ram_gap_um 8.0
set ram_row_gap_um 8.0
set pin_layers {M4 M5}

# power grid
set pdn_script flow/pdn_xtp_top.tcl
set bump_pitch_um 50.0
set bump_size_um 16.0
set bump_offset_um 25.0
set supply_v 0.7

# scan
set scan_chains 20
set scan_first_bit 40
set scan_max_length 400
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_sync_first {*stage1_q*}
set scan_initial_place_only 1

# placement
set place_density 0.55
# The requirements end the top's routing at M7 and give M8 and M9 to power. Over a slice only
# M7, which runs north-south, is free, so east-west nets take the north strip, the south part
# or the channels' ends.
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# clock tree and routing
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 16
set clock_balance_ps 10
set gate_tap_um 40.0
set leaf_span_um 100.0
set branch_step_um 60.0
# late port registers move to an earlier clock buffer within this reach (flow/cts_xtp_top.tcl)
set port_late_ps 20.0
set port_tap_um 60.0
# nets across the slice row get a repeater half-way up a channel, in a window of this half-height
# where M2 and M3 stay open (flow/cts_xtp_top.tcl, flow/global_route_xtp_top.tcl)
set crossing_buffer BUFx12f_ASAP7_75t_L
set crossing_clock_buffer BUFx8_ASAP7_75t_L
set crossing_window_um 6.0
# longest wire that the repairs leave without a repeater (flow/cts_xtp_top.tcl and the ECO rounds)
set max_wire_um 180.0
# registers clocked later by useful skew, at most this many ps (flow/cts_xtp_top.tcl)
set useful_skew {u_soft_launch*.syn_zero_q* 250.0}
set hold_margin_ps 10
# the constraints' hold uncertainty, and the margin more at the slices' inputs (flow/cts_xtp_top.tcl)
set hold_uncertainty_ps 8
# A clock uncertainty set on a pin replaces the clock's for both checks, so the pins that take
# more hold margin are given the clock's setup uncertainty again with it: set for hold alone,
# their setup read 30 ps better (sx_llr_data[99] into u_soft_port.port_data_q[99] on the top's
# floorplan database).
set setup_uncertainty_ps 30
set slice_hold_margin_ps 15
set hold_delay_cells {HB*xp67_ASAP7_75t_*}
# M2 and M3 take most of the router's markers on the top (12,022 after the first iteration of a
# trial, 9,600 of them on M2 and M3), while its upper layers stay nearly empty
set route_adjustments {M2 0.45 M3 0.3 M4 0.15 M5-M7 0.05}
# M2 and M3 in the channels between slices serve only nets that cross the row, and are kept
# for none; the global route gets more congestion iterations (flow/global_route_xtp_top.tcl)
set channel_route_adjustments {M2 1.0 M3 1.0}
set grt_congestion_iterations 50
# the top's global routes, the ECO rounds' incremental ones included
set grt_flags {-resistance_aware}

# routed ECO
set eco_routed_repair 1
set eco_slew_margin 10
# the second round (flow/eco2_xtp_top.tcl): on run top-route11, 4 pins that its slew repair
# (margin 10%) left passed sign-off's 320 ps at SS by up to 7.2 ps, and its setup read 9.9 ps
# better than sign-off's
set eco2_slew_margin 20
set eco2_setup_margin_ps 15
set eco2_clock_slew_ps 66

# run
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
