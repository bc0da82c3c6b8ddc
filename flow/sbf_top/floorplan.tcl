source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/sbf_top/setup.tcl

read_lefs
read_libraries slow
read_verilog $::env(IN)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

swap_scan_flops $scan_enable_port $scan_exclude

# outline from the partition's abstract
# two rows of four face the spine between them, with the west and east blocks at the ends.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set core_width [expr {2 * $end_block_width + 4 * $partition_width + 3 * $channel_width}]
set core_height [expr {2 * $partition_height + $spine_height}]
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]

# partitions, the north row mirrored about the x axis so that its pins face the spine
# place_macro puts each copy on the routing tracks, so the columns may move by a track.
set column 0
foreach south $south_partitions north $north_partitions {
    set x [expr {$core_lx + $end_block_width + $column * ($partition_width + $channel_width)}]
    place_macro -macro_name $south -location [list $x $core_ly] -orientation R0
    place_macro -macro_name $north -location [list $x [expr {$core_uy - $partition_height}]] -orientation MX
    foreach name [list $south $north] {
        [$block findInst $name] setPlacementStatus FIRM
    }
    incr column
}
check_macros

# the channels between partitions are too narrow for taps, so they carry only wires
foreach row [list $south_partitions $north_partitions] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[$block findInst $west] getBBox]
        set east_box [[$block findInst $east] getBBox]
        set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        if {$channel > $widest_channel} {
            error "floorplan: the channel between $west and $east is $channel um wide"
        }
        odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
    }
}

# DFE, clocks, resets and scan inputs on the west edge, the stream and the power handshake on the east
set west [ordered_ports $west_pins]
set east [ordered_ports $east_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $west && [$bterm getName] ni $east} {
        error "floorplan: port [$bterm getName] has no place in the pin order"
    }
}
place_pins_along $west west $core_ly $core_uy $edge_pin_layer 0.012 0.048
place_pins_along $east east $core_ly $core_uy $edge_pin_layer 0.012 0.048

# rows left in the channels are too short for a tap and go
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $shortest_row

report_outline $::env(REPORT_DIR)/floorplan.txt
write_db $::env(OUT)
