source flow/common.tcl
set start [clock milliseconds]

load_stage 4_scan.odb
set block [ord::get_db_block]
read_constraints
set_layers

free_scan_enable

# one tie cell for each constant pin
set suffix [cell_suffix [lindex $flavors 0]]
foreach {cell pin} [list TIELOx1$suffix L TIEHIx1$suffix H] {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$pin
}

# synthesis buffers go, and every port gets its own
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density
stage_time global_placement $start

# Chains are stitched again on the placement, each visiting one clock gate's flops at a time, so
# that a scan hop stays between registers of one leaf group and needs little hold repair.
if {[info exists scan_reorder] && $scan_reorder} {
    proc scan_driver {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        return [list inst [$driver getInst]]
    }

    proc clock_gate_of {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set gate [$driver getInst]
            if {[regexp {^ICG} [[$gate getMaster] getName]]} {
                return [$gate getName]
            }
            set net [[$gate findITerm A] getNet]
        }
        return ""
    }

    proc matches {patterns name} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
        return 0
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # nearest neighbour from a starting point through a set of flops
    proc nearest_path {from flops} {
        set order {}
        set left [lmap inst $flops {list $inst [center $inst]}]
        while {[llength $left]} {
            set best 0
            set best_distance [distance $from [lindex $left 0 1]]
            for {set k 1} {$k < [llength $left]} {incr k} {
                set here [distance $from [lindex $left $k 1]]
                if {$here < $best_distance} {
                    set best $k
                    set best_distance $here
                }
            }
            lappend order [lindex $left $best 0]
            set from [lindex $left $best 1]
            set left [lreplace $left $best $best]
        }
        return $order
    }

    # collect every chain from its scan output back to its head net before any pin moves
    set chains {}
    set bypassed {}
    foreach bterm [$block getBTerms] {
        if {![regexp "^$scan_out_port\\\[(\\d+)\\\]\$" [$bterm getName]]} continue
        set tail_net [$bterm getNet]
        set tail $bterm
        set found [scan_driver $tail_net]
        while {[lindex $found 0] eq "inst" && [regexp {^BUF} [[[lindex $found 1] getMaster] getName]]} {
            set tail [[lindex $found 1] findITerm A]
            set found [scan_driver [$tail getNet]]
        }
        # a buffer within a hop is passed, and left out when the chain is stitched again
        set flops {}
        while {[lindex $found 0] eq "inst"} {
            set inst [lindex $found 1]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                set flops [linsert $flops 0 $inst]
                set found [scan_driver [[$inst findITerm SI] getNet]]
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend bypassed $inst
                set found [scan_driver [[$inst findITerm A] getNet]]
            } else {
                break
            }
        }
        if {![llength $flops]} {
            error "scan: no chain reaches [$bterm getName]"
        }
        set head_net [[[lindex $flops 0] findITerm SI] getNet]
        lappend chains [list [$bterm getName] $head_net $tail $flops]
    }

    # the chain list keeps each chain's domain and takes the new order
    set domains {}
    set file [open $build/4_scan_chains.txt]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+\d+\s+(.*)$} $line -> bit domain]} {
            dict set domains $bit $domain
        }
    }
    close $file
    set report [open $build/4_scan_chains.txt w]
    set hops_before 0
    set hops_after 0
    foreach chain [lsort -dictionary -index 0 $chains] {
        lassign $chain name head_net tail flops
        set groups {}
        foreach inst $flops {
            dict lappend groups [clock_gate_of $inst] $inst
        }
        set from [center [lindex $flops 0]]
        foreach inst $flops {
            set hops_before [expr {$hops_before + [distance $from [center $inst]]}]
            set from [center $inst]
        }

        # groups in the order of their nearest flop, starting at the old head
        set from [center [lindex $flops 0]]
        set order {}
        while {[dict size $groups]} {
            set best ""
            dict for {gate members} $groups {
                foreach inst $members {
                    set here [distance $from [center $inst]]
                    if {$best eq "" || $here < $best_distance} {
                        set best $gate
                        set best_distance $here
                    }
                }
            }
            set path [nearest_path $from [dict get $groups $best]]
            lappend order {*}$path
            set from [center [lindex $path end]]
            dict unset groups $best
        }

        # a synchronizer's first stage must not drive the scan output
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches $scan_sync_first [[lindex $order $last] getName]]} {
            set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
            incr last -1
        }

        set previous $head_net
        set from [center [lindex $order 0]]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            set hops_after [expr {$hops_after + [distance $from [center $inst]]}]
            set from [center $inst]
        }
        $tail disconnect
        $tail connect $previous
        regexp {\[(\d+)\]$} $name -> bit
        puts $report "chain $bit [llength $order] [dict get $domains $bit]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
    }
    close $report

    # Buffers of the old hops that now drive nothing go through remove_buffers, which keeps the
    # timing graph whole. Destroyed in odb, they crashed the next repair_design. An empty list
    # would strip every buffer.
    set idle {}
    foreach inst [lsort -unique $bypassed] {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            lappend idle [$inst getName]
        }
    }
    if {[llength $idle]} {
        remove_buffers {*}$idle
    }
    puts "scan: [llength $idle] buffers of the old hops removed"
    puts [format "scan: %d chains stitched again, hops %.0f um long in all, were %.0f um" [llength $chains] \
        [expr {$hops_after / 1000.0}] [expr {$hops_before / 1000.0}]]
    stage_time scan_reorder $start
}

# Regions and density-limited blockages guide the global placement only: the legalizer takes a
# region as a fence against every other cell and a partial blockage as a full one.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
stage_time repair_design $start

detailed_placement
optimize_mirroring
check_placement -verbose
stage_time detailed_placement $start

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/5_place.odb
stage_time place $start
