source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl
source flow/lib/trunk.tcl
source flow/sbf_top/setup.tcl
source flow/sbf_top/isolation.tcl

read_db $::env(IN)
read_libraries {slow fast}
read_top_constraints
set_wire_parasitics
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set core [$block getCoreArea]
set segment [dbu $trunk_segment]

# clock gates
set moved [place_clock_gates [[$block findBTerm clk] getNet]]
incr moved [place_clock_gates [[$block findBTerm dfe_clk] getNet]]
puts "clock: $moved gates moved to their registers"

# taps on the spine
# one a column, midway between the clock pins of its two partitions
set taps {}
foreach south $south_partitions north $north_partitions {
    lassign [iterm_centre [[$block findInst $south] findITerm clk]] south_x south_y
    lassign [iterm_centre [[$block findInst $north] findITerm clk]] north_x north_y
    lappend taps [list [expr {($south_x + $north_x) / 2}] [expr {($south_y + $north_y) / 2}]]
}
set taps [lsort -integer -index 0 $taps]
set spine_y [lindex $taps 0 1]
set middle_x [expr {([lindex $taps 0 0] + [lindex $taps end 0]) / 2}]

# clk trunk to the middle of the taps, and equal branches from there
set clk_net [[$block findBTerm clk] getNet]
set loads [take_loads $clk_net]
lassign [bterm_centre [$block findBTerm clk]] pin_x pin_y
# the first buffer stands a few um inside the core, beside the pin
set pin_x [expr {max($pin_x, [$core xMin] + $segment / 20)}]
set trunk [place_clock_buffer $trunk_buffer clk_trunk_0 $clk_net $pin_x $pin_y]
set trunk [buffer_path $trunk_buffer clk_trunk $trunk \
    [list [list $pin_x $pin_y] [list $pin_x $spine_y] [list $middle_x $spine_y]] $segment]
set tap_nets [build_htree $trunk_buffer clk_htree $trunk [lmap tap $taps {lindex $tap 0}] $spine_y $segment]

# the partitions' pins hang on the taps themselves, and the top's gates and registers on local
# roots beside each tap, since on a tap net that the tree builder sees the pins share one macro tree
# with the gates, two or three buffers behind the tap. The ungated registers hang one root further
# down, which brings them level with the gated ones and nearer the partitions' own insertion.
set local_nets {}
set free_nets {}
foreach net $tap_nets tap $taps {
    set column [llength $local_nets]
    [[lindex [net_drivers $net] 0] getInst] rename clk_tap_${column}_buf
    $net rename clk_tap_$column
    set local [place_clock_buffer $trunk_buffer clk_local_$column $net {*}$tap]
    lappend local_nets $local
    lappend free_nets [place_clock_buffer $trunk_buffer clk_free_$column $local {*}$tap]
}
foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [iterm_centre $iterm] x y
        $iterm connect [lindex $tap_nets [nearest_point $x $y $taps]]
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        $iterm connect [lindex $local_nets [nearest_point $x $y $taps]]
    } else {
        lassign [[$iterm getInst] getLocation] x y
        $iterm connect [lindex $free_nets [nearest_point $x $y $taps]]
    }
}
foreach net $tap_nets local $local_nets free $free_nets tap $taps {
    puts [format "clock: %s at (%.2f, %.2f) um, %d gates, %d registers" [$net getName] \
        [microns [lindex $tap 0]] [microns [lindex $tap 1]] [expr {[llength [$local getITerms]] - 2}] \
        [expr {[llength [$free getITerms]] - 1}]]
}

# dfe_clk trunk to the middle of its sinks
# there is no partition to wait for, so the crossing's gates hang on the trunk's end and the free
# registers on a local root beside it, which puts the gated registers level with the free ones
set dfe_net [[$block findBTerm dfe_clk] getNet]
set loads [take_loads $dfe_net]
set sum_x 0
set sum_y 0
foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $loads]}]
set centre_y [expr {$sum_y / [llength $loads]}]
lassign [bterm_centre [$block findBTerm dfe_clk]] pin_x pin_y
set pin_x [expr {max($pin_x, [$core xMin] + $segment / 20)}]
set pin_y [expr {max($pin_y, [$core yMin] + $segment / 20)}]
set dfe_tap [place_clock_buffer $trunk_buffer dfe_clk_trunk_0 $dfe_net $pin_x $pin_y]
set dfe_tap [buffer_path $trunk_buffer dfe_clk_trunk $dfe_tap \
    [list [list $pin_x $pin_y] [list $pin_x $centre_y] [list $centre_x $centre_y]] $segment]
