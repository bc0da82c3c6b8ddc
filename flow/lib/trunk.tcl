proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock buffer centred on a point in dbu, on the nearest row and site, driving the named net. The
# instance takes the suffix _buf, since a Verilog netlist cannot hold a net and an instance of one name.
proc place_clock_buffer {master_name name input_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "trunk: no cell $master_name"
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - $row_height / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    set inst [odb::dbInst_create $block $master ${name}_buf]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# buffers at equal steps along a path of points, none further apart than the segment, the last at
# the path's end; returns the last buffer's net
proc buffer_path {master_name prefix input_net points segment} {
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set steps [expr {max(1, int(ceil(double($length) / $segment)))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        lassign [point_along $points [expr {double($length) * $step / $steps}]] x y
        set net [place_clock_buffer $master_name ${prefix}_$step $net $x $y]
    }
    return $net
}

proc point_along {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $piece || $to eq [lindex $points end]} {
            set share [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
            return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        }
        set distance [expr {$distance - $piece}]
    }
}

# balanced binary distribution along a line at height y from a root buffer at the middle of the
# taps' x positions (sorted). Each branch gets the same wire and the same buffers, so the taps
# must be evenly spaced. Returns the tap nets in the order of the taps.
proc build_htree {master_name prefix input_net taps y segment} {
    if {[llength $taps] == 1} {
        return [list $input_net]
    }
    set half [expr {[llength $taps] / 2}]
    set nets {}
    foreach side {0 1} part [list [lrange $taps 0 $half-1] [lrange $taps $half end]] {
        set from [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
        set to [expr {([lindex $part 0] + [lindex $part end]) / 2}]
        set net [buffer_path $master_name ${prefix}_$side $input_net [list [list $from $y] [list $to $y]] $segment]
        lappend nets {*}[build_htree $master_name ${prefix}_$side $net $part $y $segment]
    }
    return $nets
}

# every load of a net, to be handed to the taps
proc take_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend loads $iterm
        $iterm disconnect
    }
    return $loads
}

proc nearest_point {x y points} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# clock gates move to the middle of the registers they drive
proc place_clock_gates {net} {
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach sink [$gated getITerms] {
            if {[$sink getInst] eq $inst} {
                continue
            }
            lassign [[$sink getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            incr moved
        }
    }
    return $moved
}

# nets behind the clock gates that hang on the given nets
proc gated_nets {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

# the driver of a net, or "" for a port
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree builder's H-tree over a local root spans the region of most of its sinks and gives a
# register far outside it the nearest leaf, which then drives a long wire to it. Each register
# whose clock pin lies further than the distance (um) from its leaf driver gets buffers of its own
# instead, fed from the tree's root: the first net above the leaf that is one of the tree nets
# given. The buffers stand at the shares of the way from the root's driver to the register; one
# beside the root's driver keeps the long wire off the root net, whose other sinks it would slow.
# Clock gates stay on their local roots. Returns the number of registers so served.
proc isolate_far_registers {master_name distance tree_nets shares} {
    set block [ord::get_db_block]
    set limit [dbu $distance]
    set roots {}
    foreach net $tree_nets {
        dict set roots [$net getName] $net
    }
    set far {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set leaf [net_driver_inst [$clock getNet]]
        if {$leaf eq ""} {
            continue
        }
        lassign [iterm_centre $clock] x y
        lassign [iterm_centre [$leaf findITerm Y]] leaf_x leaf_y
        set length [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$length > $limit} {
            lappend far [list $clock $leaf $length]
        }
    }
    foreach entry $far {
        lassign $entry clock leaf length
        # up through the tree's buffers to its root net
        set source [$clock getNet]
        while {![dict exists $roots [$source getName]]} {
            set driver [net_driver_inst $source]
            if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
                error "clock: [[$clock getInst] getName] is far from its leaf [$leaf getName], and no tree root lies above [$source getName]"
            }
            set source [[$driver findITerm A] getNet]
        }
        set from [net_driver_inst $source]
        if {$from eq ""} {
            error "clock: the root net [$source getName] has no driving cell"
        }
        lassign [iterm_centre [$from findITerm Y]] from_x from_y
        lassign [iterm_centre $clock] x y
        set name "[[$clock getInst] getName]_clock"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        $clock disconnect
        set net $source
        set step 0
        foreach share $shares {
            set net [place_clock_buffer $master_name ${name}_[incr step] $net \
                [expr {round($from_x + $share * ($x - $from_x))}] [expr {round($from_y + $share * ($y - $from_y))}]]
        }
        $clock connect $net
        puts [format "clock: %s was %.1f um from its leaf %s, now on %d buffers of its own from %s" \
            [[$clock getInst] getName] [microns $length] [$leaf getName] [llength $shares] [$source getName]]
    }
    return [llength $far]
}
