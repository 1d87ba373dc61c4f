source flow/common.tcl
set start [clock milliseconds]

load_stage 5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_constraints
set_layers

proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Hold into the slices is repaired with slice_hold_margin_ps more than the rest: flat timing of
# runs top-route9 and slice-route5 read -6.0 ps at FF from u_soft_launch1.beat_q[0] into
# u_slice1/soft_beat_q[0], where the top's own timing on the slice's view read +6.3 ps. The
# margin is an uncertainty on the slices' clock pins, which the hold checks at their inputs use.
proc slice_hold_margin {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $::blocks 0]" *] -filter "lib_pin_name == clk"]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $::slice_hold_margin_ps}] $pins
    set_clock_uncertainty -setup $::setup_uncertainty_ps $pins
    puts "hold: [llength $pins] slice clock pins with $::slice_hold_margin_ps ps of hold margin more"
}
set_clock_wires
free_scan_enable

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc place_buffer {name master x y input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# a buffer ahead of a branch's first buffer, to delay the whole branch
proc delay_branch {inst index} {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::clock_delay_buffer -net [[[$inst findITerm A] getNet] getName] \
        -load_pins [get_pins $name/A] -location [list [um $x] [um $y]] \
        -buffer_name ${name}_delay$index -net_name ${name}_delay$index
}

# mean latency at the slow corner over some clock pins, in ps
proc mean_latency {pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        if {![dict exists $arrival clk ss]} continue
        set sum [expr {$sum + 1e12 * [dict get $arrival clk ss]}]
        incr count
    }
    if {!$count} {
        error "no clock arrival at $pins"
    }
    return [expr {$sum / $count}]
}

proc iterm_name {term} {
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}


