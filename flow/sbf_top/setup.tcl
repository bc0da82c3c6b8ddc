set design sbf_top
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set vt_flavours {LVT SLVT}
set clock_period_ps 1000
set keep_min_cost 1000

# the clamps stay single gates, and clamp_enable stays a net for the func_off constraints
set keep_modules {sbf_clamp sbf_power_control}

# views of the placed or finished partition, the Liberty views by their run-time copies, which give
# a placed partition's ideal clock pin the load of its root buffer
set partition_master sbf_antenna
set view_dir build/sbf_antenna/views
set top_view_dir build/sbf_top/views
# up to the route, the views of the partition at its clock-tree stage
if {[info exists ::env(PARTITION_VIEWS)]} {
    set view_dir $::env(PARTITION_VIEWS)
    set top_view_dir $::env(TOP_VIEWS)
}
set hardened_views [list lef $view_dir/sbf_antenna.lef \
    slow $top_view_dir/sbf_antenna_slow.lib typical $top_view_dir/sbf_antenna_typical.lib fast $top_view_dir/sbf_antenna_fast.lib]

# floorplan
set core_margin 1.08
# place_macro puts each copy on the routing tracks, which can widen a channel by up to an M4 track,
# so the channels are drawn a track below the 12 um that the floorplan allows
set channel_width 11.952
set widest_channel 12.0
set spine_height 22.0
set end_block_width 20.0
set partition_halo 1.08
set tap_distance 25
set shortest_row 14.0
set south_partitions {u_ant0 u_ant1 u_ant2 u_ant3}
set north_partitions {u_ant4 u_ant5 u_ant6 u_ant7}
set edge_pin_layer M4
set west_pins {dfe_clk dfe_rst_n dfe_valid dfe_tag* dfe_iq* clk rst_n scan_en test_mode scan_in*}
set east_pins {pwr_off_req pwr_good pwr_off_ack fft_tready fft_tvalid fft_tlast fft_tuser* fft_tdata* scan_out*}

# routing and grid
# over a partition the top routes on M7 and on the share of its M6 nearest the pin edge (the
# partition's top_band_share), and reaches its M5 pins from a strip as deep as its core margin
set signal_layers M2-M7
set clock_layers M4-M7
set partition_band_share 3
set partition_pin_strip 2.16
set strap_pitch 5.4
# M5 at half the M6 pitch, as in the partition, since the followpin rails between the straps set the
# drop of the top's own cells
set m5_pitch 2.7
set m7_pitch 5.4
set m8_pitch 9.0
set m9_pitch 12.5

# global-route capacity adjustment per layer: M2 carries the pin access of the spine's cells, and
# M6 and M7 the long wires over the partitions
set layer_adjustment {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

# placement
set place_density 0.6

# repair drops long-wire buffers over the partitions, up to half a partition from a free row
set legal_displacement {160 160}

# scan: two chains on clk and one on dfe_clk, with no synchronizer's first stage at an end
set scan_enable_port scan_en
set scan_chains {
    clk {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]}}
    dfe_clk {{scan_in[34] scan_out[34]}}
}
set scan_exclude {}
set synchronizer_first_stages {*_sync.stage1*}

# clock tree and repair
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# buffers of the clock trunk and its distribution along the spine, at most this far apart in um.
# BUFx16f every 130 um reached the partitions' pins 58 ps sooner at SS than BUFx12 every 90 um.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_segment 130
set setup_margin 0
set hold_margin 10
# hold uncertainty at the partitions' clock pins, the constraints' 10 ps and 10 ps more: flat
# timing gave an input of u_ant7 6.7 ps less hold slack at FF than the partition's fast view (run
# so_top_2 with so_ant_3)
set partition_hold_uncertainty 20
# hold uncertainty at the clock pins of the registers that take the budgeted inputs: their budgets
# start at the register nearest the mean clock arrival, which the constraints pick from the
# parasitics at hand, and extraction moved fft_tready into fft_tvalid_reg 35.9 ps against the
# repair at global route (+10 ps there, -25.9 ps at SS in so_top_3)
set port_hold_uncertainty 25
set budgeted_inputs {fft_tready pwr_off_req pwr_good dfe_iq[*] dfe_tag[*] dfe_valid}
# clock drivers whose sinks' slew at SS exceeds this from placement estimates are upsized ahead of
# the global route: two leaf buffers gave 61.4 ps at typical after extraction in so_top_3, against
# the 60 ps limit; on the partition the estimate at SS ran about 1.35 times the extracted typical
# slew (99 to 102 ps against 74.0 ps), so 60 ps typical is about 81 ps estimated, less a margin
set clock_driver_slew_limit 75
# slew margin in percent at the repairs before routing: extraction took one pin to 327.5 ps against
# the 320 ps limit at SS (so_top_2)
set slew_margin 20
# the scan chains' shift paths need a hold buffer at most of the top's 4,100 flip-flops, more than
# the resizer's default of a fifth of the instances
set hold_buffer_percent 40

