source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/extract.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/sbf_top/setup.tcl

extract_for_eco $::env(IN) $::env(OUT) read_top_constraints