# The top routes to M7, and over a slice only M7, which runs north-south, is free. A cell in a
# channel between slices, or a clock cell beside the outer slices, reaches a cell in another
# channel only by a detour round the slice row, and the builder puts the middle levels of the
# port's tree there, half-way between the north strip and the south part (run top-route7's
# tree on M2 to M7: 160 overflowed edges on each of clknet_1_0_0_clk and delaybuf_4_clk's net,
# setup -193.4 ps). Such cells go to the nearer edge of the row, and legalization then places
# them in the strip or the south part beside it; from there their wires to the other side of the
# row run north-south.
proc row_span {} {
    set x0 {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::blocks} continue
        set box [$inst getBBox]
        if {$x0 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}
proc clear_channels {label} {
    lassign [row_span] x0 y0 x1 y1
    set halo [dbu $::macro_halo_um]
    set moved 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        set height [$master getHeight]
        if {$y + $height <= $y0 - $halo || $y >= $y1 + $halo} continue
        if {$x < $x0 || $x >= $x1} {
            # beside the outer slices only the clock's cells leave
            set clock 0
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {!$clock} continue
        }
        if {$y - $y0 < $y1 - $y} {
            set y [expr {$y0 - $halo - $height}]
        } else {
            set y [expr {$y1 + $halo}]
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "clock: $label, $moved cells moved out of the slice row's channels"
}

# Nets that cross the slice row. Over a slice no cell stands, and a net from the south part to the
# north strip ran in one wire of 190 um or more: in run top-route10, the repair buffers at the row's
# two edges left 32 such nets at sign-off, four of them over the slew limit (wire9174/A 480.9 ps
# at SS) and one on the worst setup path (u_soft_port.owner_group[1] to the skid clock gate's
# enable, 131 ps in that wire and 70 ps in the buffer at its end; -70.7 ps). The builder also hung
# the clock gates of u_soft_launch0 and u_soft_launch1 in the north strip on a leaf in the south
# part (364 ps of slew at their clock pins). Each such net gets a repeater in the channel nearest
# its path, half-way up the row, where the global route leaves M2 and M3 to the repeaters' pins
# (flow/global_route_xtp_top.tcl), and the repeater stands fixed so that the channels' clearing
# leaves it. The channel's rows lie between the slices' halos and beside the outer slices.
proc channel_rows {} {
    lassign [row_span] x0 y0 x1 y1
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        dict lappend rows [list [$box xMin] [$box xMax]] $row
    }
    return $rows
}
proc channel_repeaters {label types} {
    lassign [row_span] x0 y0 x1 y1
    set halo [dbu $::macro_halo_um]
    set middle [expr {($y0 + $y1) / 2}]
    set window [dbu $::crossing_window_um]
    set channels [channel_rows]
    if {[dict size $channels] < 2} {
        error "crossings: [dict size $channels] channels found in the slice row"
    }
    # fixed cells in the windows, which the repeaters must not overlap
    set taken {}
    foreach inst [$::block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] < $middle - $window || [$box yMin] > $middle + $window} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set crossings {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni $types || [regexp {^clk(_slices.*)?$} [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        # Cells stand in the halo's rows too, so the row's own edges divide the sides: a cell
        # between them stands in a channel or beside the outer slices.
        lassign [[$driver getInst] getLocation] dx dy
        if {$dy >= $y0 && $dy < $y1} continue
        set north [expr {$dy >= $y1}]
        set far {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal] || [[[$term getInst] getMaster] isBlock]} continue
            lassign [[$term getInst] getLocation] lx ly
            if {$north ? $ly < $y0 : $ly >= $y1} {
                lappend far [list $term $lx]
            }
        }
        if {[llength $far]} {
            lappend crossings [list $net $driver $dx $far]
        }
    }
    set placed 0
    foreach crossing $crossings {
        lassign $crossing net driver dx far
        set fx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set best {}
        dict for {span rows} $channels {
            set cx [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
            set cost [expr {abs($dx - $cx) + abs($fx - $cx)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $span $rows]
            }
        }
        lassign $best cost span rows
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set master [$::db findMaster [expr {$clock ? $::crossing_clock_buffer : $::crossing_buffer}]]
        set width [$master getWidth]
        # the free site nearest the channel's centre, from the row nearest the row's middle out
        set rows [lsort -command [list apply {{middle a b} {
            set da [expr {abs([[$a getBBox] yMin] - $middle)}]
            set db [expr {abs([[$b getBBox] yMin] - $middle)}]
            expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
        }} $middle] $rows]
        set spot {}
        foreach row $rows {
            set box [$row getBBox]
            if {abs([$box yMin] - $middle) > $window - ([$box yMax] - [$box yMin])} break
            set site [$row getSpacing]
            set sites [expr {([$box xMax] - [$box xMin] - $width) / $site}]
            set centre [expr {$sites / 2}]
            for {set step 0} {$step <= $sites} {incr step} {
                set index [expr {$centre + ($step % 2 ? -1 : 1) * (($step + 1) / 2)}]
                if {$index < 0 || $index > $sites} continue
                set x [expr {[$box xMin] + $index * $site}]
                set free 1
                foreach other $taken {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$x < $ox1 && $x + $width > $ox0 && [$box yMin] < $oy1 && [$box yMax] > $oy0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set spot [list $x [$box yMin] [$row getOrient] [$box yMax]]
                    break
                }
            }
            if {[llength $spot]} break
        }
        if {![llength $spot]} {
            error "crossings: no free site in the channel at [um [lindex $span 0]] um for [$net getName]"
        }
        lassign $spot x y orient top
        for {set index $::crossing_count} {[$::block findInst cross_$index] ne "NULL"} {incr index} {}
        set ::crossing_count [expr {$index + 1}]
        set name cross_$index
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend taken [list $x $y [expr {$x + $width}] $top]
        set output [odb::dbNet_create $::block ${name}_net]
        $output setSigType [$net getSigType]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        foreach load $far {
            set term [lindex $load 0]
            $term disconnect
            $term connect $output
        }
        puts [format "crossings: %s (%d loads across) through %s in the channel at %.1f um" [$net getName] \
            [llength $far] $name [um [expr {([lindex $span 0] + [lindex $span 1]) / 2}]]]
        incr placed
    }
    puts "crossings: $label, $placed nets across the row repeated in its channels"
}
set crossing_count 0

set clk [$block findNet clk]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set clock_sram_buffer BUFx8_ASAP7_75t_L

# The slices' clock pins and the rebuild SRAMs are held off the tree builder, which otherwise
# balances the registers to the slices' max_clock_tree_path and pads the register tree with
# delay buffers to 860 to 1,100 ps. The slices get a branch of their own, tuned below.
set slices {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    [$inst findITerm clk] disconnect
    if {[$master getName] in $blocks} {
        lappend slices $inst
    } else {
        lappend srams $inst
    }
}

# The north strip's own registers (port, skid control and output tags) are a hundred sinks
# 180 um from the rest of the ungated tree, which reached them over long repeated wires 170 ps
# late. They get a branch from the port, delayed to the registers' mean below.
set row_top 0
foreach inst $slices {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set north_pins {}
set north_x {}
set north_y {}
foreach term [$clk getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} continue
    lassign [$inst getLocation] x y
    if {$y <= $row_top} continue
    lappend north_pins $term
    lappend north_x $x
    lappend north_y $y
}
set north_net [clock_net clk_north]
foreach term $north_pins {
    $term disconnect
    $term connect $north_net
}
set middle [expr {[llength $north_x] / 2}]
set north_root [place_buffer clkbuf_north_root $clock_root_buffer [um [lindex [lsort -integer $north_x] $middle]] \
    [um [lindex [lsort -integer $north_y] $middle]] $clk $north_net]
puts "clock: [llength $north_pins] north strip registers on their own branch"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
stage_time clock_tree_synthesis $start

# The builder's leaves in the north strip can span far more than its clustering diameter: in
# run top-route9 clknet_leaf_35_u_soft_port.port_clk drove 10 registers over 168 um (from x =
# 206 to 374 um), and its far end read 68.7 ps of clock slew at TT after routing against 60 ps.
# A leaf whose registers span more than leaf_span_um (width plus height) is split at the median
# of its longer side: the far half gets a buffer of the leaf's own kind at its centre, fed from
# the leaf's input net, so that both halves keep the leaf's depth.
proc split_wide_leaves {span_um} {
    set split 0
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
            lassign [$term getAvgXY] found x y
            lappend sinks [list $term $x $y]
        }
        if {[llength $sinks] < 2} continue
        set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
        set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
        set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[um [expr {$dx + $dy}]] <= $span_um} continue
        set side [expr {$dx >= $dy ? 1 : 2}]
        set sorted [lsort -integer -index $side $sinks]
        set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set cx 0.0
        set cy 0.0
        foreach sink $far {
            set cx [expr {$cx + [lindex $sink 1]}]
            set cy [expr {$cy + [lindex $sink 2]}]
        }
        set name [$inst getName]
        set suffix _split
        for {set index 1} {[$::block findInst $name$suffix] ne "NULL" || [$::block findNet [$net getName]$suffix] ne "NULL"} {incr index} {
            set suffix _split$index
        }
        set half [clock_net [$net getName]$suffix]
        place_buffer $name$suffix [[$inst getMaster] getName] [um [expr {$cx / [llength $far]}]] \
            [um [expr {$cy / [llength $far]}]] [[$inst findITerm A] getNet] $half
        foreach sink $far {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $half
        }
        set family [expr {[dict exists $::split_family $name] ? [dict get $::split_family $name] : $name}]
        dict set ::split_family $name $family
        dict set ::split_family $name$suffix $family
        puts [format "clock: leaf %s split, %d registers over %.1f um, %d moved to %s%s" $name \
            [llength $sinks] [um [expr {$dx + $dy}]] [llength $far] $name $suffix]
        incr split
    }
    puts "clock: $split leaves split"
    return $split
}
# A half can still be wide: in run top-route10 the far half of clkbuf_leaf_69_u_soft_port.skid_clk
# drove five registers from x = 216 to 396 um, and read 84.8 ps of clock slew at TT after routing.
# The split is repeated until no leaf is wider than the limit.
set split_family {}
for {set pass 0} {$pass < 4 && [split_wide_leaves $leaf_span_um]} {incr pass} {}

