source flow/common.tcl
set start [clock milliseconds]

load_stage 5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
set_layers

# The platform's clock wire estimate is for M2; the tree is routed on M4 to M6.
proc set_clock_wires {} {
    set_wire_rc -clock -layer $::clock_wire_layer
}
set_clock_wires
free_scan_enable

# The tree builder puts the clock gates and the SRAMs on one macro tree, about 200 ps ahead of
# the registers. That offset covers the SRAMs' 50 ps hold time at their inputs, and costs the
# register-to-SRAM paths the same in setup, which they have to spare.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
stage_time clock_tree_synthesis $start

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Far leaf buffers
# A leaf buffer that stands away from its registers drives a long wire into all of them, so it
# is moved to their centre. Every move is found before the first is made, because the clock
# net repair afterwards creates and removes nets.
set moves {}
foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clk* [[$output getNet] getName]]} continue
    set sinks {}
    foreach load [loads_of [$output getNet]] {
        set sink [$load getInst]
        if {[regexp {^(SDF|DFF|ICG)} [[$sink getMaster] getName]]} {
            lappend sinks $sink
        }
    }
    if {[llength $sinks] < 2} continue
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]
    lassign [$inst getLocation] here_x here_y
    if {abs($x - $here_x) + abs($y - $here_y) > [expr {round($leaf_pull_um * $dbu)}]} {
        lappend moves [list $inst $x $y]
    }
}
foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
}
puts "clock: [llength $moves] leaf buffers pulled to their registers"
repair_clock_nets

detailed_placement
stage_time legalize_tree $start

# constraints again with the tree built, so that port budgets follow the real clock arrival
set ::clock_tree_built 1
read_constraints
set_layers
set_clock_wires
free_scan_enable
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port registers, by their pins through buffers
proc registers_at_port {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            if {[[$iterm getMTerm] getName] in {D QN Q}} {
                lappend found $inst
            }
        } elseif {$depth > 0 && [regexp {^(INV|BUF|HB)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                    lappend found {*}[registers_at_port [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set port_clock_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|rst_n|scan_)} [$bterm getName]] || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    foreach inst [registers_at_port [$bterm getNet] 4] {
        dict set port_clock_pins [$inst getName]/CLK 1
    }
}
set port_clock_pins [dict keys $port_clock_pins]

# largest distance of a port register's clock arrival at SS from their mean, in ps
proc port_skew {{label ""}} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $::port_clock_pins {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
        if {[dict exists $arrival clk ss]} {
            lappend arrivals [expr {1e12 * [dict get $arrival clk ss]}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$label ne ""} {
        puts [format "port registers %s: %d at SS, clock %.1f / %.1f / %.1f ps min / mean / max" $label \
            [llength $arrivals] $low $mean $high]
    }
    return [expr {max($high - $mean, $mean - $low)}]
}

# Delay buffers on the ungated root chain
# The builder delays the free registers to match the macro tree, but most port registers sit
# behind clock gates and arrive earlier. Buffers on the chain from the clock port to the free
# registers' tree are taken out one at a time while the port registers' skew shrinks. Each one
# taken out leaves the widest gap between the buffers that remain as small as it can.
set chain {}
set regs_net [$block findNet clk_regs]
if {$regs_net ne "NULL"} {
    set net [[[$regs_net getFirstOutput] getInst] findITerm A]
    set net [$net getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![is_clock_buffer $inst]} break
        if {[llength [loads_of [[output_of $inst] getNet]]] == 1} {
            set chain [linsert $chain 0 $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}
set port_y [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_y [expr {([$port_y yMin] + [$port_y yMax]) / 2}]
set end_y [lindex [[[$regs_net getFirstOutput] getInst] getLocation] 1]
set skew [port_skew "after the tree"]
set removed 0
while {[llength $chain]} {
    set best ""
    for {set k 0} {$k < [llength $chain]} {incr k} {
        set kept [lreplace $chain $k $k]
        set ys [concat $port_y [lmap inst $kept {lindex [$inst getLocation] 1}] $end_y]
        set gap 0
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set gap [expr {max($gap, abs([lindex $ys $j] - [lindex $ys [expr {$j - 1}]]))}]
        }
        if {$best eq "" || $gap < $best_gap} {
            set best $k
            set best_gap $gap
        }
    }
    set inst [lindex $chain $best]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set downstream [[output_of $inst] getNet]
    set downstream_name [$downstream getName]
    set load [lindex [loads_of $downstream] 0]
    set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
    $load disconnect
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    $load connect $upstream
    set new_skew [port_skew]
    if {$new_skew >= $skew} {
        # put it back and stop
        insert_buffer -buffer_cell [$master getName] -net [$upstream getName] -load_pins [get_pins $load_pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name $downstream_name
        break
    }
    set skew $new_skew
    set chain [lreplace $chain $best $best]
    incr removed
}
puts "clock: $removed buffers taken out of the ungated root chain"
port_skew "after the root chain"

# Slew and capacitance with a margin, which buffers the scan enable and the long scan hops
# that the tree's placement left.
repair_design -slew_margin $tree_slew_margin -cap_margin $tree_slew_margin
stage_time repair_design $start

repair_timing -setup -repair_tns 100 -max_passes 5
stage_time repair_setup $start

# the kit's delay cells first, plain buffers for what they leave
unset_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
set_dont_use [get_lib_cells */$hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
stage_time repair_hold $start

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
port_skew "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/6_cts.odb
stage_time cts $start
