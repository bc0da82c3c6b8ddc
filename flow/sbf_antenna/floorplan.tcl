source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/sbf_antenna/setup.tcl

read_lefs
read_libraries slow
read_verilog $::env(IN)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops before sizing, since they are a fifth larger
swap_scan_flops $scan_enable_port $scan_exclude

# outline from the routed cell area planned in the specification, and the netlist's macros
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# taps take one site every tap distance in each row, and one at each end
set tap_master [$db findMaster $tap_cell]
set tap_area_per_row [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set site_width 0.054
set row_height 0.27
set core_area [expr {($routed_cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$width * $aspect_ratio}]
    set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
    set core_area [expr {($routed_cell_area + $macro_area + $taps * $tap_area_per_row) / $utilization}]
}
set core_width [expr {ceil($width / $site_width / 2) * 2 * $site_width}]

# rows and M4 tracks coincide every 2.16 um. With the core's edges on that period, macros flush
# with the south or north edge have their M4 pins on track.
set core_height [expr {ceil($height / $track_row_period) * $track_row_period}]
puts [format "outline: routed cells %.0f um2, macros %.0f um2" $routed_cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um at %.0f%% planned utilization" $core_width $core_height [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# macros
# the sample RAMs stand flush with the south corners, pins turned inward. Their pins are on the
# left edge, so the west one is mirrored.
set ram_a [macro_named fakeram_256x128 u_sample_ram_a]
set ram_b [macro_named fakeram_256x128 u_sample_ram_b]
set ram_width [microns [[$ram_a getMaster] getWidth]]
set ram_height [microns [[$ram_a getMaster] getHeight]]
place_macro_at $ram_b $core_lx $core_ly MY
place_macro_at $ram_a [expr {$core_ux - $ram_width}] $core_ly R0

# coefficient banks back to back at the middle of the south edge, each facing its pair of lanes
set coef_0 [macro_named fakeregfile_128x64 u_coef_ram0]
set coef_1 [macro_named fakeregfile_128x64 u_coef_ram1]
set regfile_width [microns [[$coef_0 getMaster] getWidth]]
set regfile_height [microns [[$coef_0 getMaster] getHeight]]
set middle [expr {round(($core_lx + $core_ux) / 2 / $site_width) * $site_width}]
place_macro_at $coef_0 [expr {$middle - $regfile_width}] $core_ly R0
place_macro_at $coef_1 $middle $core_ly MY

# alignment buffer in the north-east corner, by the output pins
set align [macro_named fakeregfile_128x64 u_align_ram]
place_macro_at $align [expr {$core_ux - $regfile_width}] [expr {$core_uy - $regfile_height}] R0

if {$ram_height + $regfile_height + 2 * $macro_halo > $core_uy - $core_ly} {
    error "floorplan: the core is too low for the alignment buffer above RAM A"
}
check_macros

# signal pins along the north edge
set ports [ordered_ports $pin_order]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $ports} {
        error "floorplan: port [$bterm getName] has no place in the pin order"
    }
}
place_pins_along $ports north $pin_edge_margin [expr {$die_width - $pin_edge_margin}] $pin_layer 0.012 0.048

# taps, with rows cut around the macros by their keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_outline $::env(REPORT_DIR)/floorplan.txt
write_db $::env(OUT)