# slice branch: one buffer at the port, one under each pair of slices
set clk [$block findNet clk]
set slice_net [clock_net clk_slices]
set slice_root [place_buffer clkbuf_slices_root $clock_root_buffer $port_x 2.0 $clk $slice_net]
set pair 0
foreach {west east} $slices {
    set left [[$west getBBox] xMin]
    set right [[$east getBBox] xMax]
    set net [clock_net clk_slices_$pair]
    place_buffer clkbuf_slices_$pair $clock_root_buffer [um [expr {($left + $right) / 2}]] \
        [expr {[um [[$west getBBox] yMin]] - 4.0}] $slice_net $net
    [$west findITerm clk] connect $net
    [$east findITerm clk] connect $net
    incr pair
}

# Each rebuild SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds
# the nearest leaf of the ungated register tree, so that it sees the registers' latency. Hung
# on the leaf itself, the pin was 70 to 110 ps late, at the end of the leaf's wire.
set index 0
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] found x y
    set nearest {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    set leaf [lindex $nearest 1]
    set net [clock_net clk_sram_$index]
    place_buffer clkbuf_sram_$index $clock_sram_buffer [expr {[um $x] - 4.0}] [um $y] [[$leaf findITerm A] getNet] $net
    [$sram findITerm clk] connect $net
    puts "clock: [$sram getName] beside [$leaf getName]"
    incr index
}

clear_channels "tree built"
detailed_placement
channel_repeaters "tree built" CLOCK
stage_time legalize_tree $start

# constraints again with the tree built, so that port budgets follow the real clock arrival
set ::clock_tree_built 1
read_constraints
set_layers
set_clock_wires
free_scan_enable
estimate_parasitics -placement

# Gated branches. The builder balances a clock gate's subtree against the ungated registers only
# coarsely: in run top-route8 the registers behind the hard ports' gates (command1_group[0])
# were clocked at 361.1 ps after the tree and the ungated tracker registers
# (u_tracker.u_word_maps.land1_group_q[0]) at 553.9 ps, which took 3,830 hold buffers in its
# routed ECO and gave 114.5 ps of port-register skew at sign-off. Each gate's registers are
# found through the buffers below it and balanced against the mean of the ungated registers:
# a gate whose registers' mean lies early gets delay buffers ahead of its clock pin, and one
# that lies late is first moved to an earlier tap (below).
proc is_clock_gate {inst} {
    return [regexp {^ICG} [[$inst getMaster] getName]]
}
# the register clock pins fed by a gate's output through buffers and inverters
proc gate_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_clock_gate $inst]} continue
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks [iterm_name $term]
            }
        }
    }
    return $sinks
}
# The builder takes a clock gate for a sink and clusters it by place. In a trial of this tree on
# run top-route8's placement the gates of u_soft_launch2 and u_soft_launch3, in the north strip,
# hung on a leaf in the south part 190 um away: 475 to 515 ps of slew at their clock pins, 246 ps
# through each gate, and their 257 registers 200 ps after the ungated ones. A gate whose driver
# stands farther than gate_tap_um away, or whose registers are late, moves to the ungated clock
# buffer within four times that reach whose output best suits the gate's subtree (early rather
# than late, since the balancing below can only delay), through a repeater beside the gate when
# the buffer stands beyond gate_tap_um. On that trial the two gates' registers came to -2.7 ps
# and -20.3 ps from the ungated mean before balancing.
proc pin_arrival {name} {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $arrival clk ss]} {
        return {}
    }
    return [expr {1e12 * [dict get $arrival clk ss]}]
}
proc gate_subtree_cells {gate} {
    set cells {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                dict set cells [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $cells
}
proc retap_gates {target} {
    sta::worst_slack_cmd max
    set gates {}
    set gated_cells {}
    foreach inst [$::block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend gates $inst
            set gated_cells [dict merge $gated_cells [gate_subtree_cells $inst]]
        }
    }
    # ungated clock buffers, off the slices' and the SRAMs' own branches
    set taps {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [dict exists $gated_cells $name]} continue
        if {[regexp {^clkbuf_(slices|sram)} $name]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[$net getSigType] ne "CLOCK" && ![regexp {clk} [$net getName]]} continue
        if {[regexp {^clk_slices} [$net getName]]} continue
        set arrival [pin_arrival $name/Y]
        if {$arrival eq {}} continue
        lassign [$inst getLocation] x y
        lappend taps [list $inst $x $y $arrival]
    }
    set near [dbu $::gate_tap_um]
    set reach [dbu [expr {4 * $::gate_tap_um}]]
    set moved 0
    set repeaters {}
    foreach gate $gates {
        set name [$gate getName]
        set clock_term [$gate findITerm CLK]
        set output [[$clock_term getNet] getFirstOutput]
        if {$output eq "NULL"} continue
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        lassign [$gate getLocation] gx gy
        lassign [[$output getInst] getLocation] dx dy
        set far [expr {abs($gx - $dx) + abs($gy - $dy)}]
        # Lateness is dear, since only delay can be added; earliness costs a delay buffer for
        # each 24 ps. The gate's subtree is counted with the gate at its delay with a clean clock
        # slew (50 ps at SS), a tap's wire at 0.3 ps a micron, and a tap beyond gate_tap_um
        # drives the gate through a repeater of its own beside it (25 ps).
        set now [expr {[mean_latency $sinks] - $target}]
        set subtree [expr {[mean_latency $sinks] - [pin_arrival $name/GCLK] + 50.0}]
        set cost_now [expr {$now < 0 ? -$now : 4 * $now}]
        set best {}
        foreach tap $taps {
            lassign $tap inst x y arrival
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$distance > $reach || $inst eq [$output getInst]} continue
            set late [expr {$arrival + $subtree + 0.3 * [um $distance] + ($distance > $near ? 25.0 : 0.0) - $target}]
            set cost [expr {$late < 0 ? -$late : 4 * $late}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $inst $arrival $late $distance]
            }
        }
        # a near driver is kept unless the registers are late: early ones get delay buffers below
        if {$far <= $near && $now <= 3 * $::clock_balance_ps} continue
        if {![llength $best] || [lindex $best 0] > $cost_now - 4 * $::clock_balance_ps} continue
        lassign $best cost tap arrival late distance
        $clock_term disconnect
        set tap_net [[$tap findITerm Y] getNet]
        $clock_term connect $tap_net
        if {$distance > $near} {
            lappend repeaters [list $name [$tap_net getName] [um $gx] [um $gy]]
        }
        puts [format "clock: gate %s moved from %s (%.1f um away, registers %+.1f ps from the mean) to %s (%.1f um away%s, output at %.1f ps, registers expected %+.1f ps)" \
            $name [[$output getInst] getName] [um $far] $now [$tap getName] [um $distance] \
            [expr {$distance > $near ? ", through a repeater" : ""}] $arrival $late]
        incr moved
    }
    # Each repeater is placed beside its gate and legalized with the rest. (Put in by
    # insert_buffer here, the next insert_buffer stopped on EST-0104.)
    foreach repeater $repeaters {
        lassign $repeater name net x y
        set gate [$::block findInst $name]
        set clock_term [$gate findITerm CLK]
        $clock_term disconnect
        set tap [clock_net ${name}_tap]
        place_buffer ${name}_repeater $::clock_root_buffer $x $y [$::block findNet $net] $tap
        $clock_term connect $tap
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock: $moved clock gates moved to a nearer clock buffer, [llength $repeaters] through a repeater"
}

