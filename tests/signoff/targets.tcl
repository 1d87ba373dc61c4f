source flow/common.tcl
set start [clock milliseconds]

# the specification's targets, set ahead of any case that changes them
set slice_utilization_pct 53.0
set slice_aspect 2.0
set top_aspect_band {1.2 1.4}
set channel_max_um 12.0
set slvt_max_pct 25.0
set ir_scale 1.25
set ir_limit_pct 3.0
set sram_mw {fakeram7_64x256 4.0 fakeregfile_128x64 2.5 fakeram_256x128 3.5}

# The slice's utilization passes from one point under its 53% to eight over, the band that the
# floorplan check allows the placed slice, and its aspect within 1%.
set slice_utilization_band {52.0 61.0}
set slice_aspect_tolerance 0.02

# the levels' shares of 0.4% and 2.0% at virus power, at 1.25 times that power
set ir_share_pct {xtp_slice 0.5 xtp_top 2.5}

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/measure/targets"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "floorplan cells clock"}]
set nets [expr {[info exists ::env(NETS)] ? $::env(NETS) : "VDD VSS"}]
file mkdir $out

# An input that cannot be read ends the session with exit code 2, and a missed target with 3,
# so that a crash (1) never reads as a result.
proc cannot_run {text} {
    puts "FAIL: $text"
    exit 2
}

if {![file exists $build/9_final.odb]} {
    cannot_run "$build/9_final.odb is missing"
}

