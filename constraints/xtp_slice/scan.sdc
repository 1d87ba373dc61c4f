# Scan ports run straight through the top to its own scan pins, which have 40% of the period
# outside. The top's wiring takes another tenth, which leaves the slice half the period.
set scan_share 0.50
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
