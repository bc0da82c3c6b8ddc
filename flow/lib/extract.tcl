# constraints with the tree built, so that the port budgets follow its latency
proc read_built_constraints {read_constraints} {
    set ::clock_tree_built 1
    uplevel #0 $read_constraints
    set_propagated_clock [all_clocks]
}

# extraction with the kit's rules, read once for each corner
proc extract_routed_parasitics {spef corners} {
    global kit_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef $corners
}

proc read_corner_parasitics {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# wires of every net on a new or resized cell, and on the cells within reach of it, are removed, so
# that the router connects the new pins
proc unroute_changed_nets {before {reach 0.3}} {
    set block [ord::get_db_block]
    set margin [dbu $reach]
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict keys $nets]
}
