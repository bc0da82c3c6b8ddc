set design sbf_antenna
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set vt_flavours {LVT SLVT}
set clock_period_ps 1000
set keep_min_cost 1000
set keep_modules {sbf_sram_256x128 sbf_regfile_128x64}

# floorplan
set utilization 0.54
set routed_cell_area 7848
set aspect_ratio 1.0
set core_margin 2.16
set track_row_period 2.16
set macro_halo 2.0
set tap_distance 25
set pin_layer M5
set pin_edge_margin 4.0

# west to east along the north edge
set pin_order {
    scan_in* scan_en test_mode
    rst ant_id* tim_swap tim_symbol* in_valid in_antenna* in_iq*
    clk
    cfg_valid cfg_mask* cfg_addr* cfg_data*
    out_ready out_pending* out_valid out_head out_symbol_start out_last out_subband* out_data*
    scan_out*
}

# routing and grid
set max_routing_layer M6
set strap_pitch 5.4
set top_band_share 3

# scan
set scan_enable_port scan_en
set scan_chains {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
set scan_exclude {}
set synchronizer_first_stages {}

# placement
# at 0.62 the cells formed a block over 60% of the core and the lane array's M2 left 16,329 router
# markers after the first detailed-route pass; 0.52 spreads them over the free core (about 50% used
# after the tree)
set place_density 0.52
set signal_layers M2-M6
set clock_layers M4-M6
# global-route capacity adjustment per layer: M2 carries the cells' pin access, so the global router
# leaves more of it to the detailed router there
set layer_adjustment {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25}

# clock tree and repair
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 0
set hold_margin 10
