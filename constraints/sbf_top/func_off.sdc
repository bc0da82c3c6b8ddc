# times in ps, loads in fF

# partitions 4 to 7 are unpowered, so their clamps hold every output at 0. The case is set on the
# driver of clamp_enable, the net from power control to the clamps of the north row.
set_case_analysis 1 [get_pins -of_objects [get_nets clamp_enable] -filter "direction == output"]

source constraints/sbf_top/func.sdc
