source flow/common.tcl
set start [clock milliseconds]

load_stage 8_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_layers
free_scan_enable

# parasitics of the routed wires, extracted in a session of their own
proc read_parasitics {} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::build/8_route.spef
    }
}

proc report {label} {
    puts [format "eco %s: setup %.1f ps, hold %.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

read_parasitics
report routed

# setup: cells on failing paths go to the faster flavour, whose layout has the same footprint,
# so no wire moves
set fast [cell_suffix [lindex $flavors 0]]
set swapped 0
for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} break
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} continue
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} continue
            set master [$db findMaster ${base}$fast]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
    }
}
puts "eco: $swapped cells moved to the faster flavour"
report "after the flavour swap"

# Hold is not mended here yet. Buffers added to the routed slice had the detailed router route
# every net again (291,734 markers at 30%), so the misses that remain are listed open.
foreach mode {func shift} {
    read_constraints $mode
    read_parasitics
    report "$mode after the flavour swap"
}

global_connect
check_placement -verbose
write_db $build/8_eco.odb
stage_time eco $start
