source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/abstract.tcl

read_db $::env(IN)
take_abstract $::env(PARTITION_LEF) sbf_antenna [file rootname $::env(OUT)]_sbf_antenna.lef
read_libraries {slow fast}
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# area and flavours before fill
report_outline $report_dir/final_outline.txt
report_cell_usage $report_dir/final_cells.txt

# fill
# plain fillers only, since decap cells next to routed wires can break M1 spacing. Repair put a few
# SLVT cells in the top, whose rows need fillers of their own flavour (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
check_macros

# the database and DEF go out before extraction, which drops the router's patches
set base [file rootname $::env(OUT)]
write_db $::env(OUT)
write_def $base.def
write_verilog $base.v

# extracted parasitics of the top's own nets, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}

# reports at both corners
report_timing_summary $report_dir/final_timing.txt "slow and fast, extracted, partitions by their views"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/final_timing.txt
report_clock_skew -digits 1 >> $report_dir/final_timing.txt
report_clock_skew -include_internal_latency -digits 1 >> $report_dir/final_timing.txt
report_partition_clocks $report_dir/final_timing.txt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/final_timing.txt