proc mean_or_none {pins} {
    if {![llength $pins]} {
        return {}
    }
    return [mean_latency $pins]
}
proc balance_gates {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[is_clock_gate $inst]} {
            set sinks [gate_sinks $inst]
            if {[llength $sinks]} {
                dict set gates [$inst getName] $sinks
            }
        }
    }
    # the reference is the mean of every register that no gate feeds
    set gated {}
    dict for {name sinks} $gates {
        foreach pin $sinks {
            dict set gated $pin 1
        }
    }
    lassign [::clock_arrival::measure clk] name pins means
    set free {}
    dict for {pin corners} $pins {
        set label [sta::get_full_name $pin]
        if {![dict exists $gated $label]} {
            lappend free $label
        }
    }
    set target [mean_latency $free]
    puts [format "clock: %d clock gates feed %d registers; %d ungated registers at %.1f ps mean" \
        [dict size $gates] [dict size $gated] [llength $free] $target]
    retap_gates $target
    dict for {name sinks} $gates {
        puts [format "clock: gate %s, %d registers at %.1f ps before balancing" $name [llength $sinks] [mean_latency $sinks]]
    }
    # a delay buffer's delay, taken high at first so that no gate overshoots
    set step 30.0
    set added [dict create]
    set raised [dict create]
    for {set round 0} {$round < 5} {incr round} {
        set before {}
        set count 0
        set this_round {}
        dict for {name sinks} $gates {
            set latency [mean_latency $sinks]
            dict set before $name $latency
            set gate [$::block findInst $name]
            set clock_term [$gate findITerm CLK]
            set so_far [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
            if {$latency < $target - $::clock_balance_ps} {
                set wanted [expr {min(int(round(($target - $latency) / $step)), $::clock_delay_limit - $so_far)}]
                for {set index 0} {$index < $wanted} {incr index} {
                    lassign [$gate getLocation] x y
                    insert_buffer -buffer_cell $::clock_delay_buffer -net [[$clock_term getNet] getName] \
                        -load_pins [get_pins $name/CLK] -location [list [um $x] [um $y]] \
                        -buffer_name ${name}_delay[expr {$so_far + $index}] -net_name ${name}_delay[expr {$so_far + $index}]
                    set clock_term [$gate findITerm CLK]
                }
                dict set added $name [expr {$so_far + $wanted}]
                if {$wanted > 0} {
                    dict set this_round $name $wanted
                }
                incr count $wanted
            } elseif {$latency > $target + 3 * $::clock_balance_ps && ![dict exists $raised $name] && !$so_far} {
                # one level up: the net that feeds the buffer that drives this gate
                set output [[$clock_term getNet] getFirstOutput]
                set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
                if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                    set upper [[$driver findITerm A] getNet]
                    if {$upper ne "NULL" && [$upper getName] ne "clk"} {
                        $clock_term disconnect
                        $clock_term connect $upper
                        dict set raised $name 1
                        incr count
                    }
                }
            }
        }
        if {!$count} break
        estimate_parasitics -placement
        # the delay of one added buffer, read from the gates that got some this round
        set moved 0.0
        set buffers 0
        dict for {name count_now} $this_round {
            set moved [expr {$moved + [mean_latency [dict get $gates $name]] - [dict get $before $name]}]
            incr buffers $count_now
        }
        if {$buffers && $moved > $buffers * 2.0} {
            set step [expr {$moved / $buffers}]
        }
        puts [format "clock: gate balance round %d, %d changes, %.1f ps a delay buffer" $round $count $step]
    }
    dict for {name sinks} $gates {
        set got [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        puts [format "clock: gate %s, %d registers at %.1f ps against %.1f ps, %d delay buffers%s" $name \
            [llength $sinks] [mean_latency $sinks] $target $got [expr {[dict exists $raised $name] ? ", one level up" : ""}]]
    }
}
# delay buffers ahead of a branch until its registers' mean reaches the target
proc balance {label branch pins target} {
    for {set index 0} {$index < $::clock_delay_limit} {incr index} {
        set latency [mean_latency $pins]
        if {$latency >= $target - $::clock_balance_ps} break
        delay_branch $branch $index
        estimate_parasitics -placement
    }
    puts [format "clock: %s branch at %.1f ps against %.1f ps, %d delay buffers" $label $latency $target $index]
}
# as balance, with as many delay buffers at once as the shortfall holds at 30 ps each (a BUFx4
# delay buffer takes about 23 ps at SS), for branches that start far ahead of their target
proc balance_coarse {label branch pins target} {
    set index 0
    while {$index < $::clock_delay_limit} {
        set latency [mean_latency $pins]
        set short [expr {$target - $::clock_balance_ps - $latency}]
        if {$short <= 0} break
        set count [expr {max(1, min($::clock_delay_limit - $index, int($short / 30.0)))}]
        for {set k 0} {$k < $count} {incr k; incr index} {
            delay_branch $branch $index
        }
        estimate_parasitics -placement
    }
    puts [format "clock: %s branch at %.1f ps against %.1f ps, %d delay buffers" $label $latency $target $index]
}
# A split half drives fewer registers than the leaf did, and runs early: in a trial of the
# repeated split on run top-route10's placement, clkbuf_leaf_29_u_soft_port.port_clk kept 2 of
# its 8 registers, and u_soft_port.port_data_q[17] stood 51.6 ps before the port registers'
# mean at global route. Each leaf of a split family is delayed to the family's latest.
proc balance_splits {} {
    set members {}
    dict for {name family} $::split_family {
        dict lappend members $family $name
    }
    set delayed 0
    dict for {family names} $members {
        set means {}
        foreach name $names {
            set inst [$::block findInst $name]
            set pins {}
            foreach term [[[$inst findITerm Y] getNet] getITerms] {
                if {[$term isInputSignal]} {
                    lappend pins [iterm_name $term]
                }
            }
            dict set means $name [list [mean_latency $pins] $pins]
        }
        set latest [tcl::mathfunc::max {*}[lmap {name value} $means {lindex $value 0}]]
        dict for {name value} $means {
            lassign $value latency pins
            if {$latency < $latest - $::clock_balance_ps} {
                balance split [$::block findInst $name] $pins $latest
                incr delayed
            }
        }
    }
    puts "clock: $delayed split leaves delayed to their family's latest"
}
balance_splits
stage_time balance_splits $start
balance_gates
stage_time balance_gates $start

