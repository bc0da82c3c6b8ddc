source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/eco.tcl
source flow/lib/extract.tcl
source flow/lib/eco_route.tcl
source flow/lib/report.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl
source flow/sbf_top/abstract.tcl

# the opening of the top's ECO stages: the routed database on the final partition's abstract, both
# corners, and the extracted parasitics of $::env(SPEF). Hold at the ports and slew on the spine's
# long nets move from global-route estimates to extraction, so the repairs run on extracted
# parasitics. The constraints are read after them, so that the port budgets take the register
# nearest the mean clock arrival as sign-off finds it.
proc open_top_eco {} {
    read_db $::env(IN)
    take_abstract $::env(PARTITION_LEF) sbf_antenna [file rootname $::env(OUT)]_sbf_antenna.lef
    read_libraries {slow fast}
    read_corner_parasitics $::env(SPEF) {slow fast}
    read_built_constraints read_top_constraints
    set_eco_repair_options
}
