# hard streams
set budget [dict get {func 450 shift 4000} $mode]
set inputs [get_ports {hs0_valid hs0_data* hs0_group* hs0_member* hs0_beat* hs0_fail
    hs1_valid hs1_data* hs1_group* hs1_member* hs1_beat* hs1_fail}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {hs0_ready hs1_ready}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
