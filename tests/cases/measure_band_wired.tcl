# one signal net on every M6 signal track of the north third, as a partition router that ignored
# the band would leave it: an M6 wire on even tracks, a V5 via pad alone on odd ones, for m6_band
# to reject
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set die [$block getDieArea]

# the band as if it had never been blocked
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
        odb::dbObstruction_destroy $obstruction
    }
}

set half_width [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set signal_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
    if {$y - $half_width < [$die yMin] || $y + $half_width > [$die yMax]} {
        continue
    }
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$y + $half_width + $spacing > $low && $y - $half_width - $spacing < $high} {
            set clear 0
        }
    }
    if {$clear} {
        lappend signal_tracks $y
    }
}
set band [lrange [lsort -integer -decreasing $signal_tracks] 0 [expr {[llength $signal_tracks] / 3 - 1}]]

set net [odb::dbNet_create $block band_intruder]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {$x - $x % 48}]
set index 0
foreach y $band {
    if {[incr index] % 2} {
        $encoder newPath $m6 ROUTED
        $encoder addPoint [expr {[$die xMin] + 1000}] $y
        $encoder addPoint [expr {[$die xMax] - 1000}] $y
    } else {
        $encoder newPath $m5 ROUTED
        $encoder addPoint $x [expr {$y - 200}]
        $encoder addPoint $x $y
        $encoder addTechVia $via
    }
}
$encoder end
puts "band_intruder: [llength $band] band tracks wired"
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
