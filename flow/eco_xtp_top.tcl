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

# With only the routed parasitics read, every net that a repair adds or changes had none, and
# the timer took it as a wire of no length (EST-0027): run top-route9's second round read setup
# +3.6 ps after its slew repair, and -189.8 ps once routed, on a BUFx2 that it had put on a
# wire of 105 um. So the placement's estimate is made for every net first and the extracted
# parasitics are read over it: each net keeps its routed parasitics until a repair changes it,
# and the resizer then estimates it again from its placement. On run top-route9's first-round
# database the same slew repair read -77.2 ps this way, and it read the extracted figures
# (-203.7 ps setup, -7.4 ps hold) before it.
set eco_estimated 0
rename read_spef eco_read_spef
proc read_spef {args} {
    if {!$::eco_estimated} {
        estimate_parasitics -placement
        set ::eco_estimated 1
    }
    eco_read_spef {*}$args
}

# hold buffers that the routed timing no longer needs (flow/trim_hold.tcl)
set eco_trim_setup_margin_ps $eco_setup_margin_ps
source flow/trim_hold.tcl

rename repair_design eco_slew_repair
proc repair_design {args} {
    eco_slew_repair {*}$args
    report "after the slew repair"
    # No buffer removal: with the estimate in place it stopped on GRT-0703 (no routed segment
    # at the pin) in run top-route10's first ECO.
    repair_timing -setup -setup_margin $::eco_setup_margin_ps -sequence sizeup,swap,buffer
    report "after the setup repair"
}

# The hold repair reads the parasitics of the route before the ECO, where the nets that it adds
# have no wires: in run top-route8 two HB4xp67 delay cells on hs0_member[2] cost 262 ps and
# 289 ps once routed, and setup fell from -39.1 ps to -186.0 ps. Its buffers keep 20 ps of setup
# slack here, and the second round (flow/eco2_xtp_top.tcl) reads the routed result.
set eco_hold_setup_margin_ps 20
rename repair_timing eco_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -setup_margin $::eco_hold_setup_margin_ps
        # the slices' inputs with the margin of the tree's stage (flow/cts_xtp_top.tcl)
        set pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $::blocks 0]" *] -filter "lib_pin_name == clk"]
        set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $::slice_hold_margin_ps}] $pins
        set_clock_uncertainty -setup $::setup_uncertainty_ps $pins
    }
    eco_repair_timing {*}$args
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

# Runs top-route6 and top-route7 stopped their ECO route on DRT-1231 in its third iteration, at
# the same SE pin, and the shared ECO's retry in the same session then routed every net of the
# die again from its guides (10,174 markers after its first iteration against 2,235 in the
# first call; 226 markers left after 64 iterations in run top-route7): the stopped router had
# left the session's routes behind. So each route call here runs in an OpenROAD session of its
# own (flow/eco_route_xtp_top.tcl) on the database as it stands before the call, and this
# session keeps its routes. When the router names a pin without access point, the shared ECO
# takes the wires off the pin's cell's nets inside an incremental global route; there the cell
# is also mirrored about its vertical axis, which gives its pins new access points while it
# keeps its site, and the next call routes those nets again.
set eco_route_call 0
rename detailed_route eco_route_here
proc detailed_route {args} {
    global build
    write_db $build/8_eco_preroute.odb
    file delete -force $build/8_eco_routed.odb
    set log $build/8_eco_route_session_$::eco_route_call.log
    incr ::eco_route_call
    set ::env(ECO_ROUTE_ARGS) $args
    puts "eco: routing in a session of its own, log $log"
    set failed [catch {exec [info nameofexecutable] -exit flow/eco_route_xtp_top.tcl >& $log} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    # the shared ECO reads the router's lines from this session's output
    puts $text
    if {$failed || ![file exists $build/8_eco_routed.odb]} {
        if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
            set ::eco_failed_pin $pin
        }
        error "eco: the route session stopped: [lindex [split [string trim $message] \n] end]"
    }
    set ::eco_routed_database $build/8_eco_routed.odb
}

# The incremental global route assigns the layers of the nets that the ECO changes as the
# stage's global route did (grt_flags): without the resistance-aware option, run top-route9's
# routed ECO rounds laid repair buffers' nets of 105 to 147 um on M3 (net14956, net14026).
rename global_route eco_global_route
proc global_route {args} {
    # The flavour swap and the fill's removal leave the estimate inconsistent (the slew repair
    # then stopped on EST-0104 in run top-route10's first ECO), so both are made again here,
    # before the incremental route that the repairs work in.
    if {"-start_incremental" in $args && $::eco_estimated == 1} {
        estimate_parasitics -placement
        foreach corner {ss ff} {
            eco_read_spef -corner $corner $::build/8_route.spef
        }
        set ::eco_estimated 2
        # before the incremental route starts: inside it, a buffer's removal made the resizer ask
        # the global router for a route at a pin of the merged net (GRT-0703 in run top-route10's
        # first round). The merged nets lose their wires with the repairs' nets and are routed
        # again in the incremental route.
        port_hold_margin
        trim_hold_buffers
        report "after the hold buffers' removal"
    }
    eco_global_route {*}$args {*}$::grt_flags
    if {"-start_incremental" in $args && [info exists ::eco_failed_pin]} {
        set pin $::eco_failed_pin
        unset ::eco_failed_pin
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} {
            set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
            lassign [$inst getLocation] x y
            $inst setOrient $mirrored
            $inst setLocation $x $y
            puts "eco: [$inst getName] mirrored to $mirrored for DRT-1231 at $pin"
        }
    }
}

source flow/eco.tcl

# The stage's own database has every change but the route's; the routed one replaces it.
if {![info exists eco_routed_database]} {
    error "eco: no routed database from the route session"
}
file rename -force $eco_routed_database $build/8_eco.odb
puts "eco: $build/8_eco.odb is the route session's database"
