source flow/common.tcl
set start [clock milliseconds]

load_stage 8_eco.odb
set block [ord::get_db_block]

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build/9_final.odb
write_def $build/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/9_final.v
write_verilog -include_pwr_gnd $build/9_final_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
stage_time final $start
