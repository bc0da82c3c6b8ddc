source flow/sbf_top/eco_open.tcl
source flow/lib/trunk.tcl
source flow/measure/latency.tcl

# The last fixes, on the ECO's own extraction, with the touched nets routed again. The ECO repairs on
# the routed database's extraction and then routes the nets it touched beside the old wires, and on
# its own extraction the flow's figures came within a few ps of sign-off's: on top_10, 355.0 and
# 321.8 ps of slew at wire2995/A and output2857/A (so_top_10: 355.0 and 321.8, limit 320), hold
# -7.4 ps at FF into g_column[1].u_merge/east_beat[*]_reg (so_top_10: -7.4 ps, 69 endpoints), and
# u_power/power_good_reg's clock 62.9 ps after the mean of all registers at SS (so_top_10: 59.4 ps,
# with two more port registers of u_power over the limit of 50). The slew of the first came from the
# ECO's own repeaters, BUFx2 cells that drive the rest of a long wire.
open_top_eco
set report_dir $::env(REPORT_DIR)

# port registers whose clock arrives over 50 ps after the mean of all registers at SS hang one level
# higher in their tree, on the net above their leaf, one buffer earlier. The mean is the figure that
# sign-off's port skew counts from; the port registers are those on paths from the data inputs and
# to the data outputs, scan and resets aside.
set port_skew_limit 50
set latencies [clock_pin_latencies clk]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![regexp {^(clk|dfe_clk|rst_n|dfe_rst_n|scan_in\[\d+\]|scan_en|test_mode)$} $name]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 20] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}
foreach name [dict keys $port_registers] {
    if {![dict exists $latencies $name/CLK]} {
        dict unset port_registers $name
    }
}
puts "eco_fix: [dict size $port_registers] port registers, mean clock arrival [format %.1f $mean] ps at SS"
set block [ord::get_db_block]
set before [cell_masters]
global_route -start_incremental
set moved 0
foreach name [dict keys $port_registers] {
    if {![dict exists $latencies $name/CLK]} {
        continue
    }
    set late [expr {[dict get $latencies $name/CLK] - $mean}]
    if {$late <= $port_skew_limit} {
        continue
    }
    set clock [[$block findInst $name] findITerm CLK]
    set leaf [net_driver_inst [$clock getNet]]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
        error "eco_fix: $name is late by $late ps and its leaf is no buffer"
    }
    set above [[$leaf findITerm A] getNet]
    set wire [$clock getNet]
    $clock disconnect
    $clock connect $above
    foreach net [list $wire $above] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts [format "eco_fix: %s %.1f ps after the mean, moved from %s to %s" $name $late [$wire getName] [$above getName]]
    incr moved
}
puts "eco_fix: $moved port registers moved up their tree"

# slew with a 20% margin, and hold with 10 ps, for the ECO's route beside old wires
keep_isolated_outputs $north_partitions
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent
legalize_changes $before [list -max_displacement $legal_displacement]
# as in the ECO: wires split on a pin would stop the route with DRT-1231. eco_slew_1 on top_9 left
# them and its route stalled at 307 markers, then stopped on such a pin and diverged.
puts "eco_fix: wires of [llength [unroute_split_pin_nets]] nets split on a pin removed"
close_eco $before $::env(OUT) $report_dir "slow and fast, extracted after the last fixes, partitions by their views"

report_check_types -max_slew -violators -digits 1
report_worst_slack -min -digits 1
set latencies [clock_pin_latencies clk]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
foreach name [dict keys $port_registers] {
    if {[dict exists $latencies $name/CLK] && abs([dict get $latencies $name/CLK] - $mean) > $port_skew_limit} {
        puts [format "eco_fix: %s still %.1f ps from the mean" $name [expr {[dict get $latencies $name/CLK] - $mean}]]
    }
}
