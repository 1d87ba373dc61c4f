add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core [$pdn_block getCoreArea]
set core_x0 [expr {[$pdn_core xMin] / double($pdn_dbu)}]
set core_x1 [expr {[$pdn_core xMax] / double($pdn_dbu)}]
set core_y0 [expr {[$pdn_core yMin] / double($pdn_dbu)}]
set core_y1 [expr {[$pdn_core yMax] / double($pdn_dbu)}]
set strap_width 0.12
set strap_spacing 0.072
set strap_pair [expr {2 * $strap_width + $strap_spacing}]

# The row rails (M1 and M2, 0.018 um wide, about 28 ohm per um together) end at each macro's
# halo. A rail end that no strap pair feeds carries the current of its cells over the whole
# dead length, so its drop grows with that length: 3.85 um at the west edge of the soft channel
# read 0.93% against 0.4% (run slice-route2). The core pairs are therefore laid from a pair
# edge_strap_inset_um inside the west edge of the soft channel, and the channel, whose width
# leaves less than a pitch over a whole number of pitches, then has a pair just inside its east
# edge too (see the specification, power grid).
set west_column_edge 0.0
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set right [expr {[[$inst getBBox] xMax] / double($pdn_dbu)}]
        if {$right < ($core_x0 + $core_x1) / 2 && $right > $west_column_edge} { set west_column_edge $right }
    }
}
set first_pair [expr {$west_column_edge + $macro_halo_um + $edge_strap_inset_um}]
set core_strap_offset [expr {fmod($first_pair - $core_x0, $core_strap_pitch_um) + $strap_width / 2}]
puts [format "core M5 pairs every %.2f um from %.3f um (first strap centre offset %.3f um)" \
    $core_strap_pitch_um $first_pair $core_strap_offset]

# rails under the rows, M5 straps across them and M6 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $core_strap_pitch_um \
    -offset $core_strap_offset

# Other rail ends (the syndrome macros' sides and the die's edges) that lie further than
# edge_strap_reach_um from the nearest core pair get a pair of their own, edge_strap_inset_um
# inside the end. Such a pair serves only the rows beside its macro, so it is cut back to them
# after the grid is built and takes no M5 track elsewhere.
set edge_pairs {}
set core_pairs {}
for {set x [expr {$core_x0 + $core_strap_offset - $strap_width / 2}]} {$x < $core_x1} \
    {set x [expr {$x + $core_strap_pitch_um}]} {
    lappend core_pairs $x
}
set rail_ends [list [list $core_x0 1 $core_y0 $core_y1] [list $core_x1 -1 $core_y0 $core_y1]]
foreach inst [$pdn_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($pdn_dbu) - $macro_halo_um}]
    set right [expr {[$box xMax] / double($pdn_dbu) + $macro_halo_um}]
    set bottom [expr {[$box yMin] / double($pdn_dbu) - $macro_halo_um}]
    set top [expr {[$box yMax] / double($pdn_dbu) + $macro_halo_um}]
    if {$left > $core_x0 + $edge_strap_reach_um} { lappend rail_ends [list $left -1 $bottom $top] }
    if {$right < $core_x1 - $edge_strap_reach_um} { lappend rail_ends [list $right 1 $bottom $top] }
}
foreach end $rail_ends {
    lassign $end edge side bottom top
    set nearest 1e9
    foreach x $core_pairs {
        set gap [expr {$side > 0 ? $x - $edge : $edge - ($x + $strap_pair)}]
        if {$gap >= 0 && $gap < $nearest} { set nearest $gap }
    }
    if {$nearest <= $edge_strap_reach_um} continue
    set start [expr {$side > 0 ? $edge + $edge_strap_inset_um : $edge - $edge_strap_inset_um - $strap_pair}]
    lappend edge_pairs [list $start [expr {max($bottom, $core_y0)}] [expr {min($top, $core_y1)}]]
    puts [format "rail end at %.3f um, %.2f um from a core pair: pair at %.3f um over y %.2f to %.2f um" \
        $edge [expr {min($nearest, 999)}] $start [expr {max($bottom, $core_y0)}] [expr {min($top, $core_y1)}]]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $core_strap_pitch_um -offset [expr {$start - $core_x0 + $strap_width / 2}] -number_of_straps 1
}
# The syndrome channels hold the leaf buffers of the syndrome flops' clock, the slice's densest
# current (0.42% on VSS at clkbuf_leaf_3_clk, 1.5 um from a pair, in run slice-route3). Between
# two facing 128x64 macros the pairs therefore stand at half the core pitch: one more pair goes
# midway between each two neighbouring pairs in the channel, over the macros' rows only.
set syndrome_sides {}
foreach inst [$pdn_block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend syndrome_sides [list [expr {[$box xMin] / double($pdn_dbu) - $macro_halo_um}] \
        [expr {[$box xMax] / double($pdn_dbu) + $macro_halo_um}] \
        [expr {[$box yMin] / double($pdn_dbu) - $macro_halo_um}] [expr {[$box yMax] / double($pdn_dbu) + $macro_halo_um}]]
}
set syndrome_sides [lsort -real -index 0 $syndrome_sides]
foreach {west east} $syndrome_sides {
    lassign $west - channel_left bottom top
    set channel_right [lindex $east 0]
    set inside {}
    foreach x [concat $core_pairs [lmap pair $edge_pairs {lindex $pair 0}]] {
        if {$x >= $channel_left && $x + $strap_pair <= $channel_right} { lappend inside $x }
    }
    set inside [lsort -real -unique $inside]
    foreach left [lrange $inside 0 end-1] right [lrange $inside 1 end] {
        set start [expr {($left + $right) / 2.0}]
        lappend edge_pairs [list $start $bottom $top]
        puts [format "syndrome channel %.2f to %.2f um: pair at %.3f um" $channel_left $channel_right $start]
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
            -pitch $core_strap_pitch_um -offset [expr {$start - $core_x0 + $strap_width / 2}] -number_of_straps 1
    }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The 128x64 macros draw their current through short M4 bars, so their own M5 straps stand at
# a fraction of the core pitch. They lie in the open south part, away from the soft channel.
define_pdn_grid -name syndrome -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo_um]
add_pdn_stripe -grid syndrome -layer M5 -width 0.12 -spacing 0.072 -pitch $syndrome_strap_pitch_um -offset 0.3
add_pdn_connect -grid syndrome -layers {M4 M5}
add_pdn_connect -grid syndrome -layers {M5 M6}

