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
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 meshes for all three nets
# a macro grid with straps of its own on M8 cuts the core's mesh over its instance and leaves the
# ground there apart, so the switched rail runs in the core's mesh too, fed over the north row only.
# the straps are as wide as the deck allows (2 um) at its wide-metal spacing (1 um), since M8 and M9
# are 0.4 ohm a square and each bump carries about 13 mA of a partition row.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset 5.0 -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -offset 5.0 -nets {VDD VSS VDD_SW}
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

# the partitions own M1 to M6 inside their outlines, so the core grid's M5 and M6 straps stop at
# their edges: pdngen trims its straps at routing obstructions, which are put over each partition on
# M5 and M6 for the grid alone. pdngen trims only at the obstructions of an abstract, and the
# clock-stage abstract that this stage reads has few of the routed partition's: on make_signoff_3 the
# M6 straps crossed every partition and the M5 straps from the spine ended 0.5 um inside the north
# row, and sign-off's routing check on the routed abstract found 20 supply shorts (sbf_top_6b). The
# M7 macro grids still land on the partitions' M6 pins.
set keepouts {}
foreach name [concat $south_partitions $north_partitions] {
    set box [[$block findInst $name] getBBox]
    foreach layer {M5 M6} {
        lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# bumps
# each bump is a pin on its own net's M9 strap under the pad, so that the grid check, the drop
# analysis and the chip see the net fed there and nowhere else
source flow/sbf_top/bumps.tcl
set m9 [[ord::get_db_tech] findLayer M9]
set north_bottom [lindex [lsort -integer [lmap name $north_partitions {[[$block findInst $name] getBBox] yMin}]] 0]
foreach net_name {VDD VDD_SW VSS} {
    set net [$block findNet $net_name]
    if {[$block findBTerm $net_name] eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
}
set placed {}
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    set x_low [dbu [expr {$x - $bump_strap_width / 2}]]
    set x_high [dbu [expr {$x + $bump_strap_width / 2}]]
    set y_low [dbu [expr {$y - $bump_size / 2}]]
    set y_high [dbu [expr {$y + $bump_size / 2}]]

    # the pad must lie on a strap of its net, and the switched rail's only over the north row
    set on_strap 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9 && [$wire xMin] <= $x_low && [$wire xMax] >= $x_high
                && [$wire yMin] <= $y_low && [$wire yMax] >= $y_high} {
                set on_strap 1
            }
        }
    }
    if {!$on_strap} {
        error "bumps: the $net_name bump at ($x, $y) is on no M9 strap of its net"
    }
    if {($net_name eq "VDD_SW" && $y_low < $north_bottom) || ($net_name eq "VDD" && $y_high > $north_bottom)} {
        error "bumps: the $net_name bump at ($x, $y) is on the wrong side of the north row's edge"
    }

    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 $x_low $y_low $x_high $y_high
    $pin setPlacementStatus FIRM
    dict incr placed $net_name
}
puts "bumps: [join [lmap {net count} $placed {format "%d on %s" $count $net}] {, }]"

check_supplies
foreach net {VDD VDD_SW VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)
