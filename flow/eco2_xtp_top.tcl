# The top's second routed ECO round, on the first round's routed database (8_eco1.odb) and the
# parasitics extracted from it (8_eco1.spef).
#
# The first round (flow/eco_xtp_top.tcl with flow/eco.tcl) repairs on the parasitics of the route
# before it, where the nets that it adds or changes have no wires. In run top-route8 its own
# figures read setup -39.1 ps and hold +8.6 ps, and the final database's extracted parasitics
# then read setup -186.0 ps (two HB4xp67 delay cells that its hold repair put on the hard-stream
# input hs0_member[2], 262 ps and 289 ps once routed) and hold -51.6 ps at FF (the slices' soft
# LLR inputs). This round reads the routed truth, mends what is left (slew and capacitance,
# setup by faster flavours and sizing, hold by buffers that keep 10 ps of setup), and routes
# only the nets that it changes, in a session of its own (flow/eco_route_xtp_top.tcl).
source flow/common.tcl
set start [clock milliseconds]

load_stage 8_eco1.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_layers
free_scan_enable
# The slices' inputs keep the hold margin of the tree's stage (flow/cts_xtp_top.tcl), in every
# hold figure of this round.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $blocks 0]" *] -filter "lib_pin_name == clk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty_ps + $slice_hold_margin_ps}] $slice_clock_pins
set_clock_uncertainty -setup $setup_uncertainty_ps $slice_clock_pins

# Every net gets the placement's estimate first and the extracted parasitics over it, so that
# a net that a repair adds or changes is estimated from its placement rather than taken as a
# wire of no length (flow/eco_xtp_top.tcl).
proc read_parasitics {} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $::build/8_eco1.spef
    }
}
proc report {label} {
    puts [format "eco2 %s: setup %.1f ps, hold %.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
proc worst {side} {
    return [expr {1e12 * [sta::worst_slack_cmd $side]}]
}

read_parasitics
report "routed, extracted"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco2: $slew_misses slew and $cap_misses capacitance misses"

# clock pins over eco2_clock_slew_ps at SS: name, slew and net of each
proc slow_clock_pins {} {
    set found {}
    foreach iterm [$::block getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isCore]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name "[[$iterm getInst] getName]/CLK"
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "eco2: clock pin $name not found in the timer"
        }
        set slew [get_property $pin slew_max]
        if {$slew > $::eco2_clock_slew_ps} {
            lappend found $name $slew $net
        }
    }
    return $found
}
set slow_clocks [expr {[llength [slow_clock_pins]] / 3}]
puts "eco2: $slow_clocks clock pins over $eco2_clock_slew_ps ps at SS"

if {[worst max] >= $eco2_setup_margin_ps && [worst min] >= 0 && !$slew_misses && !$cap_misses && !$slow_clocks} {
    puts "eco2: nothing to mend, the first round's database stands"
    file copy -force $build/8_eco1.odb $build/8_eco.odb
    stage_time eco2 $start
    exit
}

# the cell list before the repairs, to find what changed
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set before [cell_state]
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

# setup: cells on failing paths go to the faster flavour first (same footprint, no wire moves)
set fast [cell_suffix [lindex $flavors 0]]
set swapped 0
for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} break
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL"} continue
            if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} continue
            set master [$db findMaster ${base}$fast]
            if {$master ne "NULL" && [$inst swapMaster $master]} {
                incr swapped
            }
        }
    }
}
puts "eco2: $swapped cells moved to the faster flavour"
report "after the flavour swap"

# The flavour swap and the fill's removal leave the estimate inconsistent (the slew repair then
# stopped on EST-0104 in run top-route10's second round), so the estimate and the extracted
# parasitics are made again before the incremental route that the repairs work in.
read_parasitics

# hold buffers that the routed timing no longer needs (flow/trim_hold.tcl), before the
# incremental route starts (flow/eco_xtp_top.tcl)
set eco_trim_setup_margin_ps $eco2_setup_margin_ps
source flow/trim_hold.tcl
port_hold_margin
trim_hold_buffers
report "after the hold buffers' removal"

global_route -start_incremental {*}$grt_flags

repair_design -slew_margin $eco2_slew_margin -cap_margin $eco2_slew_margin
report "after the slew repair"

