source flow/platform.tcl
source $::env(SETTINGS)
set views $::env(HANDOFF)
set mode $::env(MODE)

# A fresh sta session that reads the level as its integrator would: the kit's Liberty, the
# hand-off Liberty of each hardened block, the level's netlist, SDC and SPEF.
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs [string toupper $corner] $flavors] [macro_libs $macros]] {
        read_liberty -corner $corner $lib
    }
    foreach block $blocks {
        read_liberty -corner $corner $views/../$block/${block}_$corner.lib
    }
}
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_$mode.sdc
foreach corner $corners {
    read_spef -corner $corner $views/$design.spef
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
    puts "error: $views/${design}_$mode.sdc defines no clock"
    exit 1
}
report_parasitic_annotation -report_unannotated
foreach corner $corners {
    puts [format "%s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, clocks %s" $design $mode $corner \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}] $clocks]
}
puts "handoff timing views of $design in $mode: read"