# Gates that stay late after the retap and the balancing get a branch of their own from the
# clock port. In run top-route9 the rebuild unit's output and FIFO gates (out_select[0],
# out_select[1], u_fifo0_gate, u_fifo1_gate) stayed 38 to 64 ps after the ungated registers'
# mean, since no ungated buffer within reach of the rebuild unit is early enough for their
# subtrees, and their registers set the top's port-register skew (84.7 ps at SS against 50 ps).
# The branch runs from a buffer at the port to the gates through a repeater every
# branch_step_um, and delay buffers at its root bring the gates' registers to the mean.
proc late_gate_branch {target} {
    set late {}
    set sinks {}
    foreach inst [$::block getInsts] {
        if {![is_clock_gate $inst]} continue
        set gate_pins [gate_sinks $inst]
        if {![llength $gate_pins]} continue
        set latency [mean_latency $gate_pins]
        if {$latency > $target + 2 * $::clock_balance_ps} {
            lappend late $inst
            lappend sinks {*}$gate_pins
            puts [format "clock: gate %s late at %.1f ps against %.1f ps" [$inst getName] $latency $target]
        }
    }
    if {![llength $late]} {
        puts "clock: no gate late after balancing"
        return
    }
    set gx 0
    set gy 0
    foreach gate $late {
        lassign [$gate getLocation] x y
        incr gx $x
        incr gy $y
    }
    set gx [um [expr {$gx / [llength $late]}]]
    set gy [um [expr {$gy / [llength $late]}]]
    # an L from the port along the south edge, then north to the gates
    set points {}
    set x $::port_x
    set y 4.0
    while {abs($gx - $x) > $::branch_step_um} {
        set x [expr {$x + ($gx > $x ? 1 : -1) * $::branch_step_um}]
        lappend points [list $x $y]
    }
    set x $gx
    while {abs($gy - $y) > $::branch_step_um} {
        set y [expr {$y + ($gy > $y ? 1 : -1) * $::branch_step_um}]
        lappend points [list $x $y]
    }
    lappend points [list $gx [expr {$gy - 3.0}]]
    set net [clock_net clk_late]
    set root [place_buffer clkbuf_late_root $::clock_root_buffer [expr {$::port_x + 4.0}] 4.0 \
        [$::block findNet clk] $net]
    set index 0
    foreach point $points {
        set next [clock_net clk_late_$index]
        place_buffer clkbuf_late_$index $::clock_root_buffer {*}$point $net $next
        set net $next
        incr index
    }
    foreach gate $late {
        set clock_term [$gate findITerm CLK]
        set old [$clock_term getNet]
        $clock_term disconnect
        $clock_term connect $net
        # a repeater that the retap put in for this gate alone goes with it
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match *_repeater [[$driver getInst] getName]] &&
            [llength [$old getITerms]] == 1} {
            set repeater [$driver getInst]
            odb::dbInst_destroy $repeater
            odb::dbNet_destroy $old
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock: %d late gates on a branch of %d repeaters from the port" [llength $late] [llength $points]]
    balance late $root $sinks $target
}

# The slices' registers sit between their view's min_clock_tree_path and max_clock_tree_path
# behind the clock pin. Their midpoint at SS is balanced against the top's mean.
proc view_latency {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $type;.*?values\\(\"(\[0-9.\]+)\"" $text -> value]} {
            error "$file has no $type"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}
set slice_latency [view_latency build/[lindex $blocks 0]/[lindex $blocks 0]_ss.lib]

set north_names [lmap term $north_pins {iterm_name $term}]
set slice_names [lmap inst $slices {string cat [$inst getName]/clk}]
lassign [::clock_arrival::measure clk] name pins means
set top_latency [expr {1e12 * [dict get $means ss]}]
puts [format "clock: top registers at %.1f ps mean, slices %.1f ps inside" $top_latency $slice_latency]

