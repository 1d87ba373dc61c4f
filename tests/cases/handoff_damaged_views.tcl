# A copy of a level's hand-off views with its first signal pin and its VDD pin taken out of the
# LEF, the LEF's height cut to 10 um, and a functional SDC that names a port the netlist does not
# have.
lassign $argv source target
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target
set design [file tail $source]

set file [open $target/$design.lef]
set lef [read $file]
close $file
if {![regexp {\n  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;} $lef -> signal]} {
    error "no signal pin in $source/$design.lef"
}
foreach pin [list $signal VDD] {
    set start [string first "\n  PIN $pin\n" $lef]
    set end [string first "\n  END $pin\n" $lef]
    if {$start < 0 || $end < 0} {
        error "no pin $pin in $source/$design.lef"
    }
    set lef [string replace $lef $start [expr {$end + [string length "\n  END $pin"] - 1}]]
}
if {![regsub {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef "SIZE \\1 BY 10 ;" lef]} {
    error "no SIZE in $source/$design.lef"
}
set file [open $target/$design.lef w]
puts -nonewline $file $lef
close $file

set file [open $target/${design}_func.sdc a]
puts $file "set_input_delay 100 -clock clk \[get_ports no_such_port\]"
close $file
puts "$design: pins $signal and VDD removed from the LEF, its height cut to 10 um, no_such_port added to the func SDC"
