source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [cell_lefs $::flavors] {
        read_lef $lef
    }
    foreach lef [macro_lefs $::macros] {
        read_lef $lef
    }
    foreach block $::blocks {
        read_lef build/$block/$block.lef
    }

    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [cell_libs [string toupper $corner] $::flavors] {
            read_liberty -corner $corner $lib
        }
        foreach lib [macro_libs $::macros] {
            read_liberty -corner $corner $lib
        }
        foreach block $::blocks {
            read_liberty -corner $corner build/$block/${block}_$corner.lib
        }
    }
}

proc load_stage {odb} {
    read_views
    read_db $::build/$odb
}

proc read_constraints {{mode func}} {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use [dont_use_cells]
}

proc set_layers {} {
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc stage_time {name start} {
    puts [format "stage %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# The scan enable is left free in the flow, although each sign-off mode holds it, so that its
# net is buffered and the shift paths get hold repair. The enable's own setup paths are not
# timed then: in func scan_en is held low, and shift runs at a tenth of the clock.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
        set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
    set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
    if {[llength $flops]} {
        set_false_path -setup -to [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    }
}
