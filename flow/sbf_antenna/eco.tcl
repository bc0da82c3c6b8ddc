source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/report.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
read_libraries {slow fast}
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells 1
set_routing_layers -signal $signal_layers -clock $clock_layers
load_parasitics {slow fast}

eco_round $setup_margin $hold_margin
close_placed_eco $::env(OUT) $::env(REPORT_DIR) "slow and fast, 5% OCV, 10% on memories"
