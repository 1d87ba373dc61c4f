source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set out $::env(HANDOFF)
set_thread_count $threads
file mkdir $out

read_db $build/9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Top supply pins. The top is fed at its bumps, so each bump becomes a pin on the M9 strap under
# its pad. The bumps are read back from the feed points that sign-off uses (five or more points
# along each strap under a pad), so the pins and the analysed sources cannot drift apart. The
# pins are added in this session only and the database is not written.
if {[info exists bump_size_um]} {
    set toml [open $build/bumps.toml]
    set points {}
    set net ""
    while {[gets $toml line] >= 0} {
        if {[regexp {^(\w+) = \[} $line -> net]} continue
        if {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
            dict lappend points $net [list $layer $x $y]
        }
    }
    close $toml

    foreach net_name {VDD VSS} {
        if {![dict exists $points $net_name]} {
            error "$build/bumps.toml gives no feed point on $net_name"
        }
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]

        # the feed points, grouped by the strap under them
        set on_strap {}
        foreach point [dict get $points $net_name] {
            lassign $point layer_name x y
            set found ""
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                    if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                        set found $box
                        break
                    }
                }
                if {$found ne ""} break
            }
            if {$found eq ""} {
                error "$net_name feed point ($x, $y) on $layer_name is on no strap of the net"
            }
            dict lappend on_strap $found $y
        }

        # Points on one strap more than a pad apart belong to different bumps. Each pin covers the
        # strap's width over the pad's height around the middle of its points.
        set pins 0
        dict for {box heights} $on_strap {
            set heights [lsort -real $heights]
            set groups [list [list [lindex $heights 0]]]
            foreach y [lrange $heights 1 end] {
                if {$y - [lindex $groups end end] > $bump_size_um} {
                    lappend groups [list $y]
                } else {
                    lset groups end [concat [lindex $groups end] $y]
                }
            }
            foreach group $groups {
                set middle [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
                set low [expr {max([$box yMin], round(($middle - $bump_size_um / 2.0) * $dbu))}]
                set high [expr {min([$box yMax], round(($middle + $bump_size_um / 2.0) * $dbu))}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
        puts "$net_name: $pins pins on the straps under the bumps"
    }
}

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# pin table: edge, layer and centre of every pin, supply pins by their shapes
set table [open $out/${design}_pins.csv w]
puts $table "pin,direction,use,edge,layer,x_um,y_um,width_um,height_um"
set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set distances [list \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set edge area
            }
            lappend rows [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [string tolower [$bterm getSigType]] $edge [[$box getTechLayer] getName] $x $y \
                [um [$box getDX]] [um [$box getDY]]]
        }
    }
}
puts $table [join [lsort -dictionary $rows] \n]
close $table
puts [format "%s: %.3f x %.3f um, %d pin shapes" $design [um [$die dx]] [um [$die dy]] [llength $rows]]
