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

# The VDD array's east column stands a quarter pitch in from the east edge and its first row half
# a pitch up from the south edge; the VSS array is offset from it. Every bump whose pad lies inside
# the die is fed, at points along each M9 strap under the pad.
set vdd_x [expr {fmod($width - $bump_pitch_um / 4.0, $bump_pitch_um)}]
set vdd_y [expr {$bump_pitch_um / 2.0}]
set points {}
foreach net {VDD VSS} shift [list 0.0 $bump_offset_um] {
    set straps [straps $net]
    set count 0
    for {set y [expr {fmod($vdd_y + $shift, $bump_pitch_um)}]} {$y + $half <= $height} {set y [expr {$y + $bump_pitch_um}]} {
        if {$y - $half < 0} continue
        for {set x [expr {fmod($vdd_x + $shift, $bump_pitch_um)}]} {$x + $half <= $width} {set x [expr {$x + $bump_pitch_um}]} {
            if {$x - $half < 0} continue
            set fed 0
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                set strap_width [expr {$x2 - $x1}]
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
            incr count
        }
    }
    puts "$net: $count bumps, [llength [dict get $points $net]] feed points"
}

# sign-off sources
set toml [open $build/bumps.toml w]
puts $toml "# the bump feed points of the top's grid, written by flow/bumps_xtp_top.tcl (make top-bumps)"
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
    set rows [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $toml "$net = \[\n    [join $rows ",\n    "],\n\]"
}
close $toml

# The same feed points for the grid analysis, one file a net: x and y in um, then the size of the
# source's square, which the analysis reads in database units, and the rail's voltage.
foreach net {VDD VSS} volts [list $supply_v 0.0] {
    set vsrc [open $build/bumps_$net.vsrc w]
    foreach point [dict get $points $net] {
        puts $vsrc [format "%.3f,%.3f,%d,%.3f" {*}$point [expr {round($strap_width * $dbu)}] $volts]
    }
    close $vsrc
}
