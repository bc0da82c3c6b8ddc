Size per unit (size_1)
======================

The flow's synthesis flattens every module worth less than 1,000 two-input NAND gates into its parent, apart from a few that it keeps by name. Its report therefore has no count for five of the partition's 21 units and ten of the top's 16, and the count of a kept module holds the units flattened into it. Run ``size_1`` repeats the flow's synthesis steps with every module boundary kept (``flow/measure/unit_synth.tcl``) for both levels, and once more for the partition with packers of three full words. ``make size`` runs the three syntheses and ``flow/measure/size_table.py``, which writes the table from the reports. The table below is copied into the Specification, section Lane array.

.. code-block:: none

   make -f Makefile -f size.mk -j2 size SIZE_DIR=build/h_size \
       SIZE_FLOW_PARTITION=build/h_size/flow_reports/sbf_antenna_synth_stat.txt \
       SIZE_FLOW_TOP=build/h_size/flow_reports/sbf_top_synth_stat.txt
   INFO sbf_antenna: 54791 cells in 21 units, 54796 with black boxes (2 fakeram_256x128, 3 fakeregfile_128x64)
   INFO sbf_antenna: flow synthesis 54575 cells, kept per unit 54791 (+216)
   INFO sbf_antenna: three full words 57226 cells (+2435, packers +2412), one lane 5080 cells, three lanes 52146 cells
   INFO sbf_top: 14380 cells in 16 units, 14388 with black boxes (8 sbf_antenna)
   INFO sbf_top: flow synthesis 14820 cells, kept per unit 14380 (-440)
   PASS size: table of run size_1 in build/h_size/size_1/size_table.rst

The syntheses took 207 s (partition), 30 s (top) and 215 s (three-word partition) on one core each, two at a time. The flow's figures were read from copies of the synthesis reports of the signed-off databases (``synth_stat.txt`` of both levels, taken before a rebuild could replace them), whose standard cells are the synthesized counts of so_ant_5 and so_top_5.

.. list-table::
   :header-rows: 1

   * - figure
     - flow synthesis
     - every boundary kept (size_1)
   * - partition, standard cells
     - 54,575
     - 54,791
   * - partition, flip-flops
     - 7,277
     - 7,277
   * - partition, area (um2)
     - 6,890.6
     - 6,918.5
   * - top without the partitions, standard cells
     - 14,820
     - 14,380
   * - top, flip-flops
     - 4,411
     - 4,412
   * - top, area (um2)
     - 2,212.4
     - 2,240.9

The counts differ only in the logic mapped across the boundaries. The top loses 440 cells with its boundaries kept, spread over its logic (fewer inverters, NOR2 and OA21 gates, more OR2, OAI21 and AO222 gates). Why the smaller modules map into fewer cells was not looked into.

