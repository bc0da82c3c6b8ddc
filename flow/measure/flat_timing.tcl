source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/measure/session.tcl
source flow/measure/latency.tcl
source flow/sbf_top/setup.tcl

set corner [input_value CORNER]
if {$corner ni {slow typical fast}} {
    error "input: CORNER is $corner, not slow, typical or fast"
}
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set partition_netlist [input_file PARTITION_NETLIST]
set partition_spef [input_file PARTITION_SPEF]
set constraints [input_file SDC constraints/sbf_top/func.sdc]
set partitions [concat $south_partitions $north_partitions]
open_report [input_value REPORT build/measure/flat_$corner.txt]
note "flat timing of sbf_top at the $corner corner"
note "top: $top_netlist, $top_spef"
note "partitions [join $partitions {, }]: $partition_netlist, $partition_spef"

# the partitions link as netlists, so their timing views stay out of the session. The partition is
# read last, so that its netlist wins over any stub of it in the top's.
unset -nocomplain hardened_views
read_libraries $corner
read_verilog $top_netlist
read_verilog $partition_netlist
link_design sbf_top

proc leaf_cells {instances} {
    set leaves {}
    foreach instance $instances {
        if {[get_property $instance is_hierarchical]} {
            lappend leaves {*}[leaf_cells [get_cells -quiet [get_full_name $instance]/*]]
        } else {
            lappend leaves $instance
        }
    }
    return $leaves
}

set partition_cells {}
foreach partition $partitions {
    set instance [get_cells $partition]
    if {![get_property $instance is_hierarchical]} {
        error "link: $partition is a [get_property $instance ref_name] cell, not the partition netlist"
    }
    dict set partition_cells $partition [leaf_cells $instance]
}
set partition_counts [lsort -unique [lmap cells [dict values $partition_cells] {llength $cells}]]
if {[llength $partition_counts] != 1 || $partition_counts == 0} {
    error "link: the partitions hold [join $partition_counts {, }] cells, not one netlist"
}
set top_cells {}
foreach instance [get_cells *] {
    if {[get_name $instance] ni $partitions} {
        lappend top_cells {*}[leaf_cells $instance]
    }
}
note "cells: [llength $top_cells] in the top, $partition_counts in each partition"

proc read_parasitics {} {
    global top_spef partition_spef partitions
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
}

# the constraints' port budgets follow the built tree, so the parasitics come first. The loads that
# the constraints set are timed right only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_constraints $constraints
set_propagated_clock [all_clocks]

# the partition's memories have a typical view only, and take the partition's 10% derate here,
# since the top's constraints see them only inside the partition views
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
read_parasitics
check_annotation "flat $corner parasitics"

# level of a pin: the partition instance it lies in, or top
proc level_of {name} {
    global partitions
    set first [lindex [split $name /] 0]
    if {$first in $partitions && [string first / $name] > 0} {
        return $first
    }
    return top
}

proc path_line {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    return [list [get_property $end slack] $start $finish]
}

# insertion delay and skew of each clock, over the whole hierarchy and by level. They are taken
# before the path groups below, which multiply the arrivals kept at every pin.
foreach clock {clk dfe_clk} {
    set latencies [clock_pin_latencies $clock]
    set by_level {}
    dict for {pin latency} $latencies {
        dict lappend by_level [level_of $pin] $latency
    }
    note "\n$clock insertion delay by level, late arrival at the register clock pins"
    foreach level [lsort [dict keys $by_level]] {
        note [format "  %-8s %s" $level [latency_text [latency_summary [dict get $by_level $level]]]]
    }
    figure "flat $corner $clock insertion" "" [latency_text [latency_summary [dict values $latencies]]]
    if {[dict exists $by_level top]} {
        set top_mean [lindex [latency_summary [dict get $by_level top]] 2]
        set partition_means {}
        foreach partition $partitions {
            if {[dict exists $by_level $partition]} {
                lappend partition_means [lindex [latency_summary [dict get $by_level $partition]] 2]
            }
        }
        if {[llength $partition_means]} {
            figure "flat $corner $clock levels" "" [format "top registers' mean %.1f ps, partitions' means %.1f to %.1f ps" \
                $top_mean [tcl::mathfunc::min {*}$partition_means] [tcl::mathfunc::max {*}$partition_means]]
        }
    }

    # the constraints' port delays count from the register nearest the mean of every register,
    # here the partitions' as well as the top's
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set pin [lindex [split $key ,] 1]
        if {[dict exists $latencies $pin] && [dict exists $by_level top]} {
            figure "flat $corner $clock port reference" "" [format "%s at %.1f ps against the top registers' mean of %.1f ps" \
                $pin [dict get $latencies $pin] $top_mean]
        }
    }
}

# paths by kind: inside one partition, across a partition's boundary, within the top, and from or
# to a port of the top. A path that leaves a partition and comes back in falls in the inside group,
# which names both ends.
foreach partition $partitions {
    set cells [dict get $partition_cells $partition]
    group_path -name inside -from $cells -to $cells
}
set boundary_pins {}
foreach partition $partitions {
    lappend boundary_pins {*}[get_pins $partition/*]
}
group_path -name between -through $boundary_pins
group_path -name top -from $top_cells -to $top_cells
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]
sta::set_report_path_format full_clock_expanded

foreach {check delay} {setup max hold min} {
    foreach kind {inside between top ports} {
        set name "flat $corner $check $kind"
        set ends [find_timing_paths -path_group $kind -path_delay $delay -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            figure $name 0 "no constrained path found"
            continue
        }
        note "\n$name: worst [llength $ends] paths"
        note [captured [list sta::report_path_ends $ends]]
        lassign [path_line [lindex $ends 0]] slack start finish
        if {![string is double -strict $slack]} {
            error "timing: unreadable slack $slack"
        }
        set detail [format "worst %.1f ps, %s to %s" $slack $start $finish]

        # the port delays count from the register nearest the mean of both levels' registers here,
        # not of the top's alone as in the top's sign-off, so the port paths get no limit
        if {$kind eq "ports"} {
            figure $name "" "$detail, no limit"
        } else {
            figure $name [expr {$slack >= 0}] $detail
        }
    }
}

finish flat_timing
