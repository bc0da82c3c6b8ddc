source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/sbf_top/setup.tcl

read_db $::env(IN)
set block [ord::get_db_block]

# supplies, the north row on the switched rail
# the first rule that matches an instance decides, so the switched rail comes first.
add_global_connection -net VDD_SW -inst_pattern ^([join $north_partitions |])$ -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# rails and straps for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 meshes for all three nets
# a macro grid with straps of its own on M8 cuts the core's mesh over its instance and leaves the
# ground there apart, so the switched rail runs in the core's mesh too, fed over the north row only.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 5.0 -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 5.0 -nets {VDD VSS VDD_SW}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 straps land on the partitions' M6 pins
define_pdn_grid -name south -voltage_domains CORE -macro -instances $south_partitions -halo [lrepeat 4 $partition_halo]
add_pdn_stripe -grid south -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid south -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid south -layers {M7 M8}

define_pdn_grid -name north -voltage_domains CORE -macro -instances $north_partitions -halo [lrepeat 4 $partition_halo]
add_pdn_stripe -grid north -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid north -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid north -layers {M7 M8}

pdngen

check_supplies
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)
