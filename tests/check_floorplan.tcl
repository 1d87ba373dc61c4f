source flow/platform.tcl
source $::env(SETTINGS)
read_lef $tech_lef
foreach lef [concat [cell_lefs $flavors] [macro_lefs $macros]] {
    read_lef $lef
}
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set misses 0

proc miss {text} {
    puts "MISS $text"
    incr ::misses
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# utilization as report_design_area counts it: every instance, macros included, over the core
set instance_area 0.0
set macros_placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros_placed $inst
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * $instance_area / $core_area}]
set target [expr {100.0 * $utilization}]
set width [um [$die dx]]
puts [format "utilization %.1f%% of %.1f um2 of core (target %.0f%%), outline %.2f x %.2f um" \
    $used $core_area $target $width [um [$die dy]]]
if {abs($used - $target) > 2.0} {
    miss [format "utilization %.1f%% lies more than 2 points from the target %.0f%%" $used $target]
}
set ratio [expr {[um [$die dy]] / $width}]
if {abs($ratio - $aspect_ratio) > 0.02} {
    miss [format "height over width is %.3f, not %.1f" $ratio $aspect_ratio]
}

# macros: inside the core, R0 or MY, fixed, with a clear halo
foreach inst $macros_placed {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        miss "macro orientation of [$inst getName] is [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        miss "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "macro [$inst getName] leaves the core"
    }
}
set halo [expr {round($macro_halo_um * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros_placed {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            miss "[$inst getName] lies in the halo of [$macro getName]"
        }
    }
}

# stacked macros keep the gap between them, which the halo rule above does not see
set gap [expr {round($state_gap_um * $dbu)}]
foreach lower $macros_placed {
    set low [$lower getBBox]
    foreach upper $macros_placed {
        set high [$upper getBBox]
        if {$upper eq $lower || [$high xMax] <= [$low xMin] || [$high xMin] >= [$low xMax]} continue
        if {[$high yMin] < [$low yMin] || ([$high yMin] == [$low yMin] && [string compare [$upper getName] [$lower getName]] < 0)} continue
        set space [expr {[$high yMin] - [$low yMax]}]
        if {$space < $gap} {
            miss [format "macros %s and %s stand %.3f um apart in one column, less than the gap of %.3f um" \
                [$lower getName] [$upper getName] [um $space] $state_gap_um]
        }
    }
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    miss "$unconnected supply pins are on no net"
}

# every macro supply bar joined from a strap above by a via of its own net
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getBottomLayer]
}

set net_vias {}
foreach inst $macros_placed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL" || [dict exists $net_vias $net]} continue
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias [list [via_bottom $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set net_vias $net $vias
    }
}
set bars 0
set bars_open 0
foreach inst $macros_placed {
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set nearby {}
        foreach via [dict get $net_vias $net] {
            lassign $via layer x0 y0 x1 y1
            if {$x0 < [$outline xMax] && $x1 > [$outline xMin] && $y0 < [$outline yMax] && $y1 > [$outline yMin]} {
                lappend nearby $via
            }
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape bar_layer bar
            incr bars
            set joined 0
            foreach via $nearby {
                lassign $via layer x0 y0 x1 y1
                if {$layer eq $bar_layer && $x0 < [$bar xMax] && $x1 > [$bar xMin] && $y0 < [$bar yMax] && $y1 > [$bar yMin]} {
                    set joined 1
                    break
                }
            }
            if {$joined} continue
            incr bars_open
            if {$bars_open <= 8} {
                miss [format "%s bar of %s on %s at (%.3f, %.3f) um meets no via of %s from above" \
                    [[$iterm getMTerm] getName] [$inst getName] [$bar_layer getName] \
                    [um [expr {([$bar xMin] + [$bar xMax]) / 2.0}]] [um [expr {([$bar yMin] + [$bar yMax]) / 2.0}]] \
                    [$net getName]]
            }
        }
    }
}
puts "macro supply bars: $bars checked, $bars_open meet no via"

# pins on their interface's edge, and no layer above the top one
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $pin_sides {
        if {[matches $patterns $name]} {
            set side $edge
        }
    }
    if {$side eq ""} {
        miss "pin $name belongs to no interface"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set at [dict get {north yMax south yMin east xMax west xMin} $side]
            if {abs([$box $at] - [$die $at]) > 0} {
                miss "pin $name is not on the $side edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "pin $name is on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                miss "supply wire of [$net getName] on [$layer getName], above $top_layer"
                break
            }
        }
    }
}
foreach layers [list $signal_layers $clock_layers] {
    if {[[$tech findLayer [lindex $layers 1]] getRoutingLevel] > $top_level} {
        miss "routing layers $layers reach above $top_layer"
    }
}

# soft port registers in the band along the north edge
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc registers_from_port {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] in {D Q QN}} {
                lappend found $inst
            }
        } elseif {$depth > 0 && [is_repeater $inst]} {
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                    lappend found {*}[registers_from_port [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# the legalizer may push a register a few rows out of the band
set band_floor [expr {[$die yMax] - round(($soft_band_um + 1.0) * $dbu)}]
set band_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![matches $band_ports $name] || [$bterm getNet] eq "NULL"} continue
    set registers [lsort -unique [registers_from_port [$bterm getNet] 3]]
    if {![llength $registers]} {
        puts "note: $name reaches its register through logic"
    }
    foreach inst $registers {
        incr band_count
        if {[[$inst getBBox] yMin] < $band_floor} {
            miss [format "port register %s of %s lies %.1f um below the north band" [$inst getName] $name \
                [um [expr {$band_floor - [[$inst getBBox] yMin]}]]]
        }
    }
}
puts "north band: $band_count port registers checked"

# scan chains from each scan output back to a scan input
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set net [[$gate findITerm [expr {[regexp {^ICG} [[$gate getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

proc driver_through_repeaters {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return [list register $inst]
        }
        if {![is_repeater $inst]} {
            return [list logic $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match "$scan_out_port\\\[*" [$bterm getName]]} continue
    set found [driver_through_repeaters [$bterm getNet]]
    if {[lindex $found 0] ne "register"} {
        miss "[$bterm getName] is driven by no scan flop"
        continue
    }
    set last [lindex $found 1]
    if {[matches $scan_sync_first [$last getName]]} {
        miss "chain to [$bterm getName] ends on the synchronizer stage [$last getName]"
    }
    set length 0
    set clocks {}
    while {[lindex $found 0] eq "register"} {
        set inst [lindex $found 1]
        incr length
        dict set clocks [clock_port $inst] 1
        if {$length > $scan_flops} break
        set found [driver_through_repeaters [[$inst findITerm SI] getNet]]
    }
    if {[lindex $found 0] ne "port" || ![string match "$scan_in_port\\\[*" [lindex $found 1]]} {
        miss "chain to [$bterm getName] does not start at a scan input"
    }
    if {$length > $scan_max_length} {
        miss "chain to [$bterm getName] holds $length flops, more than $scan_max_length"
    }
    if {[dict size $clocks] != 1} {
        miss "chain to [$bterm getName] mixes clocks [dict keys $clocks]"
    }
    puts "chain [$bterm getName]: $length flops on [dict keys $clocks]"
    incr chained $length
    incr chains
}
if {$chains != $scan_chains} {
    miss "$chains chains reach the scan outputs, not $scan_chains"
}
if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops are on chains"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: $chains chains, floorplan and scan targets hold"
exit 0
