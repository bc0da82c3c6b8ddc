yosys -import

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set netlist $::env(OUT)
set report_dir [file dirname $netlist]/reports
file mkdir $report_dir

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

# modules whose boundaries later steps rely on, the memory wrappers among them
foreach name $keep_modules {
    foreach module [tee -q -s result.string select -list-mod ${name}*] {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# cost of library cells and black boxes in two-input nand gates, for the boundary choice below
set nand_area 0.08748
foreach module [tee -q -s result.string select -list-mod =A:blackbox] {
    set area 0
    if {[rtlil::has_attr -mod $module area]} {
        set area [rtlil::get_attr -mod -string $module area]
    }
    rtlil::set_attr -mod -uint $module gate_cost_equivalent [expr {int(ceil($area / $nand_area))}]
}

# coarse synthesis, then keep the modules worth a boundary
synth -top $design -run :fine -booth
keep_hierarchy -min_cost $keep_min_cost
synth -top $design -flatten -run coarse:fine -booth
synth -top $design -run fine:check -noabc
opt -purge

# registers take the names of the wires they drive
yosys rename -wire -suffix _reg t:*DFF*

# registers
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex $synth_libs end] {*}$dont_use_args
opt

setundef -zero

# logic, mapped for delay at the clock period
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

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $netlist
