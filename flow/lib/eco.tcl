proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
            incr count
        }
    }
    return $count
}

# parasitics from the sign-off extraction where given, one file a corner, else estimated
proc load_parasitics {corners} {
    if {[info exists ::env(SPEF_DIR)]} {
        foreach corner $corners {
            read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
        }
    } elseif {[routed_nets]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# unchanged cells are locked around legalization, so only new and resized cells move.
proc legalize_changes {before displacement} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement {*}$displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_round {setup_margin hold_margin {displacement {}}} {
    set routed [routed_nets]
    set before [cell_masters]
    if {$routed} {
        global_route -start_incremental
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize_changes $before $displacement
    if {$routed} {
        global_route -end_incremental
    }
    check_placement -verbose
}

# the end of an ECO before routing: supplies of the new cells, reports at both corners and the
# database
proc close_placed_eco {out report_dir corner_note} {
    global_connect
    check_supplies
    check_macros

    load_parasitics {slow fast}
    report_timing_summary $report_dir/eco_timing.txt $corner_note
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/eco_timing.txt
    report_cell_usage $report_dir/eco_cells.txt
    write_db $out
}

# the memories' clock pins as timing pins
proc macro_clock_timing_pins {} {
    set pins {}
    foreach iterm [macro_clock_pins] {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $pins
}

# drivers of the registers' clock pins whose slew, at the worst loaded corner, exceeds the target
proc slow_clock_drivers {target} {
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $target} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            dict set drivers [get_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# the named clock buffers become the kit's strongest buffer, by the timer's own cell replacement,
# which keeps estimated parasitics consistent (a swap in the database left them inconsistent for
# repair_design, EST-0104)
proc upsize_named_clock_drivers {names} {
    set upsized 0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            replace_cell [get_cells $name] BUFx16f_ASAP7_75t_L
            incr upsized
        }
    }
    puts "clock: $upsized of [llength $names] clock drivers upsized ([join $names {, }])"
}