# On a small die the register tree can be shorter than the slices' branch from the port, which
# has no buffer to take out. The register tree is then delayed behind its root instead.
set slice_now [mean_latency $slice_names]
if {$slice_now > $top_latency - $slice_latency + $clock_balance_ps} {
    # the builder's register and clock-gate trees get one root of their own to delay
    set tree_loads {}
    set tree_terms {}
    foreach term [$clk getITerms] {
        if {![$term isInputSignal]} continue
        if {[[$term getInst] getName] in {clkbuf_slices_root clkbuf_north_root}} continue
        lappend tree_loads [iterm_name $term]
        lappend tree_terms $term
    }
    if {![llength $tree_loads]} {
        error "no register tree on the clock port's net"
    }
    insert_buffer -buffer_cell $clock_root_buffer -net clk -load_pins [get_pins $tree_loads] \
        -location [list $port_x 4.0] -buffer_name clkbuf_registers_root -net_name clk_registers
    # insert_buffer may add a number to the name, so the root is found by its net
    set registers_root [[[[lindex $tree_terms 0] getNet] getFirstOutput] getInst]
    set target [expr {$slice_now + $slice_latency}]
    for {set index 0} {$index < $clock_delay_limit} {incr index} {
        if {$top_latency >= $target - $clock_balance_ps} break
        delay_branch $registers_root $index
        estimate_parasitics -placement
        lassign [::clock_arrival::measure clk] name pins means
        set top_latency [expr {1e12 * [dict get $means ss]}]
    }
    puts [format "clock: registers branch at %.1f ps against %.1f ps, %d delay buffers" $top_latency $target $index]
}
balance north $north_root $north_names $top_latency
balance slices $slice_root $slice_names [expr {$top_latency - $slice_latency}]
late_gate_branch $top_latency

stage_time balance $start

