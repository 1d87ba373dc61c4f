source flow/common.tcl
set out $::env(HANDOFF)
set mode $::env(MODE)
file mkdir $out

# The constraints are read as sign-off reads them, after the tree and with the routed
# parasitics, so that the port delays refer to the mean clock arrival of the built tree. The
# written file holds plain SDC and needs neither the project's scripts nor its variables.
load_stage 9_final.odb
foreach corner {ss ff} {
    read_spef -corner $corner $build/9_final.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set file $out/${design}_$mode.sdc
write_sdc -no_timestamp $file
puts "$design $mode: [llength [all_clocks]] clocks, written to $file"
