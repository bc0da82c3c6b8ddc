source flow/sbf_top/eco_open.tcl

open_top_eco
set report_dir $::env(REPORT_DIR)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the ECO's margins are smaller than those before routing, so that it stays a patch: on route-3 of
# the top 11 endpoints missed hold after extraction, 47 had less than 5 ps and 288 less than 10 ps;
# of the partitions' inputs 1, 1 and 7.
set eco_hold_margin 5

# Paths into and out of the partitions keep more hold margin, for the difference between their
# views and flat timing. On route-4 with final-4, flat timing gave an input of u_ant3 6 ps less
# hold slack at FF than sign-off through the view, and outputs of u_ant2 into the merge buffer
# missed by up to 3.2 ps at TT and 2.1 ps at SS where sign-off passed them.
set_partition_hold_margin
set partition_output_hold_uncertainty 18
set capture_pins {}
set outputs [get_pins -of_objects [get_cells [concat $south_partitions $north_partitions]] -filter "direction == output"]
foreach path_end [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [$path_end pin]]]/CLK"]
    if {[llength $clock_pin]} {
        dict set capture_pins [get_full_name $clock_pin] $clock_pin
    }
}
if {![dict size $capture_pins]} {
    error "eco: no register takes an output of the partitions"
}
set_clock_uncertainty -hold $partition_output_hold_uncertainty [dict values $capture_pins]
puts "eco: hold uncertainty $partition_output_hold_uncertainty ps at [dict size $capture_pins] registers fed by the partitions"

# markers that the router leaves: the wires of every signal net that a marker names are removed and
# routed again from an incremental global route, once. eco-5 of the top stalled at 925 markers after
# its second round, among them clock nets against the rails beside the local roots whose drivers
# the ECO had upsized.
rename route_eco route_eco_rounds
proc route_eco {drc_report rounds} {
    if {![catch {route_eco_rounds $drc_report $rounds} message]} {
        return
    }
    if {![string match "*markers left*" $message]} {
        error $message
    }
    set block [ord::get_db_block]
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set named {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        dict set named $name 1
    }
    global_route -start_incremental
    set removed 0
    set unknown 0
    foreach name [dict keys $named] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr unknown
            continue
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    global_route -end_incremental
    puts "eco: $message; wires of $removed signal nets named by the markers removed\
        ($unknown names not found), routing again"
    if {!$removed} {
        error "eco: no signal net to route again after: $message"
    }
    route_eco_rounds $drc_report $rounds
}

# repair and incremental route of the touched nets
set before [cell_masters]
global_route -start_incremental
keep_isolated_outputs $north_partitions
# slew is repaired with a 30% margin. The ECO's route lengthens nets that it takes again and lays
# new wires beside old ones: sign-off found 20 pins over the 320 ps limit at FF after eco-7 of the
# top, where repair without a margin had found one (so_top_7; the 93-pin net
# g_column[0].u_merge/net2581 went from 307 ps on the routed database to 331 ps after the ECO's
# route), and with a 20% margin the ECO of top_9 buffered the net to scan_out[21]'s output buffer,
# whose new wire then ran beside the net to scan_out[28]'s and added 10 fF to its 22 fF: 243 ps on
# the routed database, 369 ps after the ECO (so_top_9). The long scan outputs of column 3 run as
# one bundle to the north-east corner; at 30% the repair takes every net above 224 ps.
repair_routed_level $before {-slew_margin 30} [list -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent] \
    [list -max_displacement $legal_displacement]
# wires that the routing stage split on a pin stop the ECO's route with DRT-1231 (see route_eco), so
# they go before the first route, as in the partition's ECO. eco-6 removed them only after its first
# round had stopped on one such pin, after two passes of 20 and 24 minutes.
puts "eco: wires of [llength [unroute_split_pin_nets]] nets split on a pin removed"
close_eco $before $::env(OUT) $report_dir "slow and fast, extracted after the ECO, partitions by their views"
