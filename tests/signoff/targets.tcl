set start [clock milliseconds]

# the specification's targets, set ahead of any case that changes them
set slice_utilization_pct 53.0
set slice_aspect 2.0
set top_aspect_band {1.2 1.4}
set channel_max_um 12.0
set slvt_max_pct 25.0
set ir_scale 1.25
set ir_limit_pct 3.0

# The slice's utilization passes within two points of its 53% as placed, and its aspect within 1%.
set slice_utilization_band {51.0 55.0}
set slice_aspect_tolerance 0.02

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/measure/targets"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "floorplan cells clock"}]
file mkdir $out

# An input that cannot be read ends the session with exit code 2, and a missed target with 3,
# so that a crash (1) never reads as a result.
proc cannot_run {text} {
    puts "FAIL: $text"
    exit 2
}

set misses 0
proc target {name value limit pass} {
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    puts "$::design $name: $value, limit $limit: $verdict"
    if {!$pass} {
        incr ::misses
    }
}

# Static drop at 1.25 times virus power. Drop is linear in current, so each level's figure is
# its own sign-off ir check's worst drop per net, taken 1.25 times, and the two levels add.
# This part needs no layout and runs in tclsh.
if {"ir" in $checks} {
    package require json
    if {$checks ne "ir"} {
        cannot_run "the drop is judged in a session of its own"
    }
    set design xtp_top
    set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
    set reports {}
    foreach level {xtp_slice xtp_top} {
        dict set reports $level $signoff_out/$level/report.json
    }

    # a case under tests/cases may put a damaged copy of a report in place here
    if {[info exists ::env(CASE)]} {
        source $::env(CASE)
    }

    set nets {VDD VSS}
    set drops {}
    dict for {level path} $reports {
        if {![file exists $path]} {
            cannot_run "$path is missing: run signoff on $level first (make signoff-[string map {xtp_ {}} $level])"
        }
        set file [open $path]
        set text [read $file]
        close $file
        if {[catch {json::json2dict $text} report]} {
            cannot_run "$path cannot be read as JSON: [lindex [split $report \n] 0]"
        }
        if {![dict exists $report top] || [dict get $report top] ne $level} {
            cannot_run "$path is not a report on $level"
        }
        if {![dict exists $report checks ir status]} {
            cannot_run "$path holds no ir check: its run left it out"
        }
        set status [dict get $report checks ir status]
        if {$status ni {pass fail open}} {
            cannot_run "the ir check in $path did not run to a result ($status)"
        }

        # the report must be of the level's database as it stands
        set database build/$level/9_final.odb
        if {![dict exists $report inputs $database]} {
            cannot_run "$path names no $database among its inputs"
        }
        if {![file exists $database]} {
            cannot_run "$database is missing"
        }
        if {[lindex [exec sha256sum $database] 0] ne [dict get $report inputs $database]} {
            cannot_run "$path is of an earlier $database: run signoff on $level again"
        }

        # items drop/NET, whose text begins with the percentage and names the worst place
        foreach item [dict get $report checks ir items] {
            if {![regexp {^drop/(\S+)$} [dict get $item name] -> net]} continue
            set text [dict get $item text]
            if {![regexp {^([0-9.eE+-]+) %} $text -> percent] || ![string is double -strict $percent]
                || ![regexp {([0-9.eE+-]+) mV at (\S+( \([-0-9., ]+\))?)} $text -> millivolts place]} {
                cannot_run "$path: drop/$net reads \"$text\", which gives no drop"
            }
            dict set drops $level $net [list $percent $millivolts $place]
        }
        foreach net $nets {
            if {![dict exists $drops $level $net]} {
                cannot_run "$path gives no drop on $net"
            }
        }
        puts "$level ir report: $path, verdict [dict get $report verdict], ir check $status, figure"
    }

    foreach net $nets {
        set sum 0.0
        set parts {}
        foreach level {xtp_slice xtp_top} {
            lassign [dict get $drops $level $net] percent millivolts place
            set scaled [expr {$ir_scale * $percent}]
            set sum [expr {$sum + $scaled}]
            lappend parts [format %.2f%% $scaled]
            puts [format "%s IR drop %s: %.3f%% (%.2f mV) at virus power, %.3f%% at %.2f times, worst at %s, figure" \
                $level $net $percent $millivolts $scaled $ir_scale $place]
        }
        target "IR drop $net of both levels" [format "%s = %.2f%% at %.2f times virus power" [join $parts " + "] \
            $sum $ir_scale] "[format %.0f $ir_limit_pct]%" [expr {$sum <= $ir_limit_pct}]
    }
    puts [format "stage targets: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    exit [expr {$misses ? 3 : 0}]
}

source flow/common.tcl

if {![file exists $build/9_final.odb]} {
    cannot_run "$build/9_final.odb is missing"
}

load_stage 9_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The slice's 53% holds at placement (the specification's floorplan section): it is read on the
# placed database, which a database of its own holds here, and the final figure is given beside it.
if {"floorplan" in $checks && $design eq "xtp_slice"} {
    if {![file exists $build/5_place.odb]} {
        cannot_run "$build/5_place.odb is missing"
    }
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $build/5_place.odb
    set placed_block [[$placed_db getChip] getBlock]
}

# a case under tests/cases damages the layout or the limits here, to show that a miss is caught
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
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
    # utilization as the flow counts it: cells, taps and macros over the core, fill and decap aside
    proc utilization {block} {
        set core [$block getCoreArea]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set instance_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
            set instance_area [expr {$instance_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        return [list [expr {100.0 * $instance_area / $core_area}] $instance_area $core_area]
    }
    lassign [utilization $block] final_used
    lassign [utilization $placed_block] used instance_area core_area
    lassign $slice_utilization_band low high
    target utilization [format "%.1f%% as placed (%.0f of %.0f um2, macros included; %.1f%% in the final database)" \
        $used $instance_area $core_area $final_used] \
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

stage_time targets $start
exit [expr {$misses ? 3 : 0}]