# The 64x256 macros get M5 straps at half the core pitch over themselves only, which leaves the
# soft channel between the columns at the core pitch for its signals. The grid keeps no halo
# above and below a macro: with one there, each macro's straps stopped short of the other's
# halo at the stacked gap, and one VDD and one VSS bar of each macro met no strap.
define_pdn_grid -name state -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo [list $macro_halo_um 0 $macro_halo_um 0]
add_pdn_stripe -grid state -layer M5 -width 0.12 -spacing 0.072 -pitch $state_strap_pitch_um -offset 0.3
add_pdn_connect -grid state -layers {M4 M5}
add_pdn_connect -grid state -layers {M5 M6}

pdngen

# Cut each rail-end pair back to the rows beside its macro: its M5 shapes are clipped to that
# span, and its vias and via-stack shapes outside the span are removed.
set clipped 0
foreach pair $edge_pairs {
    lassign $pair start bottom top
    set x0 [expr {round(($start - 0.01) * $pdn_dbu)}]
    set x1 [expr {round(($start + $strap_pair + 0.01) * $pdn_dbu)}]
    set y0 [expr {round($bottom * $pdn_dbu)}]
    set y1 [expr {round($top * $pdn_dbu)}]
    foreach net_name {VDD VSS} {
        foreach swire [[$pdn_block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    # vias and the M3 and M4 landing shapes of the via stacks
                    set mid [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$mid < $y0 || $mid > $y1} { odb::dbSBox_destroy $box; incr clipped }
                } else {
                    set low [expr {max([$box yMin], $y0)}]
                    set high [expr {min([$box yMax], $y1)}]
                    if {$low == [$box yMin] && $high == [$box yMax]} continue
                    set layer [$box getTechLayer]
                    set bx0 [$box xMin]
                    set bx1 [$box xMax]
                    odb::dbSBox_destroy $box
                    incr clipped
                    if {$high > $low} { odb::dbSBox_create $swire $layer $bx0 $low $bx1 $high STRIPE }
                }
            }
        }
    }
}
puts "rail-end pairs: [llength $edge_pairs], shapes clipped or removed: $clipped"
