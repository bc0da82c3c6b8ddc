source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/lib/eco_route.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
restrict_cells 1
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# parasitics of the routed layout
# the memories' write inputs lose hold slack from global-route estimates to extraction, so the
# last repair runs on extracted parasitics.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair and incremental route of the touched nets
set before [cell_masters]
global_route -start_incremental
upsize_clock_drivers [file rootname $::env(SPEF)].clock_drivers
# sign-off found four pins over the 320 ps slew limit at SS (so_ant_3, worst 362.5 ps) where repair on
# this stage's extraction found one, so slew is repaired with a margin
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_changes $before {}
close_eco $before $::env(OUT) $report_dir "slow and fast, extracted after the ECO"
