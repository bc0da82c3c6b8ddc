source flow/lib/kit.tcl
source flow/measure/session.tcl

set database [input_file DB]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
open_report [input_value REPORT build/measure/band_$level.txt]
note "M6 tracks over $level from $database"

set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
    error "band: $level has no M6 track grid"
}
set tracks [lsort -integer -unique [$grid getGridY]]

# supply straps on M6
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}

# a track is a signal track when a wire of minimum width on it lies inside the partition and keeps
# its spacing to every strap
set signal_tracks {}
set under_straps 0
foreach y $tracks {
    if {$y - $half_width < [$die yMin] || $y + $half_width > [$die yMax]} {
        continue
    }
    set clear 1
    foreach strap $straps {
        lassign $strap low high
        if {$y + $half_width + $spacing > $low && $y - $half_width - $spacing < $high} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend signal_tracks $y
    } else {
        incr under_straps
    }
}
set total [llength $signal_tracks]
if {!$total} {
    error "band: no M6 signal track over $level"
}
note "M6 tracks: [llength $tracks] in the grid, $under_straps under [llength $straps] strap shapes, $total signal tracks"

# signal tracks that a shape from low to high (dbu) touches
proc tracks_touched {low high} {
    global signal_tracks half_width
    set first [lsearch -bisect -integer $signal_tracks [expr {$low - $half_width}]]
    set touched {}
    for {set index [expr {max($first, 0)}]} {$index < [llength $signal_tracks]} {incr index} {
        set y [lindex $signal_tracks $index]
        if {$y - $half_width >= $high} {
            break
        }
        if {$y + $half_width > $low} {
            lappend touched $y
        }
    }
    return $touched
}

# M6 wires and via pads of every signal net. The iterator skips the router's patch rectangles, which
# lie along wires that are counted anyway.
set used [dict create]
set wired_nets 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired_nets
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m6} {
                        lappend boxes [list [expr {[$point getY] + [$box yMin]}] [expr {[$point getY] + [$box yMax]}]]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m6} {
                lappend boxes [list [$shape yMin] [$shape yMax]]
            }
            foreach box $boxes {
                incr shapes
                foreach y [tracks_touched {*}$box] {
                    dict set used $y [$net getName]
                }
            }
        }
    }
    rename $iterator ""
}
note "$wired_nets signal nets with wiring, $shapes M6 wire and via shapes"

# the north third, rounded up as the grid stage reserves it, is the band that the partition leaves to the top
set required [expr {($total + 2) / 3}]
set band_count $required
set band [lrange [lsort -integer -decreasing $signal_tracks] 0 [expr {$band_count - 1}]]
set free [expr {$total - [dict size $used]}]
set band_used 0
foreach y $band {
    if {[dict exists $used $y]} {
        if {$band_used < 10} {
            note [format "band track at y = %.3f um carries %s" [microns $y] [dict get $used $y]]
        }
        incr band_used
    }
}

# before routing the band exists only as the obstructions that steer the partition's router
if {!$wired_nets} {
    set reserved 0
    foreach y $band {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
                [$box yMin] <= $y - $half_width && [$box yMax] >= $y + $half_width} {
                incr reserved
                break
            }
        }
    }
    figure "band $level free" 0 [format "not measurable without signal wiring, %d tracks reserved, %d make a third" \
        $reserved $required]
    figure "band $level north third" [expr {$reserved == $band_count}] \
        [format "%d of the %d northmost signal tracks under M6 obstructions (unrouted)" $reserved $band_count]
} else {
    figure "band $level free" [expr {3 * $free >= $total}] \
        [format "%d of %d M6 signal tracks free (%.2f%%), at least %d needed" $free $total [expr {100.0 * $free / $total}] $required]
    figure "band $level north third" [expr {$band_used == 0}] \
        [format "%d of the %d northmost signal tracks carry partition wiring" $band_used $band_count]
}
finish m6_band
