if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
set parts [file dirname [info script]]/xtp_slice

source $parts/clocks.sdc

# Scan enable is low in functional mode and high in shift mode, so that each mode times only
# the data or only the scan path into the scan flops.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source $parts/derates.sdc

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every slice port is one register-to-register hop across the top. The top's side of a hop is
# its register's clock-to-output, up to 350 um of buffered wire to the farthest slice and the
# skew between the trees, about 400 ps at SS. The top gets 45% of the period, and the slice
# keeps 55% for its port buffer and register.
set top_share 0.45

source $parts/hard.sdc
source $parts/rebuild.sdc
source $parts/soft.sdc
source $parts/control.sdc
source $parts/scan.sdc
