# clock pins of the memories, which the tree builder would put on a tree of their own
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the memories' clock pins come off their nets before the tree is built and go back on the leaf
# net of the nearest register that shared the net. A separate macro tree clocked them far earlier
# than the registers and cost many hold buffers.
proc detach_macro_clocks {} {
    set detached {}
    foreach iterm [macro_clock_pins] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set partners {}
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] eq "CLK" && ![[[$other getInst] getMaster] isBlock]} {
                lappend partners $other
            }
        }
        $iterm disconnect
        lappend detached [list $iterm $net $partners]
    }
    return $detached
}

proc attach_macro_clocks {detached} {
    foreach entry $detached {
        lassign $entry iterm original partners
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach partner $partners {
            set box [$partner getBBox]
            set px [expr {([$box xMin] + [$box xMax]) / 2}]
            set py [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $partner
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            $iterm connect $original
        } else {
            $iterm connect [$best getNet]
        }
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
}
