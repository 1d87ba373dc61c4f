source flow/platform.tcl
source flow/settings/xtp_slice.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

set database $::env(SLICE_DB)
set views $::env(VIEWS)
set view $::env(VIEW)
file mkdir $views

# Each Liberty view is written in a session that holds its own corner alone, because with
# several corners loaded every view takes the slow corner's clock-to-output.
set corner [expr {$view eq "lef" ? "SS" : [string toupper $view]}]
foreach lib [concat [cell_libs $corner $flavors] [macro_libs $macros]] {
    read_liberty $lib
}
read_db $database

# layout and netlist
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    exit
}

# The slice's SDC is read without its set_driving_cell, which write_timing_model would
# otherwise fold into every arc of the view (about 25 ps on ASAP7).
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef $::env(SLICE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
