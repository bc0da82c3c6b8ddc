# clock drivers whose sinks break the clock slew limit at the typical corner
# sign-off holds clock pins to 60 ps at typical, which the tree builder and repair do not see with
# the slow and fast corners loaded, so the ECO upsizes those drivers.
proc write_slow_clock_drivers {path target} {
    set drivers [slow_clock_drivers $target]
    set channel [open $path w]
    puts $channel [join $drivers \n]
    close $channel
    puts "extract: [llength $drivers] clock drivers over $target ps at typical"
}

proc upsize_clock_drivers {path} {
    set channel [open $path]
    set names [string trim [read $channel]]
    close $channel
    upsize_named_clock_drivers $names
}

# detailed routing of an ECO. On a routed block the router can stop with DRT-1231 (a pin without
# access point), in eco-2 to eco-4 of the partition on pins of routed flip-flops.
# Cells that the ECO placed or resized within reach of a named pin's cell then get a site of padding
# on each side and are legalized again with every other cell locked (in eco-4 there was none); the
# wires of their nets and of the named nets are removed, and the routing runs again, up to the given
# number of rounds, until a round has nothing left to change.
proc route_eco {drc_report rounds before {reach 0.3}} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            puts "eco: detailed routing ended in round $round"
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$output\n$message"]
        if {![llength $pins]} {
            error "eco: detailed routing failed without DRT-1231: $message"
        }
        set nets {}
        set movers {}
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            dict set nets [$net getName] $net
            foreach mover [changed_neighbours $inst $before $reach] {
                dict set movers [$mover getName] $mover
            }
        }
        global_route -start_incremental
        if {[dict size $movers]} {
            move_apart [dict values $movers]
            foreach mover [dict values $movers] {
                foreach iterm [$mover getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        set removed 0
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        global_route -end_incremental
        puts "eco: round $round stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins;\
            [dict size $movers] cells moved apart ([dict keys $movers]), wires of $removed nets removed"
        if {![dict size $movers] && !$removed} {
            error "eco: DRT-1231 again with no cell to move and no wire to remove"
        }
    }
    error "eco: detailed routing still stopped with DRT-1231 after $rounds rounds"
}

# cells in the rows of inst, within reach of it, that are new or resized since before
proc changed_neighbours {inst before reach} {
    set box [$inst getBBox]
    set margin [dbu $reach]
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        set name [$other getName]
        if {$other eq $inst || [dict exists $before $name] && [dict get $before $name] eq [[$other getMaster] getName]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
            && [$other_box xMax] >= [$box xMin] - $margin && [$other_box xMin] <= [$box xMax] + $margin} {
            lappend found $other
        }
    }
    return $found
}

# the given cells take a site of padding on each side and are legalized with the rest locked
proc move_apart {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach cell $cells {
        dpl::set_padding_inst $cell 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}


# the end of an ECO stage: the changed nets routed again, supplies of the new cells, the database,
# and reports at both corners on the ECO's own extraction
proc close_eco {before out report_dir corner_note} {
    set touched [unroute_changed_nets $before]
    puts "eco: [llength $touched] nets rerouted"
    global_route -end_incremental
    route_eco $report_dir/eco_route_drc.rpt 4 $before

    global_connect
    check_supplies
    check_macros
    write_db $out

    extract_routed_parasitics [file rootname $out].spef {slow fast}
    report_timing_summary $report_dir/eco_route_timing.txt $corner_note
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/eco_route_timing.txt
    report_cell_usage $report_dir/eco_route_cells.txt
}
