# Each slice's soft launch registers of the controls stand fixed in a row just above the slice,
# each over the pin that it drives, so that the slice's soft_valid and its qualifiers arrive from
# a register a few microns away. This runs on the placed top: the scan stage makes each scan
# twin anew, which loses a placement made in the floorplan. Only the fixed cells of the row
# count as taken, and the next legalization moves the rest out of the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height_dbu [expr {round(0.270 * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        lappend slices [list [lindex [$inst getLocation] 0] $inst]
    }
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
set slice_top 0
foreach inst $slices {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
}

# the second row above the slices' halo, whatever the orientation of its cells
set launch_row ""
set wanted [expr {$slice_top + round($macro_halo_um * $dbu) + $row_height_dbu}]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $wanted && ($launch_row eq "" || $y < [lindex [$launch_row getOrigin] 1])} {
        set launch_row $row
    }
}
if {$launch_row eq ""} {
    error "no row above the slices for the soft launch registers"
}
set launch_y [lindex [$launch_row getOrigin] 1]
set site_dbu [$launch_row getSpacing]
set launch_step [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] + 2 * $site_dbu}]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == $launch_y} {
        lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
proc launch_free {x width} {
    foreach span $::taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set launch_pins {valid_q soft_valid extrinsic_q soft_extrinsic slot_q soft_slot refuse_q soft_refuse syn_zero_q soft_syn_zero}
for {set bit 0} {$bit < 2} {incr bit} { lappend launch_pins "group_q\\\[$bit\\\]" "soft_group\[$bit\]" }
for {set bit 0} {$bit < 7} {incr bit} { lappend launch_pins "beat_q\\\[$bit\\\]" "soft_beat\[$bit\]" }
set launched 0
for {set index 0} {$index < [llength $slices]} {incr index} {
    set slice [lindex $slices $index]
    foreach {register pin} $launch_pins {
        set inst NULL
        foreach suffix {{$_DFF_P_} {$_SDFF_PN0_}} {
            if {$inst eq "NULL"} {
                set inst [$block findInst "u_soft_launch$index.$register$suffix"]
            }
        }
        if {$inst eq "NULL"} {
            error "no soft launch register $register for slice $index"
        }
        lassign [[$slice findITerm $pin] getAvgXY] found want
        if {!$found} {
            error "no place for pin $pin of [$slice getName]"
        }
        set x0 [lindex [$launch_row getOrigin] 0]
        set x [expr {$x0 + round(double($want - $x0 - $launch_step / 2) / $site_dbu) * $site_dbu}]
        for {set step 0} {![launch_free $x $launch_step]} {incr step} {
            set x [expr {$x + ($step % 2 ? -1 : 1) * ($step + 1) * $site_dbu}]
        }
        $inst setPlacementStatus PLACED
        $inst setOrient [$launch_row getOrient]
        $inst setLocation $x $launch_y
        $inst setPlacementStatus FIRM
        lappend taken [list $x [expr {$x + $launch_step}]]
        incr launched
    }
}
puts "soft launch registers: $launched fixed above their slices at y [expr {$launch_y / double($dbu)}] um"

# A soft exchange port whose register the placer left further from its pin than the north
# strip allows gets that register moved under its pin, and the next legalization puts it on a
# free site there. The register behind sx_llr_ready lay 66.7 um away and the one behind
# sx_llr_beat[0] 63.6 um (run top-route4), pulled south by their logic.
proc port_register {net input depth} {
    foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DF* $master]} { return $inst }
        if {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach next [$inst getITerms] {
                if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    set found [port_register [$next getNet] $input [expr {$depth - 1}]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}
set core_top [[$block getCoreArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match sx_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set inst [port_register [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 4]
    if {$inst eq "" || [$inst isFixed]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {(abs($pin_x - ([$box xMin] + [$box xMax]) / 2) + abs([$pin yMin] - [$box yMax])) / double($dbu)}]
    if {$distance <= $north_strip_max_um - 10.0} continue
    $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$core_top - 4 * $row_height_dbu}]
    puts [format "port register %s moved under %s from %.1f um away" [$inst getName] [$bterm getName] $distance]
    incr moved
}
puts "port registers moved under their pins: $moved"

# The soft port's copies of the owner register, with the gates of their own hold loop, go beside
# the tracker's owner register, where their next state is formed. The placer pulled owner_valid
# into the north strip among its loads while its next-state gates stayed south, and that loop
# crossed the slice row three times (-180.9 ps at global route).
proc logic_cone {inst forward depth} {
    set found {}
    set front [list $inst]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach term [$cell getITerms] {
                if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
                if {$forward ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
                if {[[$term getMTerm] getName] in {CLK SI SE}} continue
                set net [$term getNet]
                set others [expr {$forward ? [$net getITerms] : [list [$net getFirstOutput]]}]
                foreach other $others {
                    if {$other eq "NULL" || $other eq $term} continue
                    if {$forward && ![$other isInputSignal]} continue
                    set neighbour [$other getInst]
                    if {[[$neighbour getMaster] isBlock] || [string match *DF* [[$neighbour getMaster] getName]]} continue
                    if {$neighbour ni $found} {
                        lappend found $neighbour
                        lappend next $neighbour
                    }
                }
            }
        }
        set front $next
    }
    return $found
}
set tracker_owner [$block findInst {u_tracker.owner_valid$_SDFFE_PN0P_}]
if {$tracker_owner eq "NULL"} {
    error "no tracker owner register"
}
lassign [$tracker_owner getLocation] owner_x owner_y
set loop_cells 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match {u_soft_port.owner_*} [$inst getName]] || ![string match *DF* [[$inst getMaster] getName]]} continue
    set backward [logic_cone $inst 0 8]
    set loop {}
    foreach cell [logic_cone $inst 1 8] {
        if {$cell in $backward} { lappend loop $cell }
    }

    # A loop gate that also feeds logic outside the loop keeps a clone where it stood, which
    # takes those loads. Moved alone, it took the north strip's use of the same term south and
    # back north again. The loop is walked from the register, so a clone's driver is cloned first.
    set clone_of {}
    foreach cell $loop {
        set output [lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set outside {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $loop && [$load getInst] ne $inst} { lappend outside $load }
        }
        if {![llength $outside]} continue
        set name "[$cell getName]_north"
        set clone [odb::dbInst_create $block [$cell getMaster] $name]
        lassign [$cell getLocation] cell_x cell_y
        $clone setLocation $cell_x $cell_y
        $clone setPlacementStatus PLACED
        foreach term [$cell getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [dict exists $clone_of [[$driver getInst] getName]]} {
                set net [dict get $clone_of [[$driver getInst] getName]]
            }
            [$clone findITerm [[$term getMTerm] getName]] connect $net
        }
        set clone_net [odb::dbNet_create $block "${name}_net"]
        [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
        foreach load $outside {
            $load disconnect
            $load connect $clone_net
        }
        dict set clone_of [$cell getName] $clone_net
        incr clones
    }
    foreach cell [concat [list $inst] $loop] {
        $cell setLocation $owner_x $owner_y
    }
    incr loop_cells [llength $loop]
    puts "owner copy [$inst getName] and [llength $loop] loop cells moved beside the tracker's owner register"
}
puts "owner copies: $loop_cells loop cells moved, $clones cloned for their other loads"
global_connect
