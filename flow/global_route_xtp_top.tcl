# The top's global route, ahead of the shared call in flow/global_route.tcl.
#
# Nets that cross the slice row do so in the channels between slices or over a slice on M7. In
# run top-route8 the worst routed setup path (u_soft_port.owner_valid to the skid clock gate in
# the north strip, -137.2 ps before its ECO) crossed the row in the channel between u_slice0 and
# u_slice1 on one net of 187.4 um that the router laid all on M3, the kit's most resistive
# vertical layer (310 ps in that wire), while M5 and M7 in the channel were free. The global
# router assigns layers by capacity, lowest first. The channels hold no cell (the tree's stage
# moves them out) and no slice pin (all are on the slices' north and south edges), so M2 and M3
# there serve only crossings, and their capacity is taken away: the crossings then take M5 and
# M7. On a trial of this tree and placement (a session of its own on the tree's database), 90%
# of M2 and M3 taken left 187 um crossings on M3 and read -143.2 ps of setup on global-route
# parasitics; all of it taken read -59.0 ps.
set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set box [$inst getBBox]
    lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row [lsort -integer -index 0 $row]
set dbu [$block getDbUnitsPerMicron]
set channels 0
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [expr {[lindex $west 2] / double($dbu)}]
    set x1 [expr {[lindex $east 0] / double($dbu)}]
    set y0 [expr {min([lindex $west 1], [lindex $east 1]) / double($dbu)}]
    set y1 [expr {max([lindex $west 3], [lindex $east 3]) / double($dbu)}]
    # a window half-way up keeps M2 and M3 for the pins of the repeaters that the tree's stage
    # puts there on nets across the row (flow/cts_xtp_top.tcl)
    set middle [expr {($y0 + $y1) / 2.0}]
    foreach {from to} [list $y0 [expr {$middle - $crossing_window_um}] [expr {$middle + $crossing_window_um}] $y1] {
        foreach {layer adjustment} $channel_route_adjustments {
            set_global_routing_region_adjustment [list $x0 $from $x1 $to] -layer $layer -adjustment $adjustment
        }
    }
    puts [format "grt: channel %.2f to %.2f um, %.2f to %.2f um but %.2f to %.2f um: %s" $x0 $x1 $y0 $y1 \
        [expr {$middle - $crossing_window_um}] [expr {$middle + $crossing_window_um}] $channel_route_adjustments]
    incr channels
}
if {$channels != [llength $row] - 1 || $channels < 1} {
    error "grt: found $channels channels between [llength $row] slices"
}

# With the channels' M2 and M3 gone, one net that crosses the middle of a slice, from a repair
# buffer in the north strip to one in the south part, was left over 320 gcell edges of no
# capacity after the stock call's 10 congestion iterations; with 50 the same trial ended with no
# overflow. The shared script's call is kept, and its iteration count set here.
#
# The layers are assigned with the router's resistance-aware option (grt_flags). On run
# top-route9's tree database, a session of its own read setup +2.1 ps on global-route
# parasitics with it against -22.6 ps without, with no overflow either way, M6 and M7 taking
# 80,895 and 7,506 gcell edges against 56,792 and 1,853, and 119 s of routing against 69 s.
rename global_route global_route_stock
proc global_route {args} {
    set index [lsearch -exact $args -congestion_iterations]
    if {$index >= 0} {
        lset args [expr {$index + 1}] $::grt_congestion_iterations
    }
    lappend args {*}$::grt_flags
    puts "grt: global_route $args"
    global_route_stock {*}$args
}
