source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/lib/eco_route.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
read_built_constraints {read_flow_constraints constraints/sbf_antenna/func.sdc}
set_eco_repair_options
set report_dir $::env(REPORT_DIR)

# parasitics of the routed layout
# the memories' write inputs lose hold slack from global-route estimates to extraction, so the
# last repair runs on extracted parasitics.
read_corner_parasitics $::env(SPEF) {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair and incremental route of the touched nets
set before [cell_masters]
global_route -start_incremental
# sign-off found four pins over the 320 ps slew limit at SS (so_ant_3, worst 362.5 ps) where repair on
# this stage's extraction found one, so slew is repaired with a margin
repair_routed_level $before {-slew_margin 20} [list -hold_margin $hold_margin] {}

# wires that the routing stage split on a pin stop the ECO's route with DRT-1231 (see route_eco)
puts "eco: wires of [llength [unroute_split_pin_nets]] nets split on a pin removed"
close_eco $before $::env(OUT) $report_dir "slow and fast, extracted after the ECO"