.. list-table:: Synthesized cells per unit, run size_1
   :header-rows: 1

   * - level
     - unit
     - instances
     - cells
     - area (um2)
     - share of the level
   * - partition
     - ``sbf_multiplier``
     - 8
     - 12,600
     - 1,537.0
     - 23.0%
   * - partition
     - ``sbf_packer``
     - 4
     - 8,164
     - 1,125.7
     - 14.9%
   * - partition
     - ``sbf_lane``
     - 4
     - 7,720
     - 905.3
     - 14.1%
   * - partition
     - ``sbf_scheduler``
     - 1
     - 5,129
     - 571.1
     - 9.4%
   * - partition
     - ``sbf_mixer``
     - 1
     - 3,629
     - 499.2
     - 6.6%
   * - partition
     - ``sbf_align``
     - 1
     - 3,286
     - 402.9
     - 6.0%
   * - partition
     - ``sbf_window``
     - 1
     - 2,722
     - 315.9
     - 5.0%
   * - partition
     - ``sbf_post``
     - 1
     - 2,209
     - 312.6
     - 4.0%
   * - partition
     - ``sbf_input``
     - 1
     - 1,609
     - 237.8
     - 2.9%
   * - partition
     - ``sbf_nco``
     - 1
     - 1,557
     - 194.1
     - 2.8%
   * - partition
     - ``sbf_admission``
     - 1
     - 1,415
     - 175.9
     - 2.6%
   * - partition
     - ``sbf_nco_table``
     - 2
     - 1,410
     - 142.0
     - 2.6%
   * - partition
     - ``sbf_gated_register``
     - 29
     - 1,098
     - 158.4
     - 2.0%
   * - partition
     - ``sbf_output``
     - 1
     - 893
     - 116.0
     - 1.6%
   * - partition
     - ``sbf_config``
     - 1
     - 866
     - 137.6
     - 1.6%
   * - partition
     - ``sbf_lane_array``
     - 1
     - 197
     - 29.6
     - 0.4%
   * - partition
     - ``sbf_antenna``
     - 1
     - 178
     - 29.8
     - 0.3%
   * - partition
     - ``sbf_clock_gate``
     - 95
     - 95
     - 26.3
     - 0.2%
   * - partition
     - ``sbf_filter``
     - 1
     - 14
     - 1.4
     - 0.0%
   * - partition
     - ``sbf_regfile_128x64``
     - 3
     - 0
     - 0.0
     - 0.0%
   * - partition
     - ``sbf_sram_256x128``
     - 2
     - 0
     - 0.0
     - 0.0%
   * - partition
     - total
     -
     - 54,791
     - 6,918.5
     - 100.0%
   * - top
     - ``sbf_merge_buffer``
     - 8
     - 6,208
     - 1,030.4
     - 43.2%
   * - top
     - ``sbf_stream_slice``
     - 5
     - 2,300
     - 366.3
     - 16.0%
   * - top
     - ``sbf_timing``
     - 1
     - 1,836
     - 229.8
     - 12.8%
   * - top
     - ``sbf_decoder``
     - 1
     - 932
     - 136.1
     - 6.5%
   * - top
     - ``sbf_broadcast``
     - 1
     - 895
     - 150.3
     - 6.2%
   * - top
     - ``sbf_crossing_fifo``
     - 1
     - 808
     - 133.2
     - 5.6%
   * - top
     - ``sbf_merge_node``
     - 4
     - 645
     - 90.1
     - 4.5%
   * - top
     - ``sbf_clamp``
     - 4
     - 296
     - 25.8
     - 2.1%
   * - top
     - ``sbf_crc16``
     - 2
     - 103
     - 16.8
     - 0.7%
   * - top
     - ``sbf_slot_router``
     - 1
     - 85
     - 13.0
     - 0.6%
   * - top
     - ``sbf_power_control``
     - 1
     - 81
     - 10.6
     - 0.6%
   * - top
     - ``sbf_dfe_capture``
     - 1
     - 60
     - 9.9
     - 0.4%
   * - top
     - ``sbf_clock_gate``
     - 50
     - 50
     - 13.9
     - 0.3%
   * - top
     - ``sbf_sync``
     - 4
     - 40
     - 7.3
     - 0.3%
   * - top
     - ``sbf_top``
     - 1
     - 25
     - 3.8
     - 0.2%
   * - top
     - ``sbf_reset_sync``
     - 4
     - 16
     - 3.5
     - 0.1%
   * - top
     - total
     -
     - 14,380
     - 2,240.9
     - 100.0%

The lane count is not a parameter of the RTL, so three lanes are derived. The packers' ``FULL_WORDS`` is a local parameter of ``sbf_filter``, and the make target synthesizes a copy of that file with the value 3. Each packer grows from 2,041 to 2,644 cells. Leaving out lane 3 with its two multipliers (1,930 and 2 x 1,575 cells) gives 52,146 cells for a three-lane partition, 2,645 fewer than the four-lane partition.

The generator fails when a report line does not parse, when the module counts do not add up to the design's total or to their cell types, when a listed submodule has no section, or when a unit of the level is missing or a module belongs to none. ``make size-fault`` plants two of these in copies of the partition's report, and both fail:

.. code-block:: none

   FAIL size: build/h_size/cases/unparsed_line.txt:19: unparsed line: 1575  192.121 cells (estimated)
   FAIL size: build/h_size/cases/missing_unit.txt: unit sbf_output of sbf_antenna missing
   size-fault: both planted faults failed the size table

The three-lane operand select, the three-lane sum in post-processing and the reads of three coefficients per array cycle were not checked, because they do not exist in the RTL and are not in the derived figure. The three-word packers were synthesized but not simulated, and no placement or routing was run on either variant, so the derived count has no routed counterpart. The netlists of ``size_1`` were not timed.
