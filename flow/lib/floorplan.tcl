proc macro_named {master segment} {
    foreach inst [find_macros_by_master $master] {
        if {[name_has_segment [$inst getName] $segment]} {
            return $inst
        }
    }
    error "floorplan: no $master instance named $segment"
}

proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# a name with this segment of its path, flattened (.) or kept (/) by synthesis
proc name_has_segment {name segment} {
    return [expr {$name eq $segment || [string match $segment\[./\]* $name] || [string match *\[./\]$segment\[./\]* $name]}]
}

# signal ports in the order of the patterns, each pattern's bits in index order
proc ordered_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        foreach name [lsort -dictionary $matched] {
            if {$name ni $ports} {
                lappend ports $name
            }
        }
    }
    return $ports
}

# pins evenly along one stretch of an edge, on the layer's tracks
proc place_pins_along {ports edge from to layer track_offset track_pitch} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set span [expr {$to - $from}]
    set pitch [expr {floor($span / [llength $ports] / $track_pitch) * $track_pitch}]
    if {$pitch < $track_pitch} {
        error "floorplan: [llength $ports] pins do not fit on $span um of the $edge edge"
    }
    set first [expr {$from + ($span - $pitch * ([llength $ports] - 1)) / 2}]
    set first [expr {round(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    set index 0
    foreach name $ports {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north { set location [list $along [microns [$die yMax]]]; set size {0.024 0.192} }
            south { set location [list $along [microns [$die yMin]]]; set size {0.024 0.192} }
            west { set location [list [microns [$die xMin]] $along]; set size {0.192 0.024} }
            east { set location [list [microns [$die xMax]] $along]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    puts [format "pins: %d on the %s edge at a pitch of %.3f um" [llength $ports] $edge $pitch]
}
