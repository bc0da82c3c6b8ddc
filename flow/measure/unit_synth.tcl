yosys -import

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

# the flow's synthesis with every module boundary kept, for a count per unit
set netlist $::env(OUT)
set report $::env(REPORT)
file mkdir [file dirname $netlist] [file dirname $report]

# cells and macros as black boxes
set synth_libs [cell_libs $primary_vt slow]
foreach lib $synth_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $macro_masters {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $master]
}

# elaborate
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions -j $::env(NUM_CORES)]
foreach module [concat $macro_masters $::env(BLACKBOXES)] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# every module keeps its boundary, where the flow keeps only those above its minimum cost
setattr -mod -set keep_hierarchy 1 *

# the flow's steps from here on
synth -top $design -run :fine -booth
synth -top $design -flatten -run coarse:fine -booth
synth -top $design -run fine:check -noabc
opt -purge

yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $synth_libs end] {*}$dont_use_args
opt

setundef -zero

set lib_args {}
foreach lib $synth_libs {
    lappend lib_args -liberty $lib
}
set constraint_file [file dirname $netlist]/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $report stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $netlist
