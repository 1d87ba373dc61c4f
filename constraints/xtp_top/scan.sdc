# Scan ports and the scan enable have 40% of the period outside. The scan stage gives the pclk
# domain's chain the last port pair, and the clk domain the others, the slices' chains included.
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [list scan_en]
set core_outputs {}
for {set bit 0} {$bit < $last} {incr bit} {
    lappend core_inputs scan_in\[$bit\]
    lappend core_outputs scan_out\[$bit\]
}
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports $core_inputs]
set_input_delay {*}$outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports $core_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_outputs]
set_input_delay {*}$register_outside -max [expr {0.40 * $register_period}] [get_ports scan_in\[$last\]]
set_input_delay {*}$register_outside -min 0 [get_ports scan_in\[$last\]]
set_output_delay {*}$register_outside -max [expr {0.40 * $register_period}] [get_ports scan_out\[$last\]]
set_output_delay {*}$register_outside -min 0 [get_ports scan_out\[$last\]]
