upf_version 2.0

# one domain on the partition's own supply pins. Which rail feeds a copy, and the clamps of the
# north row's outputs, are the top's.
create_power_domain PD_ANT -elements {.}

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD -domain PD_ANT
create_supply_net VSS -domain PD_ANT
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_ANT -primary_power_net VDD -primary_ground_net VSS

add_port_state VDD -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}
