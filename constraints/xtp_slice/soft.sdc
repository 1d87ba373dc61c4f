# soft exchange, from and to the top's north strip
set inputs [get_ports {soft_valid soft_extrinsic soft_slot soft_refuse soft_syn_zero soft_group* soft_beat* soft_llr*}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {soft_ready ext_valid ext_data*}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
