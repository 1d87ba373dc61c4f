# Used by both routed ECO rounds of the top (flow/eco_xtp_top.tcl, flow/eco2_xtp_top.tcl), which
# set eco_trim_setup_margin_ps and have the routed parasitics read and ::block set, and call
# port_hold_margin before trim_hold_buffers.
#
# Hold buffers that the routed timing no longer needs. The tree's stage pads hold on its own
# estimate of the clock tree, and the routed tree can differ: on the global route of the run after
# top-route11 the soft exchange port's input registers (u_soft_port.port_data_q) were clocked
# about 40 ps before the register that their input budgets are taken from (sx_ext_data[950], at
# the port registers' mean), where the tree's estimate had them level, so the padding that the
# tree's hold repair gave their inputs (an HB4xp67 and three BUFx2 on sx_llr_data[114]) stood in
# 913 setup misses (-40.6 ps). On each endpoint that misses setup or lies within the setup
# margin, hold buffers (the hold repair's, single load) on its worst hold path are taken out,
# the largest first, as long as their delay on that path stays within the endpoint's hold slack
# less eco_trim_hold_margin_ps. The hold repair after the setup repair then adds back what the
# routed timing needs. On run top-route11's routed database, before its first round, this took out
# 425 hold buffers on 290 endpoints, and setup went from -33.1 ps to -5.0 ps with hold unchanged
# (-46.8 ps, on scan paths that the round's hold repair then mends).
set eco_trim_hold_margin_ps 15

# The registers behind the inputs whose budgets count from the mean clock arrival (sx_*, hs0_*,
# hs1_*, rb_ready) keep port_hold_margin_ps of hold margin more in both routed rounds, in the
# trimming above and in the hold repairs. Release run release1's final database read +13.7 ps
# of hold at SS in the flow and -23.6 ps at sign-off on sx_llr_data[99] to
# u_soft_port.port_data_q[99], where the trimming had kept 15 ps of the flow's slack: sign-off
# takes these budgets from its own reference register and its own parasitics. The margin is the
# 37.3 ps between the two figures, rounded up.
set port_hold_margin_ps 40
proc port_hold_margin {} {
    set ports {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[string match sx_* $name] || [string match hs0_* $name] || [string match hs1_* $name]
                || $name eq "rb_ready"} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        error "port hold margin: no budgeted input found"
    }
    set pins {}
    set seen {}
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 1e9] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {![llength $cell] || [dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        if {[get_property $cell ref_name] in $::blocks} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            lappend pins $clock_pin
        }
    }
    if {![llength $pins]} {
        error "port hold margin: no register behind [llength $ports] budgeted inputs"
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty_ps + $::port_hold_margin_ps}] $pins
    set_clock_uncertainty -setup $::setup_uncertainty_ps $pins
    puts "hold: [llength $pins] clock pins of registers behind [llength $ports] budgeted inputs with $::port_hold_margin_ps ps of hold margin more"
}
proc trim_hold_buffers {} {
    set remove {}
    set ends 0
    # the endpoints first: a later search frees the path ends of an earlier one
    set ends_within {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $::eco_trim_setup_margin_ps] {
        lappend ends_within [get_full_name [get_property $path endpoint]]
    }
    foreach end $ends_within {
        set hold_paths [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1]
        if {![llength $hold_paths]} continue
        set budget [expr {[get_property [lindex $hold_paths 0] slack] - $::eco_trim_hold_margin_ps}]
        if {$budget <= 0} continue
        set candidates {}
        set previous {}
        foreach point [get_property [lindex $hold_paths 0] points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $previous ne {}} {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[string match hold* $name] && ![dict exists $remove $name]} {
                    set inst [$::block findInst $name]
                    set out [[$inst findITerm Y] getNet]
                    if {[llength [$out getITerms]] == 2 && [$out getBTerms] eq {}} {
                        lappend candidates [list $name [expr {$arrival - $previous}]]
                    }
                }
            }
            set previous $arrival
        }
        set taken 0
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            lassign $candidate name delay
            if {$delay <= $budget} {
                dict set remove $name $delay
                set budget [expr {$budget - $delay}]
                set taken 1
            }
        }
        incr ends $taken
    }
    set names [dict keys $remove]
    puts "trim: [llength $names] hold buffers taken out on $ends endpoints within the setup margin"
    if {![llength $names]} {
        return
    }
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        error "trim: [llength $names] hold buffers named, [llength $cells] found"
    }
    rsz::remove_buffers_cmd $cells
    puts [format "trim: setup %.1f ps, hold %.1f ps after the removal" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

