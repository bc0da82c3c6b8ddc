source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/lib/eco_route.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl
source flow/sbf_top/abstract.tcl

read_db $::env(IN)
take_abstract $::env(PARTITION_LEF) sbf_antenna [file rootname $::env(OUT)]_sbf_antenna.lef
read_libraries {slow fast}
set ::clock_tree_built 1
read_top_constraints
set_partition_hold_margin
set_propagated_clock [all_clocks]
restrict_cells 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)
set base [file rootname $::env(OUT)]

# parasitics of the routed layout
# hold at the ports and slew on the spine's long nets move from global-route estimates to
# extraction, so the last repair runs on extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair and incremental route of the touched nets
set before [cell_masters]
global_route -start_incremental
keep_isolated_outputs $north_partitions
upsize_clock_drivers [file rootname $::env(SPEF)].clock_drivers
# sign-off found four pins over the 320 ps slew limit at SS (so_ant_3, worst 362.5 ps) where repair on
# this stage's extraction found one, so slew is repaired with a margin
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
legalize_changes $before [list -max_displacement $legal_displacement]
set touched [unroute_changed_nets $before]
puts "eco: [llength $touched] nets rerouted"
global_route -end_incremental
route_eco $report_dir/eco_route_drc.rpt 4 $before

# supplies of the new cells
global_connect
check_supplies
check_macros
write_db $::env(OUT)

# reports at both corners
extract_routed_parasitics $base.spef {slow fast}
report_timing_summary $report_dir/eco_route_timing.txt "slow and fast, extracted after the ECO, partitions by their views"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/eco_route_timing.txt
report_cell_usage $report_dir/eco_route_cells.txt
