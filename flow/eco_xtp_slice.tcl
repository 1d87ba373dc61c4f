# The slice's routed ECO: the shared ECO (flow/eco.tcl), with the cells that it adds kept a site
# from their neighbours while they are legalized, and each route call in an OpenROAD session of
# its own (flow/eco_route_xtp_slice.tcl), as in the top's ECO (flow/eco_xtp_top.tcl).
#
# On the slice of run top-route12, built from the same files as release run release1's, the
# ECO's first route call stopped on DRT-1231 (no access point at u_syndrome.data1_q[53]/SE) and
# the shared ECO's retry in the same session routed the whole slice again from its guides: 4,441
# markers after its first iteration and 87 left after its last (82 metal spacing, 3 end-of-line
# keep-out, 2 shorts). On a copy of the same routed slice this script mirrored that flop and
# routed to 0 markers in its second session.

rename detailed_placement eco_legalize
proc detailed_placement {args} {
    set names {}
    foreach inst $::changed {
        if {![dict exists $::before [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    puts "eco: [llength $names] added cells kept one site from their neighbours"
    if {[llength $names]} {
        set_placement_padding -instances $names -left 1 -right 1
    }
    eco_legalize {*}$args
    if {[llength $names]} {
        set_placement_padding -instances $names -left 0 -right 0
    }
}

# A stopped router leaves its session's routes behind, so each call starts from the database as
# it stands before the call, and this session keeps only a completed route. After DRT-1231 the
# shared ECO takes the wires off the nets of the pin's cell inside an incremental global route,
# and the cell is mirrored about its vertical axis there, which gives its pins new access
# points while it keeps its site.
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
    set failed [catch {exec [info nameofexecutable] -exit flow/eco_route_xtp_slice.tcl >& $log} message]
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

rename global_route eco_global_route
proc global_route {args} {
    eco_global_route {*}$args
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

# the stage's own database has every change but the route's, and the routed one replaces it
if {![info exists eco_routed_database]} {
    error "eco: no routed database from the route session"
}
file rename -force $eco_routed_database $build/8_eco.odb
puts "eco: $build/8_eco.odb is the route session's database"
