source flow/platform.tcl
set design $::env(LEVEL)
set views $::env(HANDOFF)
set work $::env(WORK)
set supply_layer $::env(SUPPLY_LAYER)
file mkdir $work

# A fresh session with nothing of the level but its hand-off LEF and Liberty, as a floorplan
# that places the level as a macro would read them.
read_lef $tech_lef
read_lef [lindex [cell_lefs LVT] 0]
read_lef $views/$design.lef
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
}

set errors 0
proc problem {text} {
    puts "error: $text"
    incr ::errors
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
    puts "error: $views/$design.lef holds no block $design"
    exit 1
}

# LEF pins against the Liberty pins of every corner
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] $mterm
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lef_pins [lsort $lef_pins]
foreach corner $corners {
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        if {[$pin is_bus] || [dict exists $supplies [get_property $pin name]]} continue
        lappend liberty_pins [get_property $pin name]
    }
    set liberty_pins [lsort $liberty_pins]
    set only_lef [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
    set only_liberty [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $only_lef] || [llength $only_liberty]} {
        problem "$corner: [llength $only_lef] LEF pins not in the Liberty ([lrange $only_lef 0 4]), [llength $only_liberty] Liberty pins not in the LEF ([lrange $only_liberty 0 4])"
    }
    puts "$corner: [llength $liberty_pins] Liberty pins, [llength $lef_pins] LEF signal pins"
}

# supply pins on the level's top supply layer
foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply]} {
        problem "no $supply pin in the LEF"
        continue
    }
    set shapes 0
    set other 0
    foreach mpin [[dict get $supplies $supply] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            if {[[$box getTechLayer] getName] eq $supply_layer} {
                incr shapes
            } else {
                incr other
            }
        }
    }
    puts "$supply: $shapes shapes on $supply_layer, $other on other layers"
    if {!$shapes} {
        problem "$supply has no shape on $supply_layer"
    }
}

# the level as a macro in an empty die, its supply pins joined to the die's nets
set wrapper [open $work/${design}_in_die.v w]
puts $wrapper "module ${design}_in_die ();\n    $design u_level ();\nendmodule"
close $wrapper
read_verilog $work/${design}_in_die.v
link_design ${design}_in_die

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list [expr {$margin / 2}] [expr {$margin / 2}] [expr {$width + 1.5 * $margin}] [expr {$height + 1.5 * $margin}]] \
    -site $site
place_macro -macro_name u_level -location [list $margin $margin] -orientation R0 -exact
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set inst [[ord::get_db_block] findInst u_level]
if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    problem "u_level is not placed ([$inst getPlacementStatus])"
}
foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        problem "the placed level's $supply pin is not on net $supply"
    }
}
write_def $work/${design}_in_die.def
puts [format "%s placed as a macro of %.3f x %.3f um in a die of %.3f x %.3f um" $design $width $height \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

if {$errors} {
    puts "handoff LEF and Liberty of $design: FAIL ($errors errors)"
    exit 1
}
puts "handoff LEF and Liberty of $design: PASS"
