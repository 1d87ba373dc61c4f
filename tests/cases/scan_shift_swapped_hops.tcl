# the second and third flops of the slice's first chain change places, which leaves the chain's length and its output alone
foreach chain $chains {
    if {[module_of [dict get $chain prefix]] eq "xtp_slice"} break
}
lassign [dict get $chain names] first second third fourth
set into_second [pin_net xtp_slice $second SI]
set into_third [pin_net xtp_slice $third SI]
set into_fourth [pin_net xtp_slice $fourth SI]
set_pin_net xtp_slice $second SI $into_fourth
set_pin_net xtp_slice $third SI $into_second
set_pin_net xtp_slice $fourth SI $into_third
