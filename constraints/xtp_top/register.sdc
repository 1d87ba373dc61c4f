# register port on pclk
set budget [dict get {func 2000 shift 4000} $mode]
set inputs [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max $budget $inputs
set_input_delay {*}$register_outside -min 0 $inputs
set outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$register_outside -max $budget $outputs
set_output_delay {*}$register_outside -min 0 $outputs
