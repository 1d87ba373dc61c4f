# rebuilt sectors
set budget [dict get {func 400 shift 4000} $mode]
set_input_delay {*}$outside -max $budget [get_ports rb_ready]
set_input_delay {*}$outside -min 0 [get_ports rb_ready]
set outputs [get_ports {rb_valid rb_data* rb_group* rb_last rb_crc_ok}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
