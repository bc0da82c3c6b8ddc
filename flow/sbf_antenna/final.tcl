source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/final.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
read_built_constraints {read_flow_constraints constraints/sbf_antenna/func.sdc}
set report_dir $::env(REPORT_DIR)

finish_routed_level $::env(OUT) $report_dir "slow and fast, extracted"
report_clock_skew -digits 1 >> $report_dir/final_timing.txt
report_clock_latency -digits 1 >> $report_dir/final_timing.txt
