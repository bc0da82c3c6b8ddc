upf_version 2.0

# domains
# the top, its clamps and power control, and partitions 0 to 3 stay on VDD. Partitions 4 to 7 form
# the north row on VDD_SW, which the board regulator switches, so the die has no switch cell.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_SW -elements {u_ant4 u_ant5 u_ant6 u_ant7}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# supply pins of the hardened partitions
connect_supply_net VDD -ports {u_ant0/VDD u_ant1/VDD u_ant2/VDD u_ant3/VDD}
connect_supply_net VDD_SW -ports {u_ant4/VDD u_ant5/VDD u_ant6/VDD u_ant7/VDD}
connect_supply_net VSS -ports {u_ant0/VSS u_ant1/VSS u_ant2/VSS u_ant3/VSS u_ant4/VSS u_ant5/VSS u_ant6/VSS u_ant7/VSS}

# power states, both rails at the kit's nominal 0.7 V with the corners' 0.63 and 0.77 V
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst sbf_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst sbf_pst -state {ON ON GND}
add_pst_state north_off -pst sbf_pst -state {ON OFF GND}

# isolation
# every output of the north row passes an AND gate of sbf_clamp (g_column[*].u_clamp) on VDD,
# keyed by clamp_enable from the power control, which is high while the row may be off. The gates
# exist in the netlist, so the strategy describes them and no tool may insert more.
set_isolation iso_north -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_signal clamp_enable -isolation_sense high -location parent \
    -isolation_power_net VDD -isolation_ground_net VSS
use_interface_cell iso_north_clamps -domain PD_SW -strategy iso_north -lib_cells {AND2x2_ASAP7_75t_L}

# no level shifters, since both rails have the same voltage in every state
set_level_shifter no_shift_north -domain PD_SW -applies_to both -no_shift
