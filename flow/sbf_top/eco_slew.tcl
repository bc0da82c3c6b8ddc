source flow/sbf_top/eco_open.tcl

# A last slew repair on the ECO's own extraction. The ECO repairs on the routed database's
# extraction and then routes the touched nets again, beside old wires: on top_9 the net
# from g_column[3].u_clamp/g_bit[69].u_and to the output buffer of scan_out[28] went from 243 ps
# to 369 ps at SS (limit 320) in the ECO's route. Slew alone is repaired here, with the ECO's 30%
# margin, and the few touched nets are routed again; with no pin over the limit the database passes
# through unchanged.
open_top_eco
set report_dir $::env(REPORT_DIR)

set over [sta::max_slew_violation_count]
puts "eco_slew: $over pins over their slew limit on the ECO's extraction"
report_check_types -max_slew -violators -digits 1
if {!$over} {
    write_db $::env(OUT)
    file copy -force $::env(SPEF) [file rootname $::env(OUT)].spef
    exit
}

set before [cell_masters]
global_route -start_incremental
keep_isolated_outputs $north_partitions
repair_design -slew_margin 30
legalize_changes $before [list -max_displacement $legal_displacement]
close_eco $before $::env(OUT) $report_dir "slow and fast, extracted after the slew repair, partitions by their views"
set over [sta::max_slew_violation_count]
puts "eco_slew: $over pins over their slew limit after the repair"
report_check_types -max_slew -violators -digits 1
if {$over} {
    error "eco_slew: $over pins still over their slew limit"
}
