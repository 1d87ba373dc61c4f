# the slice's first chain cut in its middle, where a flop takes a constant instead of its neighbour
foreach chain $chains {
    if {[module_of [dict get $chain prefix]] eq "xtp_slice"} break
}
set names [dict get $chain names]
set_pin_net xtp_slice [lindex $names [expr {[llength $names] / 2}]] SI 1'b0