set dfe_local [place_clock_buffer $trunk_buffer dfe_clk_local_0 $dfe_tap $centre_x $centre_y]
foreach iterm $loads {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $dfe_tap
    } else {
        $iterm connect $dfe_local
    }
}
puts [format "clock: %s at (%.2f, %.2f) um, %d gates, %d registers" [$dfe_tap getName] \
    [microns $centre_x] [microns $centre_y] [expr {[llength [$dfe_tap getITerms]] - 2}] \
    [expr {[llength [$dfe_local getITerms]] - 1}]]

# the trunk stays where it was put, and repair leaves it alone. Its supplies are joined first,
# since global_connect skips cells that are dont_touch. The local roots stay free for the tree
# builder, which moves their loads.
detailed_placement -max_displacement $legal_displacement
global_connect
set root_nets [concat $local_nets $free_nets [list $dfe_local]]
set trunk_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(clk|dfe_clk)_(trunk|htree|tap|local|free)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set net [[$inst findITerm Y] getNet]
        if {$net ni $root_nets} {
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
        }
        incr trunk_cells
    }
}
puts "clock: $trunk_cells trunk buffers and local roots"

# local trees
# only the local roots and the nets behind their gates are listed: the tree builder would buffer
# the trunk again, and builds no tree behind a gate whose net is left out
set tree_nets [concat $root_nets [gated_nets [concat $local_nets [list $dfe_tap]]]]
# no dummy loads, for which the tree builder finds no layout with two corners loaded (CTS-0118)
# no insertion delay: the listed nets hold no partition, and the tree builder would otherwise
# balance the gates against the registers with delay buffers
# no long-wire repair: the command for all clock nets buffers the trunk's segments again, and the
# tree builder's own leaves the resizer with drivers that the scan order's cleanup then destroys
# (repair_design stopped on signal 11)
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] -root_buf $clock_buffer \
    -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay
# a register far from its leaf: on make_signoff_3's top_7 the tree builder left fft_tvalid_reg 137 um
# from its leaf (64.8 ps clock slew at TT, 52.6 ps after the port registers' mean at SS), and on
# top_9 u_stream.skid_valid_reg 57 um (58.0 ps after the mean at SS in so_top_9, against 50), both on
# the free tree of column 3, whose other sinks lie along the spine. The next furthest register was
# 47 um from its leaf. Trials on top_9's clock-stage database (placement estimate, SS): a buffer from
# the leaf's grandparent net 0.7 of the way, as before, put skid_valid_reg 54 ps after the mean of
# all registers; one beside the root of the free tree 16 ps before it, but its 111 um wire gave
# 87 ps of clock slew at TT (limit 60), and a single buffer further out loaded the root net and
# delayed the column's merge registers by up to 11 ps. Two BUFx12 from the root, at 0.1 and 0.7 of
# the way, put skid_valid_reg 3 ps and fft_tvalid_reg 43 ps after the mean (67 ps before), both at
# 24 ps of clock slew at SS and 20 ps at TT, and moved the merge registers by 3 ps.
puts "clock: [isolate_far_registers $clock_buffer 50 $tree_nets {0.1 0.7}] far registers on buffers of their own"
detailed_placement -max_displacement $legal_displacement

# chains in the order of the tree, so that neighbours share a leaf and shift needs no hold buffers
restitch_by_clock_tree $scan_chains $synchronizer_first_stages
puts "scan: [remove_unloaded_buffers] buffers without loads removed"
detailed_placement -max_displacement $legal_displacement

# port budgets follow the built tree, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_top_constraints
set_partition_hold_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair, with SLVT allowed from here on
restrict_cells 1
keep_isolated_outputs $north_partitions
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legal_displacement
check_placement -verbose
check_macros

# supplies of the new cells
global_connect
check_supplies

# reports at both corners
estimate_parasitics -placement
report_timing_summary $report_dir/clock_timing.txt "slow and fast, 5% OCV, partitions by their views"
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/clock_timing.txt
report_clock_skew -digits 1 >> $report_dir/clock_timing.txt
report_clock_skew -include_internal_latency -digits 1 >> $report_dir/clock_timing.txt
report_partition_clocks $report_dir/clock_timing.txt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/clock_timing.txt
report_outline $report_dir/clock_outline.txt
report_cell_usage $report_dir/clock_cells.txt
write_db $::env(OUT)
