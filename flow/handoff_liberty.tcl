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

# The constraints are read without set_driving_cell, and the view is written before the design
# is timed in the session (flow/timing_view.tcl).
source flow/timing_view.tcl
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_view_sdc $sdc_file

read_spef $build/9_final.spef
write_view ${design}_$corner $design $out/${design}_$corner.lib
