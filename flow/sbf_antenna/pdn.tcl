source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/sbf_antenna/setup.tcl

read_db $::env(IN)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, block pins on M6
# M5 straps at half the M6 pitch: the followpin rails are 46 ohm/um on M2, and a row that starts beside a
# memory's halo otherwise ran up to 5 um to its first strap, which set the partition's worst drop
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# band for the top's M6 wires
# the third of the M6 signal tracks nearest the pin edge is blocked to the partition's own routing.
# tracks under the supply straps are not counted, and the straps run on through the band.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
                lappend straps [list [$wire yMin] [$wire yMax]]
            }
        }
    }
}
set signal_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$y - $half_width < [$die yMin] || $y + $half_width > [$die yMax]} {
        continue
    }
    set free 1
    foreach strap $straps {
        lassign $strap low high
        if {$y + $half_width + $spacing > $low && $y - $half_width - $spacing < $high} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend signal_tracks $y
    }
}
set signal_tracks [lsort -integer -decreasing $signal_tracks]
# rounded up, so that the band holds at least its share
set band_count [expr {([llength $signal_tracks] + $top_band_share - 1) / $top_band_share}]
set band_tracks [lrange $signal_tracks 0 [expr {$band_count - 1}]]

# one obstruction for each run of tracks between two straps
set grid_y [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set track_pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set runs {}
foreach y $band_tracks {
    if {[llength $runs] && [lindex $runs end 0] - $y == $track_pitch} {
        lset runs end 0 $y
    } else {
        lappend runs [list $y $y]
    }
}
foreach run $runs {
    lassign $run low high
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$low - $half_width}] [$die xMax] [expr {$high + $half_width}]
}
set band_bottom [microns [expr {[lindex $band_tracks end] - $half_width}]]
puts [format "band: %d of %d M6 signal tracks above y = %.2f um kept for the top, in %d runs" \
    [llength $band_tracks] [llength $signal_tracks] $band_bottom [llength $runs]]

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)
