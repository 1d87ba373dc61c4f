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

# The constraints are read without set_driving_cell, and the view is written before the design
# is timed in the session (flow/timing_view.tcl).
source flow/timing_view.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_view_sdc $sdc_file

read_spef $::env(SLICE_SPEF)
write_view ${design}_$view $design $views/${design}_$view.lib
