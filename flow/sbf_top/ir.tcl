source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/bumps.tcl

read_db $::env(IN)
read_libraries typical
read_top_constraints
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# wire and via resistance
# the platform gives M8 and M9 no resistance (PSM-0021), so they take the extraction rules' values
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# load
# the partitions' views carry no power, so each draws the partition's own power at the workload
# (sign-off run so_ant_full2). The top's own cells draw what the timer gives at typical with
# default activity.
set partition_power 47.8e-3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
}

# one run a rail, fed at its bumps only
set supply 0.7
set bump_edge [expr {$bump_size / (1 + sqrt(2))}]
set failures 0
set lines {}
foreach net {VDD VDD_SW VSS} {
    set voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
    set sources $report_dir/ir_$net.vsrc
    set channel [open $sources w]
    foreach bump $bumps {
        lassign $bump name x y
        if {$name eq $net} {
            puts $channel [format "%.3f,%.3f,%.3f,%.2f" $x $y $bump_edge $voltage]
        }
    }
    close $channel
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages $report_dir/ir_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $report_dir/ir_$net.err

    # worst drop and the partitions on the rail, from the voltage of every supply pin
    if {![file exists $voltages]} {
        error "ir: no voltage file for $net"
    }
    set channel [open $voltages]
    gets $channel header
    if {![string match "Instance,Terminal,Layer,X*,Y*,Voltage" $header]} {
        error "ir: unexpected header in $voltages: $header"
    }
    set worst 0.0
    set worst_instance ""
    set partitions {}
    set pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6 || ![string is double -strict [lindex $fields 5]]} {
            error "ir: unparsed line in $voltages: $line"
        }
        set instance [lindex $fields 0]
        set drop [expr {abs([lindex $fields 5] - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_instance $instance
        }
        if {[[[$block findInst $instance] getMaster] isBlock] && $instance ni $partitions} {
            lappend partitions $instance
        }
        incr pins
    }
    close $channel
    if {!$pins} {
        error "ir: $voltages lists no supply pin"
    }
    set partitions [lsort $partitions]

    # the switched rail feeds exactly the north row, and VDD none of it
    switch $net {
        VDD_SW { set expected [lsort $north_partitions] }
        VDD { set expected [lsort $south_partitions] }
        VSS { set expected [lsort [concat $south_partitions $north_partitions]] }
    }
    set verdict ok
    if {$partitions ne $expected} {
        set verdict "FAIL, partitions on the rail: $partitions, expected $expected"
        incr failures
    }
    # the static drop scales with the load, so the requirement's 1.25 times full load is read off directly
    lappend lines [format "%-7s %3d bumps  %6d pins  worst drop %5.2f mV (%.2f%%, %.2f%% at 1.25 times) at %s  partitions %s  %s" \
        $net [llength [lsearch -all -index 0 $bumps $net]] $pins [expr {1000 * $worst}] \
        [expr {100 * $worst / $supply}] [expr {125 * $worst / $supply}] $worst_instance [join $partitions ,] $verdict]
}

set channel [open $::env(OUT) w]
puts $channel [format "static drop at %s V, typical, partitions at %.1f mW each, top cells at default activity" $supply [expr {1000 * $partition_power}]]
foreach line $lines {
    puts $channel $line
}
close $channel
if {$failures} {
    error "ir: [expr {$failures}] rails do not feed the partitions of their domain"
}
