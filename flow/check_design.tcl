source flow/common.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
load_stage $stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# a constraint that matches nothing prints an STA warning ending in "not found",
# which the Makefile looks for in this log
read_constraints $mode

# OpenSTA passes no clock through an ICG whose SE is held at 1, so shift mode holds only the
# scan flops' own SE pins here, as the reports do; sign-off times the gates as they are.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
}

if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
}
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        fail "$mode: check_setup: $line"
    }
}

# macros placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "[expr {[llength $boxes] / 5}] macros checked"

# every supply pin on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins unconnected"
}

if {$failures} {
    puts "check_design: $failures failures in $mode mode on $stage"
    exit 1
}
puts "check_design: $mode mode on $stage passes"