# Port registers clocked late. The port budgets count from the port registers' mean clock
# arrival, and sign-off holds every such register within 50 ps of it (84.7 ps at SS at sign-off
# of run top-route9). In a trial of this tree on a database of its own (run top-route9's RTL,
# the rebuild buffers under the slice row), the ungated rebuild and hard-stream arrival
# registers and a few soft port registers stood 60 to 90 ps after the mean of 3,340 port
# registers at the tree's stage (484.6 / 504.5 / 593.8 ps min / mean / max); moving 83 of them
# read 475.3 / 503.7 / 534.2 ps. Each port register more than port_late_ps after the mean
# is moved to the clock buffer within port_tap_um whose output, with the wire to it, is
# expected nearest the mean, among the buffers behind the same clock gate (or behind none).
proc clock_root {net} {
    if {[dict exists $::root_of [$net getName]]} {
        return [dict get $::root_of [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set root [$net getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set root [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$net getName]
        }
    }
    dict set ::root_of [$net getName] $root
    return $root
}
# The clk chains' scan ports count as well: sign-off holds the first and last flops of each chain
# to the port skew bound, and release run release1's latest port register at sign-off
# (u_rebuild.arrive_select[0].issue_macro_q, 74.5 ps after the mean) was the last flop of a chain.
# The last scan port pair is the pclk chain's.
proc port_register_clock_pins {} {
    set last [expr {[llength [get_ports scan_in*]] - 1}]
    set ins [lsearch -all -inline -not -regexp [lmap p [get_ports -filter "direction == input"] {get_full_name $p}] \
        {^(clk|pclk|scan_en|reg_|prst|rst)}]
    set ins [lsearch -all -inline -not -exact $ins "scan_in\[$last\]"]
    set outs [lsearch -all -inline -not -regexp [lmap p [get_ports -filter "direction == output"] {get_full_name $p}] \
        {^(reg_)}]
    set outs [lsearch -all -inline -not -exact $outs "scan_out\[$last\]"]
    set cells {}
    foreach path [find_timing_paths -from [get_ports $ins] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {[llength $cell]} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    foreach path [find_timing_paths -to [get_ports $outs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {[llength $cell]} {
            dict set cells [get_full_name $cell] $cell
        }
    }
    set pins {}
    foreach cell [dict values $cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lappend pins [$inst findITerm CLK]
    }
    return $pins
}
proc retap_late_ports {} {
    set ::root_of {}
    sta::worst_slack_cmd max
    set pins [port_register_clock_pins]
    set arrivals {}
    foreach term $pins {
        lappend arrivals [pin_arrival [iterm_name $term]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock: %d port registers, %.1f / %.1f / %.1f ps min / mean / max" [llength $pins] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    set taps {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [regexp {^clkbuf_(slices|sram|late)|_skew[0-9]+$} $name]} continue
        # The macro tree's long-wire repeaters are no taps: on the first database of this step
        # twelve rebuild port registers moved to wire9084, expected near the mean at this stage
        # on M5 wire, and read 406 ps against a mean of 480 ps at global route.
        # The macro tree (on the port's net clk) is no tap either: its delay buffers read
        # 80 ps earlier at global route than at this stage.
        if {[regexp {^(wire|max_length|delaybuf)} $name] || [regexp {_clk$} $name]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
        set feeds_gate 0
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && [regexp {^ICG} [[[$load getInst] getMaster] getName]]} {
                set feeds_gate 1
            }
        }
        if {$feeds_gate} continue
        set arrival [pin_arrival $name/Y]
        if {$arrival eq {}} continue
        lassign [$inst getLocation] x y
        lappend taps [list $inst $x $y $arrival [clock_root [$out getNet]]]
    }
    set reach [dbu $::port_tap_um]
    set moved 0
    foreach term $pins arrival $arrivals {
        if {$arrival <= $mean + $::port_late_ps} continue
        set net [$term getNet]
        set root [clock_root $net]
        lassign [[$term getInst] getLocation] rx ry
        set best {}
        foreach tap $taps {
            lassign $tap inst x y tap_arrival tap_root
            if {$tap_root ne $root || [[$inst findITerm Y] getNet] eq $net} continue
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance > $reach} continue
            set expected [expr {$tap_arrival + 10.0 + 0.3 * [um $distance]}]
            if {$expected >= $arrival - 10.0 || $expected < $mean - $::port_late_ps} continue
            set cost [expr {abs($expected - $mean)}]
            if {$cost > $arrival - $mean - 10.0} continue
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $inst $expected]
            }
        }
        if {![llength $best]} {
            puts [format "clock: port register %s at %.1f ps has no earlier buffer within reach" [iterm_name $term] $arrival]
            continue
        }
        lassign $best cost inst expected
        $term disconnect
        $term connect [[$inst findITerm Y] getNet]
        incr moved
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [lmap term $pins {pin_arrival [iterm_name $term]}]
    puts [format "clock: %d late port registers moved to earlier buffers; now %.1f / %.1f / %.1f ps min / mean / max" $moved \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# Port registers that stay late after the retap. In run top-route10 17 ungated rebuild registers
# (u_rebuild.checked_q[1] worst, 537.4 ps against a mean of 464.0 ps at SS at sign-off) found no
# earlier buffer within reach, and at the tree's stage the latest stood 57.7 ps after the mean.
# Ungated port registers in the south part still more than port_late_ps after the mean get a
# branch of their own from the clock port, like the late gates: repeaters every branch_step_um
# along the south edge and north to them, one leaf buffer for each group no wider than
# leaf_span_um, and delay buffers at the branch's root to bring them to the mean.
proc late_port_branch {} {
    set ::root_of {}
    sta::worst_slack_cmd max
    set pins [port_register_clock_pins]
    set arrivals [lmap term $pins {pin_arrival [iterm_name $term]}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late {}
    foreach term $pins arrival $arrivals {
        if {$arrival <= $mean + $::port_late_ps} continue
        if {[clock_root [$term getNet]] ne "clk"} continue
        lassign [$term getAvgXY] found x y
        # the branch runs in the south part only, where its repeaters stand on rows
        if {$y >= [lindex [row_span] 1]} continue
        lappend late [list $term $x $y]
    }
    if {![llength $late]} {
        puts "clock: no ungated port register late after the retap"
        return
    }
    # groups no wider than leaf_span_um, split at the median of the longer side
    set groups [list $late]
    set done {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        set xs [lsort -integer [lmap sink $group {lindex $sink 1}]]
        set ys [lsort -integer [lmap sink $group {lindex $sink 2}]]
        set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
        set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $group] < 2 || [um [expr {$dx + $dy}]] <= $::leaf_span_um} {
            lappend done $group
            continue
        }
        set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    # A trunk along the south edge from the port, a repeater every branch_step_um, and from the
    # trunk's node nearest each group a branch of the group's own north to its leaf, each branch
    # balanced to the mean on its own. In run top-route11 a single branch ran to the groups'
    # centroid and fanned out from there to leaves 85 um west and 190 um east of it
    # (clk_ports_0, 66.7 fF): once routed, its far leaf clkbuf_ports_leaf1 took 148.7 ps, and
    # rb_last stood 60.7 ps after the port registers' mean at sign-off, against about 35 ps at
    # the tree's stage.
    set step $::branch_step_um
    set root [place_buffer clkbuf_ports_root $::clock_root_buffer [expr {$::port_x - 4.0}] 6.0 \
        [$::block findNet clk] [clock_net clk_ports]]
    set nodes [dict create 0 clk_ports]
    set centres {}
    foreach group $done {
        set cx 0.0
        set cy 0.0
        foreach sink $group {
            set cx [expr {$cx + [lindex $sink 1]}]
            set cy [expr {$cy + [lindex $sink 2]}]
        }
        set cx [um [expr {$cx / [llength $group]}]]
        set cy [um [expr {$cy / [llength $group]}]]
        set node [expr {int(round(($cx - $::port_x) / $step))}]
        lappend centres [list $cx $cy $node]
        set side [expr {$node > 0 ? 1 : -1}]
        for {set k $side} {abs($k) <= abs($node)} {incr k $side} {
            if {[dict exists $nodes $k]} continue
            set name clk_ports_trunk[expr {$k > 0 ? "e$k" : "w[expr {-$k}]"}]
            place_buffer clkbuf_ports_trunk[expr {$k > 0 ? "e$k" : "w[expr {-$k}]"}] $::clock_root_buffer \
                [expr {$::port_x + $k * $step}] 6.0 [$::block findNet [dict get $nodes [expr {$k - $side}]]] \
                [clock_net $name]
            dict set nodes $k $name
        }
    }
    set branches {}
    set repeaters [expr {[dict size $nodes] - 1}]
    set leaf 0
    foreach group $done centre $centres {
        lassign $centre cx cy node
        set x [expr {$::port_x + $node * $step}]
        set y 8.0
        set net [clock_net clk_ports_g${leaf}_0]
        set first [place_buffer clkbuf_ports_g${leaf}_0 $::clock_root_buffer $x $y \
            [$::block findNet [dict get $nodes $node]] $net]
        set index 1
        while {abs($cy - $y) > $step} {
            set y [expr {$y + ($cy > $y ? 1 : -1) * $step}]
            set x [expr {$x + 0.5 * ($cx - $x)}]
            set next [clock_net clk_ports_g${leaf}_$index]
            place_buffer clkbuf_ports_g${leaf}_$index $::clock_root_buffer $x $y $net $next
            set net $next
            incr index
            incr repeaters
        }
        set leaf_net [clock_net clk_ports_leaf$leaf]
        place_buffer clkbuf_ports_leaf$leaf BUFx8_ASAP7_75t_L $cx $cy $net $leaf_net
        set group_names {}
        foreach sink $group {
            set term [lindex $sink 0]
            lappend group_names [iterm_name $term]
            $term disconnect
            $term connect $leaf_net
        }
        lappend branches $first $group_names
        incr leaf
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "clock: %d late port registers in %d groups, on a trunk and branches of %d repeaters from the port" \
        [llength $late] [llength $done] [expr {$repeaters + [llength $done]}]]
    set names {}
    set leaf 0
    foreach {first group_names} $branches {
        balance_coarse ports_g$leaf $first $group_names $mean
        lappend names {*}$group_names
        incr leaf
    }
    sta::worst_slack_cmd max
    set arrivals [lmap term $pins {pin_arrival [iterm_name $term]}]
    puts [format "clock: port registers now %.1f / %.1f / %.1f ps min / mean / max" \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    set order [lsort -real -decreasing -index 1 [lmap term $pins arrival $arrivals {list [iterm_name $term] $arrival}]]
    foreach pair [lrange $order 0 4] {
        puts [format "clock: late port register %s at %.1f ps" {*}$pair]
    }
}

# Useful skew. The tracker's ownership release (u_tracker.in_sector0_q through about 530 ps of
# logic in the south part) reaches each soft launch register's syn_zero_q in the north strip
# across the slice row, -189.8 ps at sign-off of run top-route9, while the same register's own
# path on to its slice (u_sliceN/soft_syn_zero) had 455.7 to 682.0 ps of slack at SS and its
# hold there 14.3 ps or more at FF. Each register named in useful_skew is clocked later, after
# the slew repair, by delay buffers ahead of its clock pin: by half the difference between the
# setup slack of its own paths and that of the paths into it, so that both sides keep the same
# slack, and by at most the figure given. The hold repair below then pads its scan-in path.
proc worst_path_slack {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}
proc useful_skew {} {
    foreach {pattern limit} $::useful_skew {
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == CLK"] {
            set name [get_full_name $pin]
            set cell [get_full_name [get_cells -of_objects $pin]]
            set inst [$::block findInst $cell]
            set into [worst_path_slack -to [get_pins $cell/D]]
            set out [worst_path_slack -from $pin]
            if {$into eq {} || $out eq {}} {
                error "useful skew: no path into or out of $cell"
            }
            set skew [expr {min($limit, max(0.0, ($out - $into) / 2.0))}]
            set start [mean_latency [list $name]]
            set step 24.0
            for {set index 0} {$index < 2 * $::clock_delay_limit} {} {
                set latency [mean_latency [list $name]]
                set wanted [expr {int(round(($start + $skew - $latency) / $step))}]
                if {$wanted <= 0} break
                for {set k 0} {$k < $wanted} {incr k; incr index} {
                    lassign [$inst getLocation] x y
                    set term [$inst findITerm CLK]
                    insert_buffer -buffer_cell $::clock_delay_buffer -net [[$term getNet] getName] \
                        -load_pins [get_pins $name] -location [list [um $x] [um $y]] \
                        -buffer_name ${cell}_skew$index -net_name ${cell}_skew$index
                }
                estimate_parasitics -placement
                set moved [expr {[mean_latency [list $name]] - $latency}]
                if {$moved > 2.0 * $wanted} {
                    set step [expr {$moved / $wanted}]
                }
            }
            puts [format "clock: %s had %.1f ps of setup slack in and %.1f ps out; clocked %.1f ps later by %d delay buffers, %.1f ps wanted" \
                $cell $into $out [expr {[mean_latency [list $name]] - $start}] $index $skew]
        }
    }
    puts [format "useful skew: setup %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

retap_late_ports
stage_time retap_late_ports $start
late_port_branch
stage_time late_port_branch $start

clear_channels "tree balanced"
detailed_placement
channel_repeaters "tree balanced" SIGNAL
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Scan hops stitched by location cross the north strip, and routed detours took their scan-in
# slew past the limit, so slew and load are mended here with a margin.
# A wire longer than max_wire_um gets repeaters whatever the estimate says: in run top-route10
# 30 two-pin nets of about 190 um along the row's south edge (command0_data[243] from
# _32934_, an AO21x2, to u_slice3) read up to 403.8 ps of slew at SS after routing.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_um
# The slew repair puts its long-wire buffers on the nets' paths, over the slices too, and the
# channels' clearing and legalization then take them to the row's edges, where a net from one
# edge to the other crosses the row again: in a trial on run top-route10's placement, 26 such
# nets after this stage, one of them on the worst setup path (logic_rst_n to
# u_soft_port.llr_select[14].skid_select_q, 193 ps in that wire). So each repair is legalized
# and cleared out of the channels before the crossings are looked for.
clear_channels "slew repaired"
detailed_placement
channel_repeaters "slew repaired" SIGNAL
stage_time repair_design $start
useful_skew
stage_time useful_skew $start
repair_timing -setup -repair_tns 100 -max_passes 5
stage_time repair_setup $start
# The soft exchange's inputs need 60 to 85 ps of hold at FF, since their budget counts from
# the registers' mean arrival with no common path credit, a chain of five buffers each. The
# kit's delay cells, barred with the rest of its xp cells, take most of it in one cell. A delay
# cell that would break setup is not placed, so plain buffers finish the rest.
# Hold repair does not see a clock gate's enable check as setup. It put two delay cells on
# rb_ready ahead of its fork to the rebuild's output gates, whose clock pins sit about 250 ps
# ahead of the registers, and their enable then missed setup by 234.9 ps. The nets behind each
# gate's enable are kept from it, so its delay goes on the branches to the registers.
set gate_nets {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set front [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach pin $front {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || [get_full_name $net] in $gate_nets} continue
            lappend gate_nets [get_full_name $net]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                if {[string match *DF* [get_property $cell ref_name]]} continue
                lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
            }
        }
        set front $next
    }
}
set_dont_touch [get_nets $gate_nets]
puts "clock: [llength $gate_nets] nets behind clock-gate enables kept from hold repair"
slice_hold_margin
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
set_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
unset_dont_touch [get_nets $gate_nets]
stage_time repair_hold $start

clear_channels "repairs done"
detailed_placement
channel_repeaters "repairs done" SIGNAL
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/6_cts.odb
stage_time cts $start
