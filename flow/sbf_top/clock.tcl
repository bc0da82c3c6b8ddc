source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl

read_db $::env(IN)
read_libraries {slow fast}
read_top_constraints
set_wire_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# tree
# the partitions' clock pins get a macro tree of their own, which the tree builder drives ahead of
# the flops' tree by the insertion delay that their views give on clk (max_clock_tree_path). Views
# of the placed partition have ideal clocks and give none.
# no dummy loads, for which the tree builder finds no layout with two corners loaded (CTS-0118)
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load

# long clock wires
# the tree builder can hang a leaf cluster of an end block on a driver hundreds of um away in the spine
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement -max_displacement $legal_displacement

# sink groups
# the clock gates sit on the macro tree with the partitions' clock pins, so the registers behind
# a gate come a gate and a subtree after the others, about 150 ps at SS. The sinks are grouped
# (behind each gate, the other registers, each partition) and delay buffers ahead of each group
# bring its mean late arrival to the latest group's, a partition counting with its view's insertion.
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# {group {point pins}}: the pin ahead of which a group is delayed, and its sinks
proc clock_groups {clock} {
    global south_partitions north_partitions
    set partitions [concat $south_partitions $north_partitions]
    set points {}
    set sinks {}
    set chains {}
    set member {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set name [[$iterm getInst] getName]
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set chain [clock_chain $iterm]
        if {$name in $partitions} {
            set group $name
            dict set points $group $iterm
        } else {
            set group free
            foreach inst $chain {
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    set group [$inst getName]
                    dict set points $group [$inst findITerm CLK]
                    break
                }
            }
        }
        dict lappend sinks $group $pin
        dict set chains $pin $chain
        dict set member $pin $group
    }

    # the free registers are delayed at their deepest common buffer that no other group passes
    if {[dict exists $sinks free]} {
        set users {}
        dict for {pin chain} $chains {
            foreach inst $chain {
                dict set users $inst [dict get $member $pin] 1
            }
        }
        set free [dict get $sinks free]
        foreach inst [dict get $chains [lindex $free 0]] {
            set common 1
            foreach pin $free {
                if {[lsearch -exact [dict get $chains $pin] $inst] < 0} {
                    set common 0
                    break
                }
            }
            if {$common && [dict keys [dict get $users $inst]] eq "free"} {
                dict set points free [$inst findITerm A]
                break
            }
        }
        if {![dict exists $points free]} {
            error "clocks: the free registers of $clock share no buffer of their own"
        }
    }
    set groups {}
    dict for {group pins} $sinks {
        dict set groups $group [list point [dict get $points $group] pins $pins]
    }
    return $groups
}

proc group_means {clock groups} {
    global south_partitions north_partitions
    sta::worst_slack_cmd max
    set insertion [view_insertion slow]
    set means {}
    dict for {group fields} $groups {
        set sum 0.0
        foreach pin [dict get $fields pins] {
            set sum [expr {$sum + [pin_arrival $pin max]}]
        }
        set mean [expr {$sum / [llength [dict get $fields pins]]}]
        if {$group in [concat $south_partitions $north_partitions]} {
            set mean [expr {$mean + $insertion}]
        }
        dict set means $group $mean
    }
    return $means
}

proc balance_clock_groups {clock} {
    global clock_delay_buffer clock_group_tolerance
    set groups [clock_groups $clock]
    set means [group_means $clock $groups]
    set before $means
    set step 30.0
    set inserted 0
    for {set round 0} {$round < 8} {incr round} {
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set changed 0
        dict for {group mean} $means {
            set count [expr {int(($target - $mean) / $step)}]
            if {$target - $mean <= $clock_group_tolerance || $count < 1} {
                continue
            }
            set point [dict get $groups $group point]
            set pin [get_pins [[$point getInst] getName]/[[$point getMTerm] getName]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin \
                    -buffer_name clock_delay_${clock}_$inserted -net_name clock_delay_${clock}_$inserted
                incr inserted
            }
            set changed 1
        }
        if {!$changed} {
            if {$step <= 15.0} {
                break
            }
            set step [expr {$step / 2}]
        }
        estimate_parasitics -placement
        set means [group_means $clock $groups]
    }
    dict for {group mean} $means {
        puts [format "clocks: %s %-50s %4d sinks  mean %.1f ps, was %.1f" $clock $group \
            [llength [dict get $groups $group pins]] $mean [dict get $before $group]]
    }
    puts "clocks: $inserted delay buffers on $clock"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {clk dfe_clk} {
    balance_clock_groups $clock
}
detailed_placement -max_displacement $legal_displacement

# port budgets follow the built tree, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_top_constraints
set_partition_hold_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, with SLVT allowed from here on
restrict_cells 1
keep_isolated_outputs $north_partitions
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
check_macros

# supplies of the new cells
global_connect
check_supplies

# reports at both corners
estimate_parasitics -placement
report_timing_summary $report_dir/clock_timing.txt "slow and fast, 5% OCV, partitions by their views"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/clock_timing.txt
report_clock_skew -digits 1 >> $report_dir/clock_timing.txt
report_clock_skew -include_internal_latency -digits 1 >> $report_dir/clock_timing.txt
report_partition_clocks $report_dir/clock_timing.txt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/clock_timing.txt
report_outline $report_dir/clock_outline.txt
report_cell_usage $report_dir/clock_cells.txt
write_db $::env(OUT)
