# soft exchange: the decoder array's timing is frozen, so it leaves 650 ps each way
set budget [dict get {func 650 shift 4000} $mode]
set inputs [get_ports {sx_llr_valid sx_llr_data* sx_llr_group* sx_llr_slot sx_llr_mode sx_llr_beat*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {sx_llr_ready sx_ext_*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
