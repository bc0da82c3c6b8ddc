source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
read_flow_constraints constraints/sbf_antenna/func.sdc
set_wire_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# tree
set detached [detach_macro_clocks]
# no dummy loads, for which the tree builder finds no layout with two corners loaded (CTS-0118)
# levels balanced across the 95 clock gates, whose registers were otherwise clocked early and took
# hold buffers on paths into ungated registers
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load \
    -balance_levels
attach_macro_clocks $detached

# chains in the order of the tree, so that neighbours share a leaf and shift needs no hold buffers
restitch_by_clock_tree $scan_chains $synchronizer_first_stages
puts "scan: [remove_unloaded_buffers] buffers without loads removed"
detailed_placement

# port budgets follow the built tree, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, with SLVT allowed from here on
restrict_cells 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros

# supplies of the new cells
global_connect
check_supplies

# reports at both corners
estimate_parasitics -placement
report_timing_summary $report_dir/clock_timing.txt "slow and fast, 5% OCV, 10% on memories"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/clock_timing.txt
report_clock_skew -digits 1 >> $report_dir/clock_timing.txt
report_outline $report_dir/clock_outline.txt
report_cell_usage $report_dir/clock_cells.txt
write_db $::env(OUT)
