set out_dir ""
set top ""
set ports 0
set limit 400
set netlists {}
set chain_files {}
set case ""
while {[llength $argv] > 0} {
    set argv [lassign $argv option]
    switch -- $option {
        -out {set argv [lassign $argv out_dir]}
        -top {set argv [lassign $argv top]}
        -ports {set argv [lassign $argv ports]}
        -limit {set argv [lassign $argv limit]}
        -netlist {
            set argv [lassign $argv file]
            lappend netlists $file
        }
        -chains {
            set argv [lassign $argv file prefix offset]
            lappend chain_files [list $file $prefix $offset]
        }
        -case {set argv [lassign $argv case]}
        default {error "unknown option $option"}
    }
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "error: $text"
}

# netlists, with every threshold flavour mapped to the kit's RVT models
set netlist ""
foreach file $netlists {
    set channel [open $file]
    append netlist [read $channel] \n
    close $channel
}
regsub -all {(_ASAP7_75t_)S?L\M} $netlist {\1R} netlist

proc module_range {name} {
    if {![regexp -indices -line "^module\\s+$name\\M" $::netlist start]} {
        error "no module $name in the netlists"
    }
    set first [lindex $start 0]
    return [list $first [string first endmodule $::netlist $first]]
}

proc module_text {name} {
    return [string range $::netlist {*}[module_range $name]]
}

# an instance's text within its module, from its name to the end of its connections
proc instance_range {module instance} {
    lassign [module_range $module] first last
    set at -1
    foreach form [list "\\$instance " "$instance "] {
        set search $first
        while {[set found [string first $form $::netlist $search]] >= 0 && $found < $last} {
            if {[regexp {^\s*\(} [string range $::netlist [expr {$found + [string length $form]}] end]] &&
                [regexp {\s} [string index $::netlist [expr {$found - 1}]]]} {
                set at $found
                break
            }
            set search [expr {$found + 1}]
        }
        if {$at >= 0} break
    }
    if {$at < 0} {
        error "no instance $instance in module $module"
    }
    return [list $at [string first ";" $::netlist $at]]
}

proc pin_net {module instance pin} {
    set text [string range $::netlist {*}[instance_range $module $instance]]
    if {![regexp "\\.$pin\\((\[^)\]*)\\)" $text -> net]} {
        error "$instance has no pin $pin"
    }
    return $net
}

proc set_pin_net {module instance pin net} {
    lassign [instance_range $module $instance] first last
    set text [string range $::netlist $first $last]
    if {[regsub "\\.$pin\\(\[^)\]*\\)" $text ".$pin\($net\)" text] != 1} {
        error "$instance has no pin $pin"
    }
    set ::netlist [string replace $::netlist $first $last $text]
}

# scan flops of each module, and the module of each block instance
proc flops_of {module} {
    set flops {}
    foreach {line name} [regexp -all -inline -line {^\s*(?:SDF|DFF)\w*_ASAP7_75t_R\s+\\?(\S+)\s*\(} [module_text $module]] {
        dict set flops $name 0
    }
    return $flops
}

proc module_of {instance} {
    if {$instance eq ""} {
        return $::top
    }
    if {![regexp -line "^\\s*(\\w+)\\s+\\\\?[string map {. \\.} $instance]\\s*\\(" [module_text $::top] -> module]} {
        error "no instance $instance in $::top"
    }
    return $module
}

# chains as stitched, each with its port bit at this level
set chains {}
foreach entry $chain_files {
    lassign $entry file prefix offset
    set channel [open $file]
    set current ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(.*)$} $line -> bit length domain]} {
            if {$current ne ""} {
                lappend chains $current
            }
            set current [dict create port [expr {$bit + $offset}] length $length domain [string trim $domain] \
                prefix $prefix names {}]
        } elseif {[string trim $line] ne ""} {
            dict lappend current names [string map {\\ ""} [string trim $line]]
        }
    }
    if {$current ne ""} {
        lappend chains $current
    }
    close $channel
}

if {$case ne ""} {
    source $case
}

