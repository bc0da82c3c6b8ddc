source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/sbf_antenna/setup.tcl

extract_for_eco $::env(IN) $::env(OUT) {read_flow_constraints constraints/sbf_antenna/func.sdc}
