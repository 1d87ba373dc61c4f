set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# liberty of the standard cells at one corner (SS, TT or FF) for the given flavors
proc cell_libs {corner flavors} {
    set files {}
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    return $files
}

proc cell_lefs {flavors} {
    set files {}
    foreach flavor $flavors {
        set tag [string map {LVT L RVT R SLVT SL} $flavor]
        lappend files $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    return $files
}

proc cell_suffix {flavor} {
    return _ASAP7_75t_[string map {LVT L RVT R SLVT SL} $flavor]
}

# fakeram and fakeregfile views exist at the typical corner only
proc macro_libs {macros} {
    set files {}
    foreach macro $macros {
        lappend files $::lib_dir/$macro.lib
    }
    return $files
}

proc macro_lefs {macros} {
    set files {}
    foreach macro $macros {
        lappend files $::platform_dir/lef/$macro.lef
    }
    return $files
}

# the kit's congestion bars, flops without a scan twin and latches
proc dont_use_cells {} {
    return {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
}
