# A block's Liberty view for the level above it, from its database, parasitics and constraints
# at one corner (flow/abstract_xtp_slice.tcl, flow/handoff_liberty.tcl).

# The constraints are read without set_driving_cell, which write_timing_model would otherwise
# count into every arc of the view (about 25 ps on ASAP7).
proc read_view_sdc {path} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
    read_sdc $path
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}

# The view is written before anything times the design in the session. Written after
# report_worst_slack, as the views were up to run top-route11, the slice's SS view gave
# ext_data[230] 389.0 ps of clock-to-output at its smallest load index (1.44 fF), and 354.0 ps
# when written first in the same session, with the constraints' derates read either way; the
# session's own max arrival at that port under the constraints' 11 fF port load, underated, was
# 387.3 ps, so the later model seems to start from the arrival at the constraints' load and add
# the table's load on top. The top derated that arc (0.95 for hold): on run top-route11 it read
# 366.0 ps from u_slice2/clk to ext_data[230] where flat timing of the same netlists read
# 330.3 ps, and the top's sign-off passed a hold path into sx_ext_data[742] that flat timing
# missed by 10.8 ps at SS (tests/signoff/flat_timing.sh). The input pins' setup and hold
# constraints came out the same either way (soft_valid: hold -4.8166 ps, setup 170.9372 ps at SS).
# The design's worst slacks are reported after the view is written.
proc write_view {library cell path} {
    write_timing_model -library_name $library -cell_name $cell $path
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