# Timing needs the Liberty views, while the grid analysis runs without them, like the signoff
# run's: with Liberty read, the solver showed 200 mV of drop in the slice at no power at all.
if {"ir" in $checks && "clock" in $checks} {
    cannot_run "the clock figures and the drop need sessions of their own"
}
if {"ir" in $checks} {
    read_db $build/9_final.odb
} else {
    load_stage 9_final.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a case under tests/cases damages the layout or the limits here, to show that a miss is caught
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

set misses 0
proc target {name value limit pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    puts "$::design $name: $value, limit $limit: $verdict"
    if {!$pass} {
        incr ::misses
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# outline and macros
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros_placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros_placed $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

if {"floorplan" in $checks && $design eq "xtp_slice"} {
    set core [$block getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set used [expr {100.0 * $cell_area / $free}]
    lassign $slice_utilization_band low high
    target utilization [format "%.1f%% of %.0f um2 free" $used $free] \
        [format "%.0f%% (%.0f to %.0f)" $slice_utilization_pct $low $high] [expr {$used >= $low && $used <= $high}]

    set ratio [expr {$height / $width}]
    target aspect [format "1:%.3f (%.2f x %.2f um)" $ratio $width $height] [format "1:%.0f (1:%.2f to 1:%.2f)" $slice_aspect \
        [expr {$slice_aspect - $slice_aspect_tolerance}] [expr {$slice_aspect + $slice_aspect_tolerance}]] \
        [expr {abs($ratio - $slice_aspect) <= $slice_aspect_tolerance}]
}

if {"floorplan" in $checks && $design eq "xtp_top"} {
    set ratio [expr {$width / $height}]
    lassign $top_aspect_band low high
    target aspect [format "%.3f:1 (%.2f x %.2f um)" $ratio $width $height] "$low to $high" \
        [expr {$ratio >= $low && $ratio <= $high}]

    # Each slice is paired with the nearest macro that faces it on each side, so that a
    # channel is the gap between two edges that overlap, with no macro between them.
    set channels {}
    foreach inst $macros_placed {
        if {[[$inst getMaster] getName] ne "xtp_slice"} continue
        set box [$inst getBBox]
        set nearest {}
        foreach other $macros_placed {
            if {$other eq $inst} continue
            set facing [$other getBBox]
            set overlap_x [expr {min([$box xMax], [$facing xMax]) - max([$box xMin], [$facing xMin])}]
            set overlap_y [expr {min([$box yMax], [$facing yMax]) - max([$box yMin], [$facing yMin])}]
            if {$overlap_y > 0 && [$facing xMin] >= [$box xMin]} {
                set side east
                set gap [expr {[$facing xMin] - [$box xMax]}]
            } elseif {$overlap_y > 0} {
                set side west
                set gap [expr {[$box xMin] - [$facing xMax]}]
            } elseif {$overlap_x > 0 && [$facing yMin] >= [$box yMin]} {
                set side north
                set gap [expr {[$facing yMin] - [$box yMax]}]
            } elseif {$overlap_x > 0} {
                set side south
                set gap [expr {[$box yMin] - [$facing yMax]}]
            } else {
                continue
            }
            if {![dict exists $nearest $side] || $gap < [lindex [dict get $nearest $side] 1]} {
                dict set nearest $side [list $other $gap]
            }
        }
        dict for {side found} $nearest {
            lassign $found other gap
            set pair [lsort [list [$inst getName] [$other getName]]]
            dict set channels $pair $gap
        }
    }
    if {![dict size $channels]} {
        target channels "no macro faces a slice" "$channel_max_um um" 0
    }
    dict for {pair gap} $channels {
        target "channel [join $pair { to }]" [format "%.2f um" [um $gap]] "$channel_max_um um" \
            [expr {$gap > 0 && [um $gap] <= $channel_max_um}]
    }
}

if {"cells" in $checks} {
    set slvt 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
    target "SLVT share" [format "%.1f%% (%d of %d cells)" $share $slvt [llength $cells]] "$slvt_max_pct%" \
        [expr {[llength $cells] > 0 && $share <= $slvt_max_pct}]
}

# Clock figures come from the routed database with its parasitics at both corners, in the
# functional mode, by the same arrival measure as the port budgets.
if {"clock" in $checks} {
    if {![file exists $build/9_final.spef]} {
        cannot_run "$build/9_final.spef is missing"
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach corner {ss ff} {
        read_spef -corner $corner $build/9_final.spef
    }

    set port_instances {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_instances [get_full_name [[get_property $path endpoint] instance]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_instances [get_full_name [[get_property $path startpoint] instance]] 1
    }

    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} {
            cannot_run "$name reaches no register with a propagated clock"
        }
        foreach corner {ss ff} {
            set all {}
            set ports {}
            dict for {pin corners} $pins {
                set arrival [expr {1e12 * [dict get $corners $corner]}]
                lappend all $arrival
                if {[dict exists $port_instances [get_full_name [$pin instance]]]} {
                    lappend ports $arrival
                }
            }
            set mean [expr {1e12 * [dict get $means $corner]}]
            puts [format "%s %s insertion at %s: min %.1f, mean %.1f, max %.1f ps over %d registers, figure" \
                $design $name $corner [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] [llength $all]]
            if {![llength $ports]} {
                puts "$design $name port registers at $corner: none, figure"
                continue
            }
            set early [expr {[tcl::mathfunc::min {*}$ports] - $mean}]
            set late [expr {[tcl::mathfunc::max {*}$ports] - $mean}]
            puts [format "%s %s port registers at %s: %+.1f to %+.1f ps from the mean (spread %.1f ps) over %d registers, figure" \
                $design $name $corner $early $late [expr {$late - $early}] [llength $ports]]
        }
    }
}

if {"ir" ni $checks} {
    stage_time targets $start
    exit [expr {$misses ? 3 : 0}]
}

# power at virus load
# The signoff run's power report of the workload is taken where it exists, and the plan's
# figures otherwise. The SRAMs draw their estimates on top, like the signoff run adds them.
proc instance_power {level} {
    set file build/signoff/$level/power/instances.tsv
    if {![file exists $file]} {
        return {}
    }
    set power {}
    set table [open $file]
    gets $table
    while {[gets $table line] >= 0} {
        set row [split $line \t]
        dict set power [lindex $row 0] [lindex $row 5]
    }
    close $table
    return $power
}

set row_density_mw_per_um2 2.5e-3
set slice_macros_mw 26.0
set slice_plan_cells 19000
set power [instance_power $design]
set origin "the signoff power report"
if {![dict size $power]} {
    set origin "the plan's figures"
}

# A slice draws its own report's power where there is one. Otherwise it draws the plan's
# 2.5 W/mm2 over its outline, and at the top over its share of the slice row, channels included.
if {$design eq "xtp_top"} {
    set slices [lmap inst $macros_placed {expr {[[$inst getMaster] getName] eq "xtp_slice" ? $inst : [continue]}}]
    set slice_power [instance_power xtp_slice]
    if {[dict size $slice_power]} {
        set slice_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $slice_power]] + $slice_macros_mw}]
    } else {
        set row_x1 [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
        set row_x2 [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
        set row_height [um [[[lindex $slices 0] getBBox] getDY]]
        set slice_mw [expr {$row_density_mw_per_um2 * [um [expr {$row_x2 - $row_x1}]] * $row_height / [llength $slices]}]
    }
} else {
    set slice_mw [expr {$row_density_mw_per_um2 * $width * $height}]
}

# the report names instances without the escapes that the database keeps
proc plain {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Without a report, the slice's logic takes what its area leaves beside the macros, and the
# top's cells each draw what a slice cell draws, cell for cell as in the floorplan estimate.
if {![dict size $power]} {
    if {$design eq "xtp_slice"} {
        set logic_mw [expr {$slice_mw - $slice_macros_mw}]
    } else {
        set logic_mw [expr {[llength $cells] * ($slice_mw - $slice_macros_mw) / $slice_plan_cells}]
    }
    foreach inst $cells {
        dict set power [plain $inst] [expr {1e-3 * $logic_mw / [llength $cells]}]
    }
}
foreach inst $macros_placed {
    set master [[$inst getMaster] getName]
    set watts [expr {[dict exists $power [plain $inst]] ? [dict get $power [plain $inst]] : 0.0}]
    if {$master eq "xtp_slice"} {
        set watts [expr {$watts + 1e-3 * $slice_mw}]
    } elseif {[dict exists $sram_mw $master]} {
        set watts [expr {$watts + 1e-3 * [dict get $sram_mw $master]}]
    }
    dict set power [plain $inst] $watts
}
set total 0.0
foreach inst [$block getInsts] {
    if {![dict exists $power [plain $inst]]} continue
    set watts [dict get $power [plain $inst]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_scale * $watts}]
    set total [expr {$total + $watts}]
    dict unset power [plain $inst]
}
if {[dict size $power]} {
    cannot_run "[dict size $power] instances of the power report are not in the layout, among them [lrange [dict keys $power] 0 2]"
}
puts [format "%s power: %.1f mW from %s, taken %.2f times" $design [expr {1e3 * $total}] $origin $ir_scale]

# The slice's settings name no supply, and both levels run at the kit's 0.7 V.
if {![info exists supply_v]} {
    set supply_v 0.7
}

# feed points
# The top is fed at its bumps. The slice is fed along its own supply pins on its top layer,
# every micron of each strap, as the top's grid reaches it there.
set feed_step_um 1.0
foreach net $nets {
    if {$design eq "xtp_top"} {
        set sources($net) $build/bumps_$net.vsrc
        if {![file exists $sources($net)]} {
            cannot_run "$sources($net) is missing"
        }
        continue
    }
    set sources($net) $out/${design}_$net.vsrc
    set vsrc [open $sources($net) w]
    set volts [expr {$net eq "VDD" ? $supply_v : 0.0}]
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_layer} continue
            set along_x [expr {[$box getDX] >= [$box getDY]}]
            set length [um [expr {$along_x ? [$box getDX] : [$box getDY]}]]
            set size [expr {$along_x ? [$box getDY] : [$box getDX]}]
            set middle_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set middle_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            for {set step [expr {$feed_step_um / 2}]} {$step < $length} {set step [expr {$step + $feed_step_um}]} {
                set x [expr {$along_x ? [um [$box xMin]] + $step : $middle_x}]
                set y [expr {$along_x ? $middle_y : [um [$box yMin]] + $step}]
                puts $vsrc [format "%.3f,%.3f,%d,%.3f" $x $y $size $volts]
            }
        }
    }
    close $vsrc
}

