set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc bus {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# soft exchange port registers: the first register behind each input, the last ahead of each output
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc registers_before {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list $inst]
        }
        if {$depth > 0 && [is_buffer $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [registers_before [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return {}
}

proc bterm_registers {bterm} {
    if {[$bterm getNet] eq "NULL"} {
        return {}
    }
    if {[$bterm getIoType] eq "INPUT"} {
        return [registers_after [$bterm getNet] 2]
    }
    return [registers_before [$bterm getNet] 2]
}

proc port_registers {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found {*}[bterm_registers $bterm]
        }
    }
    return [lsort -unique $found]
}

# sizes of the parts, with each flop already counted as its scan twin
set slices [instances_of xtp_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set rams [instances_of fakeram_256x128]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

set scan_extra [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [master_area $master]}]
        if {[string match DFFHQN* [$master getName]]} {
            set area [expr {$area + $::scan_extra}]
        }
    }
    return $area
}
set cell_area [cell_area [$block getInsts]]
set strip_registers [port_registers sx_*]
set strip_area [cell_area $strip_registers]

# Outline. The slice row sets the width and the aspect ratio the height; the north strip is as
# deep as its registers need, and the rebuild buffers stand side by side below the row.
set row_height 0.270
set x_grid 0.432
set row_width [expr {$block_count * $slice_width + ($block_count - 1) * $slice_channel_um}]
set strip_depth [snap_up [expr {max($north_strip_min_um, $strip_area / ($row_width * $north_strip_density))}] $row_height]
if {$strip_depth > $north_strip_max_um} {
    error "north strip needs $strip_depth um, more than $north_strip_max_um"
}
set ram_stack [expr {$ram_height + 2 * $macro_halo_um}]
set rest_area [expr {$cell_area - $strip_area}]
set width [expr {$row_width + 2 * $side_margin_um}]
set south [expr {max($ram_stack, $rest_area / $top_utilization / $width)}]
set height [expr {2 * $core_margin_um + $south + $slice_height + $macro_halo_um + $strip_depth}]
if {$width / $height < $aspect_ratio} {
    set width [expr {$height * $aspect_ratio}]
} else {
    set height [expr {$width / $aspect_ratio}]
}
set width [snap_up $width $x_grid]
set height [snap_up [expr {$height - 2 * $core_margin_um}] $row_height]
set height [expr {$height + 2 * $core_margin_um}]
set core_bottom $core_margin_um
set core_top [expr {$height - $core_margin_um}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_bottom $width $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# a macro's pins stand on the M4 and M5 tracks when its origin is on those grids
proc place_on_grid {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# slice row under the north strip, centred, one channel between neighbours
set row_top [expr {$core_top - $strip_depth}]
set row_y [expr {$core_bottom + floor(($row_top - $slice_height - $macro_halo_um - $core_bottom) / $row_height) * $row_height}]
set row_y [expr {floor($row_y / 0.048) * 0.048}]
set row_x [expr {($width - $row_width) / 2}]
set slice_x {}
foreach inst $slices {
    set x [snap [expr {$row_x + [llength $slice_x] * ($slice_width + $slice_channel_um)}] $x_grid]
    place_on_grid $inst $x $row_y R0
    lappend slice_x $x
}
set channels {}
for {set index 1} {$index < [llength $slice_x]} {incr index} {
    lappend channels [format %.3f [expr {[lindex $slice_x $index] - [lindex $slice_x [expr {$index - 1}]] - $slice_width}]]
}
set row_top [expr {$row_y + $slice_height}]

# Rebuild buffers side by side at the east edge, pins facing west. Their obstructions end at M4,
# so the eastern buffer's nets leave its pins in the gap on M5 and cross the western one on M6.
# They stand ram_row_gap_um below the slice row, since the specification keeps every channel
# between macros within 12 um: at the die's south edge they were 28.18 um below u_slice3 (run
# top-route9), the south part being as deep as its cells need.
set ram_x [expr {$width - $ram_width}]
set ram_y [expr {floor(($row_y - $ram_row_gap_um - $ram_height) / 0.048) * 0.048}]
if {$ram_y < $core_bottom + $macro_halo_um} {
    error "the rebuild buffers do not fit below the slice row"
}
foreach inst [lreverse $rams] {
    place_on_grid $inst $ram_x $ram_y R0
    set ram_x [expr {$ram_x - $ram_width - $ram_gap_um}]
}
set ram_top [expr {$ram_y + $ram_height + $macro_halo_um}]

set top_util [expr {100.0 * $cell_area / ($width * ($core_top - $core_bottom) - $block_count * $slice_width * $slice_height - [llength $rams] * $ram_width * $ram_height)}]
puts [format "outline %.3f x %.3f um, aspect %.3f: slices %.3f x %.3f um, channels %s um, north strip %.2f um, south part %.2f um" \
    $width $height [expr {$width / $height}] $slice_width $slice_height [join $channels /] $strip_depth [expr {$row_y - $core_bottom}]]
puts [format "top cells %.1f um2 (north strip %.1f um2), free area used %.1f%%" $cell_area $strip_area $top_util]

# taps, with rows cut back around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# pins on the tracks of the pin layers: horizontal on the west and east edges, vertical on the north and south
set horizontal_layer [lindex $pin_layers 0]
set vertical_layer [lindex $pin_layers 1]
proc track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

# the location is the pin's centre, half its length inside the die edge
proc place_at {name layer x y} {
    if {$layer eq $::vertical_layer} {
        set size {0.024 0.096}
        set y [expr {$y == 0 ? 0.048 : $y - 0.048}]
    } else {
        set size {0.096 0.024}
        set x [expr {$x == 0 ? 0.048 : $x - 0.048}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set along [expr {$layer eq $::vertical_layer ? $x : $y}]
    set edge [expr {$layer eq $::vertical_layer ? ($y < 1.0 ? 0 : $::height) : ($x < 1.0 ? 0 : $::width)}]
    dict set ::used_tracks "$edge [expr {round(($along - 0.012) / 0.048)}]" $name
}

# pins spread evenly over a span, each on the free track nearest its share, two tracks from any other
set used_tracks {}
proc place_span {names layer from to edge} {
    set count [llength $names]
    set tracks [expr {int(($to - $from) / 0.048)}]
    if {$tracks < 3 * $count} {
        error "[llength $names] pins do not fit between $from and $to um"
    }
    set k 0
    foreach name $names {
        set wanted [expr {round(([track [expr {$from + ($k + 0.5) * ($to - $from) / $count}]] - 0.012) / 0.048)}]
        for {set step 0} {$step < $tracks} {incr step} {
            set index [expr {$wanted + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
            if {![track_used $edge $index]} break
        }
        set at [expr {0.012 + $index * 0.048}]
        if {$layer eq $::vertical_layer} {
            place_at $name $layer $at $edge
        } else {
            place_at $name $layer $edge $at
        }
        incr k
    }
}

proc track_used {edge index} {
    foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        if {[dict exists $::used_tracks "$edge $neighbour"]} {
            return 1
        }
    }
    return 0
}

# north: each slice's LLR and extrinsic bits straight above the slice's own soft pins
proc pin_center_x {master name} {
    set mterm [$master findMTerm $name]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

for {set p 0} {$p < [llength $slices]} {incr p} {
    set x [lindex $slice_x $p]
    for {set bit 0} {$bit < 256} {incr bit} {
        set index [expr {256 * $p + $bit}]
        place_at sx_llr_data\[$index\] $vertical_layer [track [expr {$x + [pin_center_x $slice_master soft_llr\[$bit\]]}]] $height
        place_at sx_ext_data\[$index\] $vertical_layer [track [expr {$x + [pin_center_x $slice_master ext_data\[$bit\]]}]] $height
    }
}
set soft_controls [concat sx_llr_valid sx_llr_ready [bus sx_llr_group] sx_llr_slot sx_llr_mode [bus sx_llr_beat] \
    sx_ext_valid [bus sx_ext_group] sx_ext_slot [bus sx_ext_beat]]
set middle [expr {[llength $slices] / 2}]
set channel_left [expr {[lindex $slice_x [expr {$middle - 1}]] + $slice_width}]
place_span $soft_controls $vertical_layer $channel_left [lindex $slice_x $middle] $height

# west: both hard streams below the row, data bits of the two streams side by side, controls in the middle
set west {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit == 128} {
        foreach stream {hs0 hs1} {
            lappend west ${stream}_valid ${stream}_ready {*}[bus ${stream}_group] {*}[bus ${stream}_member] \
                {*}[bus ${stream}_beat] ${stream}_fail
        }
    }
    lappend west hs0_data\[$bit\] hs1_data\[$bit\]
}
place_span $west $horizontal_layer [expr {$core_bottom + 2.0}] [expr {$row_y - 2.0}] 0

# east: rebuilt sectors above the buffers, whose pins leave no room on their own edge
set east [concat rb_valid rb_ready [bus rb_group] rb_last rb_crc_ok [bus rb_data]]
place_span $east $horizontal_layer [expr {$ram_top + 2.0}] [expr {$row_top - 2.0}] $width

# south: each slice's scan pairs straight below the slice's own scan pins, the clock in the
# middle, the register port west of it and the resets, the scan enable and the top's chains east
proc scan_pairs {from to} {
    set pairs {}
    for {set bit $from} {$bit < $to} {incr bit} {
        lappend pairs $::scan_in_port\[$bit\] $::scan_out_port\[$bit\]
    }
    return $pairs
}
set chains_per_slice [expr {$scan_first_bit / $block_count}]
for {set bit 0} {$bit < $scan_first_bit} {incr bit} {
    set x [lindex $slice_x [expr {$bit / $chains_per_slice}]]
    set chain [expr {$bit % $chains_per_slice}]
    place_at $scan_in_port\[$bit\] $vertical_layer [track [expr {$x + [pin_center_x $slice_master $scan_in_port\[$chain\]]}]] 0
    place_at $scan_out_port\[$bit\] $vertical_layer [track [expr {$x + [pin_center_x $slice_master $scan_out_port\[$chain\]]}]] 0
}
set clock_x [track [expr {$width / 2}]]
place_at clk $vertical_layer $clock_x 0
set top_chains [expr {[llength [bus $scan_in_port]] - $scan_first_bit}]
set register_port [concat reg_req reg_wr [bus reg_addr] [bus reg_wdata] reg_ack [bus reg_rdata] reg_irq pclk prst_n]
set south_east [concat rst_n $scan_enable_port [scan_pairs $scan_first_bit [expr {$scan_first_bit + $top_chains}]]]
place_span $register_port $vertical_layer [lindex $slice_x 0] [expr {$clock_x - 2.0}] 0
place_span $south_east $vertical_layer [expr {$clock_x + 2.0}] [expr {[lindex $slice_x end] + $slice_width}] 0

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "no edge given for pin [$bterm getName]"
    }
}

# The soft exchange port registers need no region: each is tied to its pin above, and the timing-
# driven placer keeps them in the north strip. Regions there made the placer diverge (GPL-0305/0307).
puts "north strip: [llength $strip_registers] soft exchange port registers, [format %.1f $strip_area] um2"
