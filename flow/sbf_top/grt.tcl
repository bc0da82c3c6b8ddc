source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl

read_db $::env(IN)
read_libraries {slow fast}
set ::clock_tree_built 1
read_top_constraints
set_partition_hold_margin
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# clock drivers over the slew limit at SS from placement estimates, upsized ahead of the route and
# estimated again once legalized, as in the partition's global route
estimate_parasitics -placement
set before [cell_masters]
upsize_named_clock_drivers [slow_clock_drivers $clock_driver_slew_limit]
legalize_changes $before [list -max_displacement $legal_displacement]
estimate_parasitics -placement

# global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# no room over the partitions
# a partition's own wires take M2 to M5 and all of its M6 but the band nearest the pin edge. The
# views of a placed partition show none of them, so the global route gets no capacity there, but
# for a strip of M5 along the pin edge from which the pins are reached.
set block [ord::get_db_block]
foreach name [concat $south_partitions $north_partitions] {
    set box [[$block findInst $name] getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x_low y_low x_high y_high
    set band [expr {($y_high - $y_low) / $partition_band_share}]
    if {$name in $south_partitions} {
        set pin_side [list $x_low $y_low $x_high [expr {$y_high - $partition_pin_strip}]]
        set own_m6 [list $x_low $y_low $x_high [expr {$y_high - $band}]]
    } else {
        set pin_side [list $x_low [expr {$y_low + $partition_pin_strip}] $x_high $y_high]
        set own_m6 [list $x_low [expr {$y_low + $band}] $x_high $y_high]
    }
    foreach layer {M2 M3 M4} {
        set_global_routing_region_adjustment [list $x_low $y_low $x_high $y_high] -layer $layer -adjustment 1.0
    }
    set_global_routing_region_adjustment $pin_side -layer M5 -adjustment 1.0
    set_global_routing_region_adjustment $own_m6 -layer M6 -adjustment 1.0
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# repair with global-route parasitics
# the port budgets start at the register nearest the mean clock arrival, so the constraints are
# read again on these parasitics: read before them, they picked the register from cell delays alone
estimate_parasitics -global_routing
read_top_constraints
set_partition_hold_margin
set_port_hold_margin
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [cell_masters]
global_route -start_incremental
keep_isolated_outputs $north_partitions
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
legalize_changes $before [list -max_displacement $legal_displacement]
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement -verbose

# antennas
# the kit's technology LEF has no antenna rules and the library no diode, so this finds nothing
check_antennas -report_file $report_dir/grt_antennas.txt

# supplies of the new cells
global_connect
check_supplies
check_macros

# reports at both corners
estimate_parasitics -global_routing
report_timing_summary $report_dir/grt_timing.txt "slow and fast, global-route parasitics, partitions by their views"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/grt_timing.txt
report_clock_skew -digits 1 >> $report_dir/grt_timing.txt
report_clock_skew -include_internal_latency -digits 1 >> $report_dir/grt_timing.txt
report_partition_clocks $report_dir/grt_timing.txt
report_outline $report_dir/grt_outline.txt
report_cell_usage $report_dir/grt_cells.txt
write_db $::env(OUT)