# Clock pins: sign-off limits clock slew at TT (60 ps); on run top-route11 the one pin over it,
# u_soft_port.skid_data_q[521]/CLK, read 65.3 ps at TT and 74.7 ps at SS at the end of a split
# leaf's 21.9 fF net. The driver of each clock pin over eco2_clock_slew_ps at SS takes the next
# size up, which keeps its input and output nets; the nets of a resized cell are routed again.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized_clock {}
foreach {name slew net} [slow_clock_pins] {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $resized_clock [$inst getName]]} continue
        set at [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$at < 0 || $at == [llength $clock_sizes] - 1} {
            puts [format "eco2: clock pin %s at %.1f ps, its driver %s has no larger size" $name $slew [$inst getName]]
            continue
        }
        set size [lindex $clock_sizes [expr {$at + 1}]]
        $inst swapMaster [$db findMaster $size]
        dict set resized_clock [$inst getName] $size
        puts [format "eco2: clock pin %s at %.1f ps at SS, %s to %s" $name $slew [$inst getName] $size]
    }
}
puts "eco2: [dict size $resized_clock] clock buffers one size up"

# Setup is mended to a margin: on run top-route11 this round's own figures read +8.2 ps on the
# soft exchange port's inputs, and sign-off read -1.7 ps on the same database.
if {[worst max] < $eco2_setup_margin_ps} {
    repair_timing -setup -setup_margin $eco2_setup_margin_ps -sequence sizeup,swap
    report "after the setup repair"
}
# It runs whenever hold is below its margin (release run release1's round read +0.4 ps and
# left it unused).
if {[worst min] < 5} {
    # Plain buffers only: a delay cell's delay grows steeply with its routed load. On the slice's
    # routed ECO database, a trial of this round with a hold margin of 25 ps put in 1,682 hold
    # buffers (5% of the cells; the tool's summary counted 4), so the share is kept at 2%.
    repair_timing -hold -hold_margin 5 -setup_margin $eco2_setup_margin_ps -max_buffer_percent 2
    report "after the hold repair"
}

# only new and resized cells move in legalization, each kept a site from its neighbours
set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        lappend added $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        # a resized repeater or clock buffer of the tree may be FIRM, and must move to fit
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    } elseif {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -instances $added -left 1 -right 1
detailed_placement
set_placement_padding -instances $added -left 0 -right 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, whose cells moved or whose cells took another footprint lose their
# wires; a flavour swap keeps the footprint and the wires.
proc footprint {master} {
    regsub {_ASAP7_75t_[RLS]L?$} $master {} base
    return $base
}
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins} {
        dict set touched [$net getName] $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master location orient
        if {[list $location $orient] ne [list [$inst getLocation] [$inst getOrient]] ||
            [footprint $master] ne [footprint [[$inst getMaster] getName]]} {
            dict set touched [$net getName] $net
            break
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [llength $changed] cells new or resized ([llength $added] new), [dict size $touched] nets to route again"
global_route -end_incremental {*}$grt_flags -congestion_report_file $build/8_eco2_congestion.rpt

set fill {}
foreach flavor $flavors {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${name}[cell_suffix $flavor]
    }
}
filler_placement $fill
global_connect
check_placement -verbose
stage_time eco2_repairs $start

# The route runs in a session of its own on the database as it stands. On a pin without access
# point (DRT-1231) the pin's cell is mirrored about its vertical axis, its nets lose their wires,
# and the route runs again.
for {set attempt 0} {1} {incr attempt} {
    write_db $build/8_eco_preroute.odb
    file delete -force $build/8_eco_routed.odb
    set log $build/8_eco2_route_session_$attempt.log
    set ::env(ECO_ROUTE_ARGS) [list -output_drc $build/8_eco2_drc.rpt -save_guide_updates -verbose 1]
    puts "eco2: routing in a session of its own, log $log"
    set failed [catch {exec [info nameofexecutable] -exit flow/eco_route_xtp_top.tcl >& $log} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    puts $text
    if {!$failed && [file exists $build/8_eco_routed.odb]} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin] || $attempt == 3} {
        error "eco2: the route session stopped: [lindex [split [string trim $message] \n] end]"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "eco2: DRT-1231 names $pin, which is not in the database"
    }
    global_route -start_incremental {*}$grt_flags
    lassign [$inst getLocation] x y
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$grt_flags
    puts "eco2: no access point at $pin, [$inst getName] mirrored and its nets routed again"
}
file rename -force $build/8_eco_routed.odb $build/8_eco.odb
puts "eco2: $build/8_eco.odb is the route session's database"
stage_time eco2 $start
