set design sbf_top
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set vt_flavours {LVT SLVT}
set clock_period_ps 1000
set keep_min_cost 1000

# the clamps stay single gates, and clamp_enable stays a net for the func_off constraints
set keep_modules {sbf_clamp sbf_power_control}

# views of the placed or finished partition
set partition_master sbf_antenna
set view_dir build/sbf_antenna/views
set hardened_views [list lef $view_dir/sbf_antenna.lef \
    slow $view_dir/sbf_antenna_slow.lib typical $view_dir/sbf_antenna_typical.lib fast $view_dir/sbf_antenna_fast.lib]

# floorplan
set core_margin 1.08
set channel_width 12.0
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
set signal_layers M2-M7
set clock_layers M4-M7
set strap_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 25.0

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
set synchronizer_first_stages {*_sync*stage1_reg*}

# clock tree and repair
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 0
set hold_margin 10
