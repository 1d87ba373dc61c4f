# syndrome read for the rebuild
set inputs [get_ports {rd_valid rd_group* rd_word*}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {rd_data_valid rd_data*}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
