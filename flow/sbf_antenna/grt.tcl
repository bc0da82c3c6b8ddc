source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# this is the last repair before routing, and it works from estimates that extraction moved in
# final-3 (run so_ant_3), so it keeps margins against them:
# hold uncertainty at the memories' clock pins, the constraints' 10 ps and the 15 ps that the
# memories' write inputs lost to extraction (+10 ps here, -4.5 ps at sign-off)
set macro_hold_uncertainty 25
# slew margin in percent: extraction took four pins to 362.5 ps against the 320 ps limit at SS
set slew_margin 20
# clock drivers whose sinks' slew at SS exceeds this are upsized before the global route, from
# placement estimates: the three leaf buffers that also clock memories read 99 to 102 ps there (101
# to 107 ps from global route) and gave 74.0 ps at typical after extraction, against the 60 ps limit;
# the next read 62 ps and passed. The estimate is made again once they are legalized, or repair_design
# stops with EST-0104 (inconsistent parasitics state), also after the global-route estimate.
set clock_driver_slew_limit 80
estimate_parasitics -placement
set before [cell_masters]
upsize_named_clock_drivers [slow_clock_drivers $clock_driver_slew_limit]
legalize_changes $before {}
estimate_parasitics -placement

# global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# repair with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before [cell_masters]
global_route -start_incremental
set_clock_uncertainty -hold $macro_hold_uncertainty [macro_clock_timing_pins]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before {}
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement -verbose

# antennas
# the kit has no diode cell, so a violation is repaired by jumpers only
if {[check_antennas -report_file $report_dir/grt_antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 20 -jumper_only
    check_antennas -report_file $report_dir/grt_antennas.txt
}

# supplies of the new cells
global_connect
check_supplies
check_macros

# reports at both corners
estimate_parasitics -global_routing
report_timing_summary $report_dir/grt_timing.txt "slow and fast, global-route parasitics"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/grt_timing.txt
report_clock_skew -digits 1 >> $report_dir/grt_timing.txt
report_outline $report_dir/grt_outline.txt
report_cell_usage $report_dir/grt_cells.txt
write_db $::env(OUT)
