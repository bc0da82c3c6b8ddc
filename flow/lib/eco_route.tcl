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

# the extraction stage of a routed level, a session of its own since extraction drops the router's
# patches from the database in memory, and the clock drivers that the ECO upsizes
proc extract_for_eco {in spef read_constraints} {
    read_db $in
    extract_routed_parasitics $spef {}
    read_libraries typical
    read_spef $spef
    read_built_constraints $read_constraints
    write_slow_clock_drivers [file rootname $spef].clock_drivers 55
}

proc set_eco_repair_options {} {
    global signal_layers clock_layers
    restrict_cells 1
    set_wire_parasitics
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# repair on the extracted parasitics, inside an incremental global route, with the new and resized
# cells legalized and the others locked
proc repair_routed_level {before design_options hold_options displacement} {
    global setup_margin
    upsize_clock_drivers [file rootname $::env(SPEF)].clock_drivers
    repair_design {*}$design_options
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold {*}$hold_options
    legalize_changes $before $displacement
}

# detailed routing of an ECO. The router splits a wire where it crosses a worker's edge, on a gcell
# line. Where such a split lies on a pin and the pin's access points lie across the line, a later
# pass whose worker edge falls on the same line finds the pin by the wire's end but no access point
# in its own box, and stops with DRT-1231 (in eco-2 to eco-4 of the partition on the D and SI pins of
# two flip-flops, with splits left there by the routing stage). After such a stop, the wires of the
# named nets and of every net split on a pin are removed, and the routing runs again, up to the
# given number of rounds.
proc route_eco {drc_report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        file delete -force $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            set markers [drc_markers $drc_report]
            if {$markers} {
                error "eco: detailed routing ended in round $round with $markers markers left ($drc_report)"
            }
            puts "eco: detailed routing ended in round $round with no marker"
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$output\n$message"]
        if {![llength $pins]} {
            error "eco: detailed routing failed without DRT-1231: $message"
        }
        global_route -start_incremental
        set removed 0
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        set split_nets [unroute_split_pin_nets]
        global_route -end_incremental
        puts "eco: round $round stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins;\
            wires of $removed named nets and [llength $split_nets] nets split on a pin removed"
        if {!$removed && ![llength $split_nets]} {
            error "eco: DRT-1231 again with no wire left to remove"
        }
    }
    error "eco: detailed routing still stopped with DRT-1231 after $rounds rounds"
}

proc drc_markers {drc_report} {
    if {![file exists $drc_report]} {
        return 0
    }
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $markers
}

# nets whose wire has a vertex on a gcell line inside one of the net's own pins
proc unroute_split_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x {}
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    set lines_y {}
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        $decoder begin [$net getWire]
        set split 0
        while {!$split} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
                continue
            }
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set split 1
                    break
                }
            }
        }
        if {$split} {
            lappend nets $net
        }
    }
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    return $nets
}

# the end of an ECO stage: the changed nets routed again, supplies of the new cells, the database,
# and reports at both corners on the ECO's own extraction
proc close_eco {before out report_dir corner_note} {
    set touched [unroute_changed_nets $before]
    puts "eco: [llength $touched] nets rerouted"
    global_route -end_incremental
    route_eco $report_dir/eco_route_drc.rpt 4

    global_connect
    check_supplies
    check_macros
    write_db $out

    extract_routed_parasitics [file rootname $out].spef {slow fast}
    report_timing_summary $report_dir/eco_route_timing.txt $corner_note
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/eco_route_timing.txt
    report_cell_usage $report_dir/eco_route_cells.txt
}
