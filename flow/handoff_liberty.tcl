source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set out $::env(HANDOFF)
set corner $::env(CORNER)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
file mkdir $out

# One corner a session, because with several corners loaded every view takes the slow corner's
# clock-to-output. The hardened blocks are timed by the views that the level was built on.
foreach lib [concat [cell_libs [string toupper $corner] $flavors] [macro_libs $macros]] {
    read_liberty $lib
}
foreach block $blocks {
    read_liberty build/$block/${block}_$corner.lib
}
read_db $build/9_final.odb

# The SDC is read without its set_driving_cell, which write_timing_model would otherwise fold
# into every arc of the view (about 25 ps on ASAP7).
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

read_spef $build/9_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
