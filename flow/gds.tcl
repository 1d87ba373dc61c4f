source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

set lefs [concat [list $tech_lef] [cell_lefs $flavors] [macro_lefs $macros]]
set layouts {}
foreach flavor $flavors {
    lappend layouts $platform_dir/gds/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $flavor]_220121a.gds
}
foreach block $blocks {
    lappend lefs build/$block/$block.lef
    lappend layouts build/$block/$block.gds
}

# the fakeram macros have an abstract and no layout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream.py $design $build/9_final.def $build/$design.gds $lefs $layouts {fake(ram|regfile).*} >@ stdout 2>@ stderr
