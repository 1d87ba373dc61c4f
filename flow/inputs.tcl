# prints the files, or the settings, that a stage of a level depends on, for the Makefile's stamps
lassign $argv settings stage what
source $settings

set common [list $settings flow/platform.tcl flow/common.tcl]
switch $stage {
    synth {
        set files [concat flow/platform.tcl flow/synth.tcl $rtl_files [lmap block $blocks {expr {"rtl/$block.v"}}]]

        # synthesis reads few settings, so only their values count
        set values [list $design $rtl_files $macros $blocks $flavors $synth_clock_ps]
    }
    floorplan {
        set files [concat $common flow/floorplan.tcl $floorplan_script]
    }
    pdn {
        set files [concat $common flow/pdn.tcl $pdn_script]
    }
    scan {
        set files [concat $common flow/scan.tcl]
    }
    place {
        set files [concat $common flow/place.tcl $sdc_file [glob -nocomplain [file rootname $sdc_file]/*.sdc] /opt/signoff/sdc.tcl]
    }
    cts {
        set script [expr {[file exists flow/cts_$design.tcl] ? "flow/cts_$design.tcl" : "flow/cts.tcl"}]
        set files [concat $common $script $sdc_file [glob -nocomplain [file rootname $sdc_file]/*.sdc] /opt/signoff/sdc.tcl]
    }
    grt {
        set files [concat $common flow/global_route.tcl $sdc_file [glob -nocomplain [file rootname $sdc_file]/*.sdc] /opt/signoff/sdc.tcl]
        if {[file exists flow/global_route_$design.tcl]} {
            lappend files flow/global_route_$design.tcl
        }
    }
    route {
        set files [concat $common flow/detail_route.tcl]
    }
    eco {
        # a level may wrap the shared ECO in a script of its own
        set script [expr {[file exists flow/eco_$design.tcl] ? [list flow/eco_$design.tcl flow/eco.tcl] : "flow/eco.tcl"}]
        # and route in a session of its own
        if {[file exists flow/eco_route_$design.tcl]} {
            lappend script flow/eco_route_$design.tcl
        }
        # and the level's script may source more of the flow's files
        if {[file exists flow/eco_$design.tcl]} {
            set channel [open flow/eco_$design.tcl]
            foreach {line sourced} [regexp -all -line -inline {^\s*source\s+(flow/\S+\.tcl)} [read $channel]] {
                if {$sourced ni $script && $sourced ni $common} {
                    lappend script $sourced
                }
            }
            close $channel
        }
        set files [concat $common $script flow/extract.tcl $sdc_file [glob -nocomplain [file rootname $sdc_file]/*.sdc] /opt/signoff/sdc.tcl]
    }
    final {
        set files [concat $common flow/final.tcl flow/extract.tcl]
    }
    gds {
        set files [concat $common flow/stream.py]
    }
    report - final_report {
        set files [concat $common flow/report.tcl flow/picture.py $sdc_file [glob -nocomplain [file rootname $sdc_file]/*.sdc] /opt/signoff/sdc.tcl]
    }
    default {
        error "unknown stage $stage"
    }
}
if {$what eq "values"} {
    if {[info exists values]} {
        puts $values
    }
} else {
    puts [join $files \n]
}
