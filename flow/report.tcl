source flow/common.tcl
set start [clock milliseconds]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_place"}]
load_stage $stage.odb

# after the tree the clocks are propagated, and port budgets count from their real arrival
if {$stage ne "5_place"} {
    set ::clock_tree_built 1
}
read_constraints $mode
set_layers

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift mode, so only the scan flops' own SE pins are held there.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
}
if {$stage eq "9_final"} {
    foreach corner {ss ff} {
        read_spef -corner $corner $build/9_final.spef
    }
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build/${stage}_report_$mode.txt w]

proc line {text} {
    puts $::out $text
    puts $text
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# slack by corner
line "$design $stage, mode $mode"
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    line [format "%s setup: WNS %s ps, TNS %s ps" $corner \
        [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]]]
    line [format "%s hold: WNS %s ps, TNS %s ps" $corner \
        [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
}

# worst setup paths at SS, with their depth in cells
line "worst setup paths at ss:"
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![regexp {^(DFF|SDF|ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr cells
        }
    }
    line [format "  %8s ps  %3d cells  %s -> %s" [format %.1f [get_property $path slack]] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -scenes ss -fields {fanout capacitance slew} -digits 1 > $build/${stage}_paths_$mode.txt
report_checks -path_delay min -scenes ff -fields {fanout capacitance slew} -digits 1 >> $build/${stage}_paths_$mode.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $build/${stage}_paths_$mode.txt

if {$mode ne "func"} {
    close $out
    stage_time report $start
    exit
}

# area and cells
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        dict incr counts physical
        continue
    }
    if {[$master getType] ne "CORE"} {
        dict incr counts physical
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr counts flops
    }
    if {[regexp {^ICG} [$master getName]]} {
        dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        dict incr counts buffers
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]
line [format "outline %.3f x %.3f um, core %.1f um2, macros %.1f um2" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area $macro_area]
line [format "utilization %.1f%% of the core by every instance but fill (cells %.1f um2, taps %.1f um2)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area]
foreach key {cells flops clock_gates buffers LVT RVT SLVT physical macros} {
    set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    line [format "%-12s %7d" $key $count]
}
set cells [dict get $counts cells]
foreach flavor {LVT RVT SLVT} {
    set count [expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}]
    line [format "%s share %.1f%%" $flavor [expr {100.0 * $count / $cells}]]
}

# congestion: a short global route and its overflow
if {$stage eq "5_place"} {
    set routed [clock milliseconds]
    tee -variable route_log {global_route -allow_congestion -congestion_iterations 2 -verbose}
    regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow
    line "global route: usage $usage%, overflow $overflow after 2 iterations ([expr {([clock milliseconds] - $routed) / 1000}] s)"
}

# layout picture
set boxes [open $build/${stage}_picture.txt w]
proc box {kind rect} {
    puts $::boxes [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        expr {double($value) / $::dbu}
    }]]
}
box die $die
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        box macro [$inst getBBox]
    } elseif {[$master getType] ne "CORE"} {
        box physical [$inst getBBox]
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        box register [$inst getBBox]
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        box buffer [$inst getBBox]
    } else {
        box logic [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        box pin [$pin getBBox]
    }
}
close $boxes
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/picture.py $build/${stage}_picture.txt $build/${stage}_layout.png

close $out
stage_time report $start