# flow reading of the functional constraints
# the crossing bound from clk to dfe_clk also takes scan_en, which is timed against clk, into the
# dfe_clk scan flops, and a maximum delay outranks the ten-cycle multicycle of the scan inputs.
# scan_en changes only between shift and capture, so it gets ten clk cycles by a bound of its own.
proc read_top_constraints {} {
    read_flow_constraints constraints/sbf_top/func.sdc
    set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks dfe_clk]
}

# the flow's hold margin into the partitions, for its repairs once the tree is built
proc set_partition_hold_margin {} {
    global south_partitions north_partitions partition_hold_uncertainty
    foreach name [concat $south_partitions $north_partitions] {
        set_clock_uncertainty -hold $partition_hold_uncertainty [get_pins $name/clk]
    }
}

# the same for the registers that capture the budgeted inputs
proc set_port_hold_margin {} {
    global budgeted_inputs port_hold_uncertainty
    set clock_pins {}
    set path_ends [find_timing_paths -from [get_ports $budgeted_inputs] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $path_ends {
        set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [$path_end pin]]]/CLK"]
        if {[llength $clock_pin]} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    if {![dict size $clock_pins]} {
        error "set_port_hold_margin: no register takes the budgeted inputs"
    }
    set_clock_uncertainty -hold $port_hold_uncertainty [dict values $clock_pins]
    puts "constraints: hold uncertainty $port_hold_uncertainty ps at [dict size $clock_pins] registers of the budgeted inputs"
}

# the partition's own insertion delay on clk at a corner, midway between the early and the late
# clock-tree path of its view, since the port registers lie anywhere between the two
proc view_insertion {corner} {
    global hardened_views
    set channel [open [dict get $hardened_views $corner]]
    set text [read $channel]
    close $channel
    set paths {}
    foreach min_max {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $min_max]
        if {![regexp $pattern $text -> path]} {
            error "clocks: [dict get $hardened_views $corner] gives clk no ${min_max}_clock_tree_path"
        }
        lappend paths $path
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

proc pin_arrival {pin min_max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    return [sta::time_sta_ui [$path arrival]]
}

# clock arrival at the top's registers and at the partitions' clock pins, the latter with the
# insertion delay that the views give, late at the slow corner and early at the fast one
proc report_partition_clocks {file} {
    global south_partitions north_partitions
    sta::worst_slack_cmd max
    set channel [open $file a]
    foreach {corner min_max} {slow max fast min} {
        set insertion [view_insertion $corner]
        set flops {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set inst [$pin instance]
            if {[get_full_name $inst] ni [concat $south_partitions $north_partitions]
                && ![string match ICG* [get_property $inst ref_name]]} {
                lappend flops [pin_arrival $pin $min_max]
            }
        }
        set flops [lsort -real $flops]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        puts $channel [format "clk at %s (%s): %d top registers from %.1f to %.1f ps, mean %.1f" \
            $corner $min_max [llength $flops] [lindex $flops 0] [lindex $flops end] $mean]
        foreach name [concat $south_partitions $north_partitions] {
            set arrival [pin_arrival [get_pins $name/clk] $min_max]
            puts $channel [format "  %s/clk %.1f ps, with the view's %.1f ps inside %.1f ps, %+.1f ps from the registers' mean" \
                $name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
        }
    }
    close $channel
}