# static drop of each rail
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021). They take
# 0.4 ohm a square, which is what set_layer_rc -resistance 0.01 gives their 40 nm width and
# what the signoff run takes.
foreach layer {M8 M9} {
    [[ord::get_db_tech] findLayer $layer] setResistance 0.4
}
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net $nets {
    analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $out/${design}_ir_$net.csv
    set worst 0.0
    set place ""
    set file [open $out/${design}_ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set here [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
        if {$here > $worst} {
            set worst $here
            set place [format "%s (%.1f, %.1f)" [string map {\\ {}} $instance] $x $y]
        }
    }
    close $file
    set drop [expr {100.0 * $worst / $supply_v}]
    set result [open $out/${design}_$net.drop w]
    puts $result $drop
    close $result
    target "IR drop $net" [format "%.2f%% (%.2f mV of %.2f V) at %.2f times virus power, worst at %s" $drop \
        [expr {1e3 * $worst}] $supply_v $ir_scale $place] "[dict get $ir_share_pct $design]% of the [format %.0f $ir_limit_pct]%" \
        [expr {$drop <= [dict get $ir_share_pct $design]}]

    # The levels' drops add, so the top also holds their sum to the limit.
    if {$design ne "xtp_top"} continue
    if {![file exists $out/xtp_slice_$net.drop]} {
        cannot_run "$out/xtp_slice_$net.drop is missing: the slice's drop is measured first"
    }
    set file [open $out/xtp_slice_$net.drop]
    set slice_drop [string trim [read $file]]
    close $file
    target "IR drop $net of both levels" [format "%.2f%% + %.2f%% = %.2f%%" $slice_drop $drop \
        [expr {$slice_drop + $drop}]] "$ir_limit_pct%" [expr {$slice_drop + $drop <= $ir_limit_pct}]
}

stage_time targets $start
exit [expr {$misses ? 3 : 0}]
