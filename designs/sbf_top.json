{
  "top": "sbf_top",
  "files": [
    "rtl/common/sbf_clock_gate.sv",
    "rtl/common/sbf_regfile_128x64.sv",
    "rtl/common/sbf_reset_sync.sv",
    "rtl/common/sbf_sram_256x128.sv",
    "rtl/common/sbf_sync.sv",
    "rtl/antenna/sbf_admission.sv",
    "rtl/antenna/sbf_align.sv",
    "rtl/antenna/sbf_antenna.sv",
    "rtl/antenna/sbf_config.sv",
    "rtl/antenna/sbf_filter.sv",
    "rtl/antenna/sbf_gated_register.sv",
    "rtl/antenna/sbf_input.sv",
    "rtl/antenna/sbf_lane.sv",
    "rtl/antenna/sbf_lane_array.sv",
    "rtl/antenna/sbf_mixer.sv",
    "rtl/antenna/sbf_multiplier.sv",
    "rtl/antenna/sbf_nco.sv",
    "rtl/antenna/sbf_nco_table.sv",
    "rtl/antenna/sbf_output.sv",
    "rtl/antenna/sbf_packer.sv",
    "rtl/antenna/sbf_post.sv",
    "rtl/antenna/sbf_scheduler.sv",
    "rtl/antenna/sbf_window.sv",
    "rtl/top/sbf_broadcast.sv",
    "rtl/top/sbf_clamp.sv",
    "rtl/top/sbf_crc16.sv",
    "rtl/top/sbf_crossing_fifo.sv",
    "rtl/top/sbf_decoder.sv",
    "rtl/top/sbf_dfe_capture.sv",
    "rtl/top/sbf_merge_buffer.sv",
    "rtl/top/sbf_merge_node.sv",
    "rtl/top/sbf_power_control.sv",
    "rtl/top/sbf_slot_router.sv",
    "rtl/top/sbf_stream_slice.sv",
    "rtl/top/sbf_timing.sv",
    "rtl/top/sbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dfe_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbf_top_tb",
    "files": [
      "tb/sbf_tb_pkg.sv",
      "tb/sbf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reconfig",
      "+test=dfe_reset",
      "+test=clk_reset",
      "+test=power",
      "+test=long_filters",
      "+test=full_taps",
      "+test=packets",
      "+test=backpressure",
      "+test=admission",
      "+test=swap_under_load",
      "+test=overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "sbf_antenna"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_taps_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
