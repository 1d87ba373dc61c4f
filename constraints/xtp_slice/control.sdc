# reset from the top's reset register, and the constant lane count for the ID register
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports soft_lanes*]
set_output_delay {*}$outside -min 0 [get_ports soft_lanes*]
