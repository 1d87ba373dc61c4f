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

# Slew, capacitance and hold mended on the routed database. The router is kept to the nets
# that the repairs touch: their wires are destroyed inside an incremental global route, and
# every other net keeps its wires. Buffers added without this had the detailed router route
# every net again.
if {[info exists eco_routed_repair] && $eco_routed_repair} {
    proc cell_state {} {
        set state {}
        foreach inst [$::block getInsts] {
            dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        return $state
    }

    set fill_pattern {^(FILLER|DECAP)}
    foreach inst [$block getInsts] {
        if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set before [cell_state]
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
    }

    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    report "after repair_design"
    unset_dont_use [get_lib_cells */$hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
    set_dont_use [get_lib_cells */$hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
    report "after hold repair"

    # only new and resized cells move in legalization
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # nets whose pins changed or whose cells moved lose their wires
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
        if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins} {
            dict set touched [$net getName] $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
                dict set touched [$net getName] $net
                break
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $build/8_eco_congestion.rpt

    set fill {}
    foreach flavor $flavors {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${name}[cell_suffix $flavor]
        }
    }
    filler_placement $fill
    global_connect

    # The router can stop on a pin without an access point (DRT-1231) on a net that the repairs
    # did not touch. The nets of that pin's cell then lose their wires and the route runs again.
    # The error names no pin, so the router's output is copied to a file and the pin read there.
    # Run inside with_output_to_variable, the router wrote no report and left the 56 nets that
    # the repairs touched open.
    for {set attempt 0} {1} {incr attempt} {
        set route_log $build/8_eco_route_$attempt.txt
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route -output_drc $build/8_eco_drc.rpt -save_guide_updates -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        set channel [open $route_log]
        set text [read $channel]
        close $channel
        if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            error "eco: detailed route stopped: $message"
        }
        if {$attempt == 3} {
            error "eco: detailed route stops on DRT-1231 at $pin after three retries"
        }
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin, which is not in the database"
        }
        global_route -start_incremental
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "eco: no access point at $pin, its cell's nets routed again"
    }
    stage_time eco_route $start
}

foreach mode {func shift} {
    read_constraints $mode
    read_parasitics
    report "$mode after the ECO"
}

global_connect
check_placement -verbose
write_db $build/8_eco.odb
stage_time eco $start