# every port carries one chain, and the chains hold every scan flop exactly once
set used {}
set flop_sets {}
set chain_flops 0
foreach chain $chains {
    set port [dict get $chain port]
    if {$port < 0 || $port >= $ports} {
        problem "chain on scan_in\[$port\], which does not exist"
    }
    if {[dict exists $used $port]} {
        problem "two chains on scan_in\[$port\]"
    }
    dict set used $port 1
    set names [dict get $chain names]
    if {[llength $names] != [dict get $chain length]} {
        problem "chain on scan_in\[$port\] lists [llength $names] flops and gives its length as [dict get $chain length]"
    }
    set prefix [dict get $chain prefix]
    if {![dict exists $flop_sets $prefix]} {
        dict set flop_sets $prefix [flops_of [module_of $prefix]]
    }
    set flops [dict get $flop_sets $prefix]
    foreach name $names {
        if {![dict exists $flops $name]} {
            problem "chain on scan_in\[$port\]: no scan flop [string trimleft $prefix.$name .] in the netlist"
        } elseif {[dict get $flops $name]} {
            problem "chain on scan_in\[$port\]: [string trimleft $prefix.$name .] is on a chain twice"
        } else {
            dict set flops $name 1
        }
    }
    dict set flop_sets $prefix $flops
    incr chain_flops [llength $names]
}
for {set port 0} {$port < $ports} {incr port} {
    if {![dict exists $used $port]} {
        problem "scan_in\[$port\] has no chain"
    }
}
dict for {prefix flops} $flop_sets {
    set missing [dict keys [dict filter $flops value 0]]
    if {[llength $missing] > 0} {
        set place [expr {$prefix eq "" ? [module_of $prefix] : "[module_of $prefix] $prefix"}]
        problem "[llength $missing] flops of $place on no chain, first [lindex $missing 0]"
    }
}

# ports of the level, with the clocks of the chains on the shift clock
set clocks {}
foreach chain $chains {
    dict set clocks [lindex [dict get $chain domain] 0] 1
}
set connections {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} [module_text $top]] {
    if {$name eq "scan_in" || $name eq "scan_out"} {
        if {$range ne "\[[expr {$ports - 1}]:0\]"} {
            problem "$name is $range wide, and the level has $ports scan ports"
        }
        lappend connections ".$name\($name\)"
    } elseif {$name eq "scan_en"} {
        lappend connections ".$name\(1'b1\)"
    } elseif {[dict exists $clocks $name]} {
        lappend connections ".$name\(clock\)"
    } elseif {$direction eq "input"} {
        lappend connections ".$name\('0\)"
    }
}

# the level, its chains, and each flop's place on its chain
file mkdir $out_dir
set channel [open $out_dir/netlist.v w]
puts -nonewline $channel $netlist
close $channel

set channel [open $out_dir/dut.vh w]
puts $channel "$top dut ([join $connections {, }]);"
close $channel

set lengths {}
foreach chain $chains {
    dict incr lengths [dict get $chain length]
}
set summary [join [lmap length [lsort -integer [dict keys $lengths]] {format "%d x%d" $length [dict get $lengths $length]}] ", "]
set longest [tcl::mathfunc::max 0 {*}[dict keys $lengths]]

set channel [open $out_dir/chains.vh w]
puts $channel "localparam LEVEL = \"$top\";"
puts $channel "localparam PORTS = $ports;"
puts $channel "localparam CHAINS = [llength $chains];"
puts $channel "localparam FLOPS = $chain_flops;"
puts $channel "localparam LONGEST = $longest;"
puts $channel "localparam LIMIT = $limit;"
puts $channel "localparam LENGTHS = \"$summary\";"
puts $channel "integer chain_port \[0:CHAINS\];"
puts $channel "integer chain_length \[0:CHAINS\];"
puts $channel "initial begin"
set index 0
foreach chain $chains {
    puts $channel "    chain_port\[$index\] = [dict get $chain port];"
    puts $channel "    chain_length\[$index\] = [dict get $chain length];"
    incr index
}
puts $channel "end"
puts $channel "task check_flops(input integer cycle);"
puts $channel "begin"
foreach chain $chains {
    set port [dict get $chain port]
    set path dut.
    if {[dict get $chain prefix] ne ""} {
        append path [dict get $chain prefix].
    }
    set position 0
    foreach name [dict get $chain names] {
        set label [string trimleft [dict get $chain prefix].$name .]
        puts $channel "    if (${path}\\$name .QN !== expected_bit($port, $position, cycle))"
        puts $channel "        flop_error($port, $position, cycle, ${path}\\$name .QN, \"$label\");"
        incr position
    }
}
puts $channel "end"
puts $channel "endtask"
close $channel

if {[llength $problems] > 0} {
    puts "scan_shift $top: FAIL, [llength $chains] chains, $chain_flops flops, lengths $summary,\
        [llength $problems] errors in the chains or the netlist"
    exit 1
}
