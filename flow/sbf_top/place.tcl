source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl

read_db $::env(IN)
read_libraries slow
read_top_constraints
set_wire_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# the top's own cells around the fixed partitions
global_placement -density $place_density -routability_driven -timing_driven

# chains stitched by location, one set for each clock
stitch_all_chains $scan_chains $synchronizer_first_stages
check_constrained

# tie cells
# synthesis leaves one tie cell for constant inputs across the die (2.7 ns of slew on the reset
# synchronizers' set pins), so each load gets a tie cell of its own beside it
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set library [get_name [get_property [lindex [get_lib_cells [lindex [split $tie /] 0]] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$tie
}

# ports and electrical repair
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
keep_isolated_outputs $north_partitions
repair_design

# legal placement
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
check_macros

# supplies of the new cells
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_timing_summary $report_dir/place_timing.txt "slow (SS 0.63 V 100 C), 5% OCV, partitions by their slow view"
report_outline $report_dir/place_outline.txt
report_cell_usage $report_dir/place_cells.txt
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
report_congestion $report_dir/place_overflow.rpt
