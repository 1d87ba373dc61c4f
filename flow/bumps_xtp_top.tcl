source flow/common.tcl

load_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set half [expr {$bump_size_um / 2.0}]

# M9 straps of a net, as {x1 y1 x2 y2} in um
proc straps {net_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
        }
    }
    return $found
}

# The VDD array starts half a pitch in from the die corner and the VSS array is offset from it.
# Every bump whose pad lies inside the die is fed, at points along each M9 strap under the pad.
set points {}
set pads {}
foreach net {VDD VSS} start [list [expr {$bump_pitch_um / 2}] [expr {$bump_pitch_um / 2 + $bump_offset_um}]] {
    set straps [straps $net]
    set count 0
    for {set y $start} {$y + $half <= $height} {set y [expr {$y + $bump_pitch_um}]} {
        for {set x $start} {$x + $half <= $width} {set x [expr {$x + $bump_pitch_um}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                set low [expr {max($y1, $y - $half)}]
                set high [expr {min($y2, $y + $half)}]
                if {$x2 < $x - $half || $x1 > $x + $half || $high <= $low} continue
                for {set k 0} {$k < 5} {incr k} {
                    dict lappend points $net [list [expr {($x1 + $x2) / 2}] [expr {$low + ($k + 0.5) * ($high - $low) / 5}]]
                }
                set fed 1
            }
            if {!$fed} {
                error "$net bump at ($x, $y) has no M9 strap under it"
            }
            dict lappend pads $net [list $x $y]
            incr count
        }
    }
    puts "$net: $count bumps, [llength [dict get $points $net]] feed points"
}

# sign-off sources
set toml [open $build/bumps.toml w]
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
    set rows [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $toml "$net = \[\n    [join $rows ",\n    "],\n\]"
}
close $toml

# the same pads for the grid analysis: x, y, pad size and the rail's voltage, one file a net
foreach net {VDD VSS} volts [list $supply_v 0.0] {
    set vsrc [open $build/bumps_$net.vsrc w]
    foreach pad [dict get $pads $net] {
        puts $vsrc [format "%.3f,%.3f,%.3f,%.3f" {*}$pad $bump_size_um $volts]
    }
    close $vsrc
}
