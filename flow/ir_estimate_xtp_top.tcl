source flow/common.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021); these
# are the values that sign-off takes.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Power at virus load, from the plan's figures: the slice row draws 2.5 W/mm2 over its own
# area (channels included), each 256x128 buffer 3.5 mW, and the top's cells the slices' logic
# power per cell. The top's cells are not placed yet, so their power is drawn evenly through the
# tap cells, which stand on every row of the top.
set scale 1.25
set row_density_mw_per_um2 2.5e-3
set slice_macros_mw 26.0
set slice_plan_cells 19000
set buffer_mw 3.5

set slices {}
set buffers {}
set taps {}
set cells 0
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        xtp_slice { lappend slices $inst }
        fakeram_256x128 { lappend buffers $inst }
        TAPCELL* { lappend taps $inst }
        default { incr cells }
    }
}

set row_x1 1e9
set row_x2 -1e9
foreach inst $slices {
    set box [$inst getBBox]
    set row_x1 [expr {min($row_x1, [$box xMin] / double($dbu))}]
    set row_x2 [expr {max($row_x2, [$box xMax] / double($dbu))}]
    set row_height [expr {[$box getDY] / double($dbu)}]
}
set slice_mw [expr {$row_density_mw_per_um2 * ($row_x2 - $row_x1) * $row_height / [llength $slices]}]
set logic_mw [expr {$cells * ($slice_mw - $slice_macros_mw) / $slice_plan_cells}]

foreach inst $slices {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $slice_mw * 1e-3}]
}
foreach inst $buffers {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $buffer_mw * 1e-3}]
}
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $logic_mw / [llength $taps] * 1e-3}]
}
set total_mw [expr {[llength $slices] * $slice_mw + [llength $buffers] * $buffer_mw + $logic_mw}]
puts [format "virus power: slices %.1f mW each, buffers %.1f mW each, top cells %.1f mW, total %.1f mW" \
    $slice_mw $buffer_mw $logic_mw $total_mw]

# each rail fed at its bumps alone
set report [open $build/ir_estimate.txt w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_v : 0.0}]
    analyze_power_grid -net $net -vsrc $build/bumps_$net.vsrc -voltage_file $build/ir_$net.csv
    set worst 0.0
    set file [open $build/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set line [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V, at %.2f times virus power" \
        $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply_v}] $supply_v $scale]
    puts $line
    puts $report $line
}
close $report
