set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc bus {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        set bit_name [$bterm getName]
        if {[string first "$name\[" $bit_name] == 0 && [regexp {\[(\d+)\]$} $bit_name -> index]} {
            lappend bits [list $index $bit_name]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Outline from the area of every instance, macros included, with each flop already counted as
# its scan twin. This is the figure that report_design_area gives over the core.
set cell_area 0.0
set macro_area 0.0
set scan_extra [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_L]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_L]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[string match DFFHQN* [$master getName]]} {
            set cell_area [expr {$cell_area + $scan_extra}]
        }
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set width [expr {sqrt($core_area / $aspect_ratio)}]

# the soft channel between the two state columns sets a floor under the width
set state_master [$db findMaster fakeram7_64x256]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]
set narrowest [expr {2 * $state_width + $soft_channel_min_um}]
if {$width < $narrowest} {
    puts [format "outline: %.1f um wide at %.0f%% leaves a soft channel of %.1f um, so the width is %.1f um" \
        $width [expr {100 * $utilization}] [expr {$width - 2 * $state_width}] $narrowest]
    set width $narrowest
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($width * $aspect_ratio / $row_height) * $row_height}]

# the outer rails need a row of space to reach the straps
set core_margin $row_height
set height [expr {$height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $core_margin $width [expr {$height - $core_margin}]] -site $site
puts [format "outline %.3f x %.3f um: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $width $height \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * ($height - 2 * $core_margin))}]]
source $platform_dir/openRoad/make_tracks.tcl

# a macro's M4 pins stand on M4 tracks when its origin is on the 48 nm grid
proc place_on_track {inst x y orientation} {
    set y [expr {floor($y / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Soft state: two columns flush with the west and east edges, pins facing the central channel.
# A lane reads and writes the same half of both pairs, so those two macros face each other
# across the channel: pair 0 in the west column, pair 1 in the east, first halves on top.
# Stacked macros keep a gap of a few M4 tracks, since the lower one's top pin ends at its edge.
set state [macros_of fakeram7_64x256]
set state_top [expr {$height - $soft_band_um}]
foreach inst $state index {0 1 2 3} {
    set row [expr {$index % 2}]
    set y [expr {$state_top - ($row + 1) * $state_height - $row * $state_gap_um}]
    if {$index / 2 == 0} {
        place_on_track $inst 0 $y MY
    } else {
        place_on_track $inst [expr {$width - $state_width}] $y R0
    }
}
set channel_left $state_width
set channel_right [expr {$width - $state_width}]
set state_bottom [expr {$state_top - 2 * $state_height - $state_gap_um}]
puts [format "soft channel %.2f um wide" [expr {$channel_right - $channel_left}]]

# syndrome: two facing pairs in the south part, each pair around its own channel
set syndrome [macros_of fakeregfile_128x64]
set syndrome_master [[lindex $syndrome 0] getMaster]
set syndrome_width [expr {[$syndrome_master getWidth] / double($dbu)}]
set syndrome_height [expr {[$syndrome_master getHeight] / double($dbu)}]
set syndrome_y [expr {($state_bottom - $syndrome_height) / 2}]
foreach inst $syndrome index {0 1 2 3} {
    set center [expr {$width * (1 + 2 * ($index / 2)) / 4.0}]
    if {$index % 2 == 0} {
        set x [expr {$center - $syndrome_channel_um / 2 - $syndrome_width}]
        place_on_track $inst [expr {round($x / $site_width) * $site_width}] $syndrome_y MY
    } else {
        set x [expr {$center + $syndrome_channel_um / 2}]
        place_on_track $inst [expr {round($x / $site_width) * $site_width}] $syndrome_y R0
    }
}

# taps, with rows cut back around each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# the lanes and the macros' hold buffers share the soft channel
create_blockage -region [list $channel_left $state_bottom $channel_right $state_top] -max_density $channel_density

# pins spread evenly along an edge on tracks of the vertical pin layer
proc place_edge {names y} {
    set layer [lindex $::pin_layers 1]
    set pitch 0.048
    set offset 0.012
    set tracks [expr {int(($::width - 2 * $offset) / $pitch)}]
    set count [llength $names]
    set k 0
    foreach name $names {
        set track [expr {int(($k + 0.5) * $tracks / $count)}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$offset + $track * $pitch}] $y] \
            -pin_size {0.024 0.096} -force_to_die_boundary
        incr k
    }
}

# north: each LLR nibble beside the extrinsic nibble of the same position, controls in the middle
set north {}
for {set j 0} {$j < 64} {incr j} {
    if {$j == 32} {
        lappend north soft_valid soft_extrinsic soft_slot soft_refuse soft_syn_zero {*}[bus soft_group] \
            {*}[bus soft_beat] soft_ready ext_valid
    }
    foreach bit {0 1 2 3} {
        lappend north soft_llr\[[expr {4 * $j + $bit}]\]
    }
    foreach bit {0 1 2 3} {
        lappend north ext_data\[[expr {4 * $j + $bit}]\]
    }
}
place_edge $north $height

# south: commands and read data interleaved by bit, clock in the middle, one scan pair in each tenth
set south [concat cmd0_valid [bus cmd0_group] [bus cmd0_word] cmd0_fresh cmd1_valid [bus cmd1_group] [bus cmd1_word] cmd1_fresh]
for {set bit 0} {$bit < 64} {incr bit} {
    if {$bit == 32} {
        lappend south clk rst_n $scan_enable_port
    }
    lappend south cmd0_data\[$bit\] cmd1_data\[$bit\] rd_data\[$bit\]
}
lappend south rd_valid {*}[bus rd_group] {*}[bus rd_word] rd_data_valid {*}[bus wr_valid] {*}[bus wr_nonzero] {*}[bus soft_lanes]
set scan_in_bits [bus $scan_in_port]
set scan_out_bits [bus $scan_out_port]
set chains [llength $scan_in_bits]
set length [llength $south]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {round(($chain + 0.5) * $length / $chains)}]
    set south [linsert $south $at [lindex $scan_in_bits $chain] [lindex $scan_out_bits $chain]]
}
place_edge $south 0

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "no edge given for pin [$bterm getName]"
    }
}

# soft port registers kept in a band along the north edge
proc port_registers {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found {*}[registers_after [$bterm getNet] 2]
        } else {
            lappend found {*}[registers_before [$bterm getNet] 2]
        }
    }
    return [lsort -unique $found]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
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
        if {$depth > 0 && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [registers_before [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return {}
}

set band_registers {}
foreach pattern $band_ports {
    lappend band_registers {*}[port_registers $pattern]
}
set band_registers [lsort -unique $band_registers]
set band [odb::dbRegion_create $block soft_band]
odb::dbBox_create $band 0 [um [expr {$height - $soft_band_um}]] [um $width] [um [expr {$height - $core_margin}]]
set band_group [odb::dbGroup_create $band soft_band]
foreach inst $band_registers {
    $band_group addInst $inst
}
puts "soft band: [llength $band_registers] registers"
