source flow/platform.tcl
source flow/settings/xtp_slice.tcl
set slice_macros $macros
source flow/settings/xtp_top.tcl

set signoff_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set top_build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/xtp_top"}]
set slice_build [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "build/xtp_slice"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/measure/flat_timing"}]
set session "$signoff_mode at $corner"
file mkdir $out

# An input that cannot be read ends the session with exit code 2, and a negative slack with 3,
# so that a crash (1) never reads as a timing result.
set inputs [list $top_build/9_final.v $top_build/9_final.spef $slice_build/9_final.v $slice_build/9_final.spef]
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL: $file is missing ($session)"
        exit 2
    }
}

# Every flavor is read, since timing repair at either level may take any of them.
foreach flavor {LVT RVT SLVT} {
    foreach lib [cell_libs [string toupper $corner] $flavor] {
        read_liberty $lib
    }
}
foreach lib [macro_libs [concat $slice_macros $macros]] {
    read_liberty $lib
}

# both netlists, the slice by its gates rather than its Liberty view
read_verilog $top_build/9_final.v
read_verilog $slice_build/9_final.v
link_design $design

set slices [get_cells -filter "ref_name == xtp_slice" *]
if {[llength $slices] != $block_count} {
    puts "FAIL: [llength $slices] slice instances linked, not $block_count ($session)"
    exit 2
}

# The SDC's port budgets pick their reference register with the parasitics in place, and its
# loads are timed right only once the parasitics are read after it, so they are read twice.
proc read_parasitics {} {
    read_spef $::top_build/9_final.spef
    foreach slice $::slices {
        read_spef -path [get_full_name $slice] $::slice_build/9_final.spef
    }
}
read_parasitics

# Every loaded net must have parasitics. A driver without them on a net with loads shows a SPEF
# that does not fit its netlist or its instance path.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $name]
    if {[string match "Found *" $name]} break
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
        set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
        lappend unannotated $name
    }
}
puts "parasitics: [llength $unannotated] loaded nets without them"

# constraints of the top with both trees built
set ::SIGNOFF_MODE $signoff_mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# The slices' macros have a typical view only. Their wider derate stands in the slice's own
# constraints, which the top's do not repeat.
read_sdc constraints/xtp_slice/derates.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift mode, so only the scan flops' own SE pins are held there. The
# clock gates' SE checks are then disabled instead: the mode holds scan_en at 1, so no edge
# reaches them in shift, as sign-off's own case analysis has it.
if {$signoff_mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
    set_disable_timing -from CLK -to SE [get_lib_cells */ICG*]
}

# a case under tests/cases spoils the constraints here, to show that a miss is caught
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

proc ps {seconds} {
    return [format %+.1f [expr {$seconds * 1e12}]]
}

# slack and the worst end points
set failed 0
foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts "flat $check, $session: WNS [ps $worst] ps, TNS [ps $total] ps"
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$worst < 0} {
        puts "FAIL: $check WNS [ps $worst] ps, $session"
        set failed 1
    }
}
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out/paths_${signoff_mode}_$corner.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $out/paths_${signoff_mode}_$corner.txt

if {[llength $unannotated]} {
    puts "FAIL: [llength $unannotated] loaded nets have no parasitics, among them [lrange $unannotated 0 4] ($session)"
    exit 2
}
if {$failed} {
    exit 3
}
puts "PASS: flat timing, $session"
exit 0
