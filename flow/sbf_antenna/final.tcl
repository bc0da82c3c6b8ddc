source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
set report_dir $::env(REPORT_DIR)

# area and flavours before fill
report_outline $report_dir/final_outline.txt
report_cell_usage $report_dir/final_cells.txt

# fill
# plain fillers only, since decap cells next to routed wires can break M1 spacing
# with SLVT fillers too, for the repair's SLVT cells (DPL-0050 without them)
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

# extracted parasitics, one rule set for every corner
extract_routed_parasitics $base.spef {slow fast}

# reports at both corners
report_timing_summary $report_dir/final_timing.txt "slow and fast, extracted"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/final_timing.txt
report_clock_skew -digits 1 >> $report_dir/final_timing.txt
report_clock_latency -digits 1 >> $report_dir/final_timing.txt
