source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/final.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/abstract.tcl

read_db $::env(IN)
take_abstract $::env(PARTITION_LEF) sbf_antenna [file rootname $::env(OUT)]_sbf_antenna.lef
read_libraries {slow fast}
read_built_constraints read_top_constraints
set report_dir $::env(REPORT_DIR)

finish_routed_level $::env(OUT) $report_dir "slow and fast, extracted, partitions by their views"
report_clock_skew -digits 1 >> $report_dir/final_timing.txt
report_clock_skew -include_internal_latency -digits 1 >> $report_dir/final_timing.txt
report_partition_clocks $report_dir/final_timing.txt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/final_timing.txt
