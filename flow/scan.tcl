source flow/common.tcl
set start [clock milliseconds]

load_stage 3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $name]
    }
    return [$bterm getNet]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block [$inst getName]_$pin]
    }
    return [$iterm getNet]
}

# scan flops take the place of plain ones, under the same names
set scan_enable [port_net $scan_enable_port]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} continue
    set twin [$db findMaster SDF${edge}x${drive}$suffix]
    if {$twin eq "NULL"} {
        error "[$inst getName]: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    lappend flops $inst
}
global_connect
puts "scan: [llength $flops] flops replaced"

# the clock port behind gates and buffers, and the active edge
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
            return "[$bterm getName] $edge"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [expr {[regexp {^ICG} [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    error "no clock port found for [$inst getName]"
}

# a placement without timing to order the chains by
# At the top, the Nesterov stage diverges (GPL-0304/0305) in the north strip's small regions,
# so the chains there are ordered by the initial, connectivity-only placement.
if {[info exists scan_initial_place_only] && $scan_initial_place_only} {
    global_placement -skip_nesterov_place -density $place_density
} else {
    global_placement -density $place_density
}

set domains {}
foreach inst $flops {
    dict lappend domains [clock_domain $inst] $inst
}

# enough chains in each domain for the length limit, the rest to the domain with the longest chains
set first_bit [expr {[info exists scan_first_bit] ? $scan_first_bit : 0}]
set scan_in_bits {}
foreach bterm [$block getBTerms] {
    if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] && $bit >= $first_bit} {
        lappend scan_in_bits $bit
    }
}
set scan_in_bits [lsort -integer $scan_in_bits]
set free [llength $scan_in_bits]
set shares {}
dict for {domain members} $domains {
    dict set shares $domain [expr {int(ceil(double([llength $members]) / $scan_max_length))}]
}
set used [tcl::mathop::+ {*}[dict values $shares]]
if {$used > $free} {
    error "scan: [llength $flops] flops need $used chains of at most $scan_max_length, and there are $free"
}
for {} {$used < $free} {incr used} {
    set longest ""
    dict for {domain chains} $shares {
        set length [expr {double([llength [dict get $domains $domain]]) / $chains}]
        if {$chains < [llength [dict get $domains $domain]] && ($longest eq "" || $length > $best)} {
            set longest $domain
            set best $length
        }
    }
    if {$longest eq ""} break
    dict incr shares $longest
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc compare_y {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

# each chain takes one strip of the die, up its west half and down its east half
set chain_lists {}
dict for {domain chains} $shares {
    set by_x [lsort -command compare_x [dict get $domains $domain]]
    set count [llength $by_x]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -command compare_y [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -decreasing -command compare_y [lrange $strip $half end]]
        set order [concat $up $down]

        # a synchronizer's first stage must not drive the scan output
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches $scan_sync_first [[lindex $order $last] getName]]} {
            set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
            incr last -1
        }
        lappend chain_lists [list $domain [lindex [[lindex $order 0] getLocation] 0] $order]
    }
}

# stitch, ports in the order of the domains' names and then of their strips
set report [open $build/4_scan_chains.txt w]
set index 0
foreach chain [lsort -index 0 [lsort -integer -index 1 $chain_lists]] {
    lassign $chain domain x order
    set bit [lindex $scan_in_bits $index]
    set previous [port_net $scan_in_port\[$bit\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set out [$block findBTerm $scan_out_port\[$bit\]]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts $report "chain $bit [llength $order] $domain"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report
puts "scan: $index chains, longest [tcl::mathfunc::max {*}[lmap chain $chain_lists {llength [lindex $chain 2]}]]"

write_db $build/4_scan.odb
stage_time scan $start
