yosys -import
source flow/platform.tcl
source $::env(SETTINGS)
set build $::env(BUILD)

# libraries
set libs [cell_libs SS $flavors]
foreach lib $libs {
    read_liberty -lib $lib
}
foreach lib [macro_libs $macros] {
    read_liberty -lib $lib
}
# a hardened block is a black box with its RTL's ports, so that synthesis waits for no view
foreach block $blocks {
    read_verilog -lib rtl/$block.v
}

# design
foreach file $rtl_files {
    read_verilog -defer $file
}
hierarchy -check -top $design

# The netlist is flat, because the pipelines cross module edges at every stage and ABC can then
# size across them. Macros, hard blocks and kit cells stay as instances.
synth -top $design -flatten -noabc
opt -purge
splitnets
yosys rename -wire t:*DFF*

# flops map to DFFHQN, which the scan stage swaps for SDFH in place
set dont_use {}
foreach pattern [dont_use_cells] {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs SS [lindex $flavors 0]] end] {*}$dont_use
opt
setundef -zero

# gates
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2[cell_suffix [lindex $flavors 0]]"
puts $constraints "set_load 3.9"
close $constraints
set liberty {}
foreach lib $libs {
    lappend liberty -liberty $lib
}
abc -D $synth_clock_ps {*}$liberty {*}$dont_use -constr $build/abc.constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
set suffix [cell_suffix [lindex $flavors 0]]
hilomap -singleton -hicell TIEHIx1$suffix H -locell TIELOx1$suffix L
insbuf -buf BUFx2$suffix A Y
check -assert -mapped

# results
tee -q -o $build/1_synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
