# The slices' scan ports run straight through the top as plain wires, and the timing-driven
# placer's rebuffering stops on them with RSZ-2008 (wire step options empty). They are held as
# they are once buffer_ports has given each its port buffer; shift runs at 100 MHz.
trace add execution global_placement enter {apply {{command operation} {
    set block [ord::get_db_block]
    set held 0
    for {set bit 0} {$bit < $::scan_first_bit} {incr bit} {
        foreach port [list $::scan_in_port\[$bit\] $::scan_out_port\[$bit\]] {
            foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
                [$iterm getInst] setDoNotTouch 1
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne [$iterm getNet] && [$other getSigType] eq "SIGNAL"} {
                        [$other getNet] setDoNotTouch 1
                        incr held
                    }
                }
            }
        }
    }
    puts "place: $held slice scan nets held as wires"
}}}
source flow/place.tcl
set start [clock milliseconds]

# The soft exchange select fans out to 1,024 mux bits across the slice row, and some scan hops
# load port registers' outputs with long wires; repair_design leaves both alone, so setup is
# repaired here before the tree is built.
repair_timing -setup -repair_tns 100 -max_passes 5
detailed_placement
optimize_mirroring
check_placement -verbose
stage_time repair_timing $start

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/5_place.odb
stage_time place $start
