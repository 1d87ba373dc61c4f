# The top's routed ECO: the shared ECO (flow/eco.tcl) with a setup repair after its slew repair.
#
# Run top-route6's ECO left setup at -13.3 ps after its flavour swap, on two launch registers
# (u_soft_launch2.syn_zero_q and u_soft_launch3.syn_zero_q) that the tracker feeds across the die
# through long buffered wires, and -0.9 ps on the scan hop into u_soft_launch0.llr_q[137]. On the
# same database and extracted parasitics, repair_timing -setup resized 64 cells (20 to a larger
# size, 44 to the faster flavour) and read +5.7 ps (runs/top-route7.rst). The setup repair runs
# before the hold repair, which keeps setup, so that the ECO's one detailed route takes the changes
# of both.
#
# In that ECO the detailed route stopped in its third iteration on a pin without access point
# (DRT-1231) at the SE pin of u_soft_port.skid_data_q[123], and routing again from there took
# the whole die's route once more. Its legalized placement, rebuilt on the same database, put the
# new hold buffer hold14722 against that flop's east edge. So the cells that the ECO adds keep
# one site free on each side while they are legalized.
#
# flow/eco.tcl is also the slice's ECO, and a change there rebuilds the signed-off slice and,
# through its views, the whole top. So the setup repair is attached to the slew repair that
# flow/eco.tcl calls, and flow/eco.tcl runs as it is.

set eco_setup_margin_ps 10

rename repair_design eco_slew_repair
proc repair_design {args} {
    eco_slew_repair {*}$args
    report "after the slew repair"
    repair_timing -setup -setup_margin $::eco_setup_margin_ps -sequence unbuffer,sizeup,swap,buffer
    report "after the setup repair"
}

rename detailed_placement eco_legalize
proc detailed_placement {args} {
    set added [lmap inst $::changed {expr {[dict exists $::before [$inst getName]] ? [continue] : $inst}}]
    set names [lmap inst $added {$inst getName}]
    puts "eco: [llength $added] added cells kept one site from their neighbours"
    set_placement_padding -instances $names -left 1 -right 1
    eco_legalize {*}$args
    set_placement_padding -instances $names -left 0 -right 0
}

source flow/eco.tcl
