# hard commands and write status
set inputs [get_ports {cmd0_* cmd1_*}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {wr_valid* wr_nonzero*}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
