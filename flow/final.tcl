source flow/common.tcl
set start [clock milliseconds]

load_stage 8_eco.odb
set block [ord::get_db_block]

# database, DEF and netlists; the parasitics come from a session of their own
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

stage_time final $start
