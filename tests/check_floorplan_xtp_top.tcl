source flow/platform.tcl
source flow/settings/xtp_top.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/xtp_top/5_place.odb"}]
if {![file exists $database]} {
    puts "FAIL: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# a case under tests/cases damages the layout before the checks, to show that they catch it
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set misses 0
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: [uplevel 1 [list subst $message]]"
        incr ::misses
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# outline
set aspect [expr {$width / $height}]
expect {abs($aspect - $aspect_ratio) <= 0.05 * $aspect_ratio} {aspect $aspect against $aspect_ratio}

# macros: the slices in one row, channels, orientations, buffers side by side at the east edge facing west
set slices {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set orientation [$inst getOrient]
    expect {$orientation in {R0 MY}} {[$inst getName] is placed $orientation}
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} {[$inst getName] is [$inst getPlacementStatus]}
    switch $master {
        xtp_slice { lappend slices [list [um [[$inst getBBox] xMin]] $inst] }
        fakeram_256x128 { lappend buffers $inst }
    }
}
expect {[llength $slices] == $block_count} {[llength $slices] slices placed}
expect {[llength $buffers] == 2} {[llength $buffers] rebuild buffers placed}
set slices [lmap pair [lsort -real -index 0 $slices] {lindex $pair 1}]
set row_y [[lindex $slices 0] getLocation]
for {set index 0} {$index < [llength $slices]} {incr index} {
    set inst [lindex $slices $index]
    expect {[lindex [$inst getLocation] 1] == [lindex $row_y 1]} {[$inst getName] is out of the row}
    expect {[string map {\\ {}} [$inst getName]] eq "u_slice$index"} {[$inst getName] stands at place $index of the row}
    if {$index > 0} {
        set channel [um [expr {[[$inst getBBox] xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
        expect {$channel > 0 && $channel <= 12.0} {channel of $channel um before [$inst getName]}
    }
}
set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers]
foreach inst $buffers {
    expect {[$inst getOrient] eq "R0"} {[$inst getName] pins face [expr {[$inst getOrient] eq "MY" ? "east" : "elsewhere"}]}
    expect {[[$inst getBBox] yMax] <= [[[lindex $slices 0] getBBox] yMin]} {[$inst getName] is not below the slice row}
    expect {[[$inst getBBox] yMin] == [[[lindex $buffers 0] getBBox] yMin]} {[$inst getName] is not beside the other buffer}
}
expect {[[[lindex $buffers end] getBBox] xMax] == [$die xMax]} {[[lindex $buffers end] getName] is off the east edge}
set ram_gap [um [expr {[[[lindex $buffers end] getBBox] xMin] - [[[lindex $buffers 0] getBBox] xMax]}]]
expect {abs($ram_gap - $ram_gap_um) < 0.05} {gap of $ram_gap um between the rebuild buffers against $ram_gap_um}

# pins: interface sides, the clock mid-south, each slice's soft bits above that slice
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set sides {sx_* north hs0_* west hs1_* west rb_* east reg_* south clk south rst_n south pclk south prst_n south scan_* south}
set top_layer [$tech findLayer [lindex $signal_layers end]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    expect {$wanted ne ""} {pin $name has no side}
    expect {[side $bterm] eq $wanted} {pin $name is on the [side $bterm] side, not $wanted}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            expect {[[$box getTechLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} {pin $name on [[$box getTechLayer] getName]}
        }
    }
    if {[regexp {^sx_(llr|ext)_data\[(\d+)\]$} $name -> kind bit]} {
        set slice [lindex $slices [expr {$bit / 256}]]
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        expect {$x >= [[$slice getBBox] xMin] && $x <= [[$slice getBBox] xMax]} {pin $name is not above [$slice getName]}
    }
}
set clock_x [um [[[$block findBTerm clk] getBBox] xMin]]
expect {abs($clock_x - $width / 2) <= 1.0} {clk at $clock_x um on a south edge of $width um}

# routing layers
expect {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= [$top_layer getRoutingLevel]} \
    {signals route up to layer [$block getMaxRoutingLayer]}
expect {[$top_layer getName] eq "M7"} {signal layers end at [$top_layer getName]}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        expect {[[$shape getTechLayer] getRoutingLevel] <= [$top_layer getRoutingLevel]} {[$net getName] routed on [[$shape getTechLayer] getName]}
    }
}

# soft exchange port registers within reach of their pins
proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

# the first register behind an input or the last ahead of an output, through buffers
proc port_register {net input depth} {
    foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {$depth > 0 && [is_buffer $inst]} {
            foreach next [$inst getITerms] {
                if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    set found [port_register [$next getNet] $input [expr {$depth - 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# pins on a net and, through up to depth buffers or inverters, on the nets that they drive
proc port_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$depth > 0 && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[[$output getNet] getITerms] {*}[port_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set registers 0
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {![string match sx_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set inst [port_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 4]
    if {$inst eq ""} continue
    incr registers
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set distance [um [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2) + abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2)}]]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pair "[$bterm getName] and [$inst getName]"
    }
}
expect {$registers >= 2048} {$registers soft exchange port registers found}
expect {$farthest <= $north_strip_max_um} {$farthest_pair lie $farthest um apart}
puts [format "soft exchange port registers: %d, farthest %.1f um from its pin" $registers $farthest]

# each slice's soft launch registers of the controls, driving the slice's pins from just above it
set launch_reach_um 15.0
set launched 0
set launch_farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_soft_launch(\d)\.(valid|extrinsic|slot|refuse|syn_zero|group|beat)_q} [$inst getName] -> index]} continue
    if {![is_register $inst]} continue
    incr launched
    set slice [$block findInst u_slice$index]
    set q [$inst findITerm QN]
    set far 0.0
    set driven 0
    foreach load [concat [[$q getNet] getITerms] [port_loads [$q getNet] 2]] {
        if {[$load getInst] ne $slice} continue
        incr driven
        lassign [$load getAvgXY] found x y
        set box [$inst getBBox]
        set far [um [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
    }
    expect {$driven == 1} {[$inst getName] drives $driven pins of u_slice$index}
    if {$far > $launch_farthest} {
        set launch_farthest $far
        set launch_pair "[$inst getName] and its pin of u_slice$index"
    }
}
expect {$launched == 14 * $block_count} {$launched soft launch registers of the controls found}
expect {$launch_farthest <= $launch_reach_um} {$launch_pair lie $launch_farthest um apart}
puts [format "soft launch registers: %d, farthest %.1f um from its slice pin" $launched $launch_farthest]

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: passed"
