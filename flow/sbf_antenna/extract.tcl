source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/sbf_antenna/setup.tcl

# in a session of its own, since extraction drops the router's patches from the database in memory
read_db $::env(IN)
extract_routed_parasitics $::env(OUT) {}

# clock drivers over the target at the typical corner, for the ECO to upsize
read_libraries typical
read_spef $::env(OUT)
set ::clock_tree_built 1
read_flow_constraints constraints/sbf_antenna/func.sdc
set_propagated_clock [all_clocks]
write_slow_clock_drivers [file rootname $::env(OUT)].clock_drivers 55
