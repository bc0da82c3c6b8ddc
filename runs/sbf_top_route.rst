Routing of the top
==================

The top was taken from its placement through the clock tree, global and detailed routing, fill and stream-out on views of the placed partition, in the stages ``place``, ``clock``, ``grt``, ``route``, ``final``, ``gds`` and ``image-final`` of the Makefile and ``top.mk``, on four threads. Every stage times the functional mode at the slow corner (SS) for setup and at the fast corner (FF) for hold, with the constraints read again once the tree is built. The partitions enter as their abstract and their Liberty views, so every figure here leaves out the paths inside a partition.

.. image:: images/sbf_top_route.png

Views of the placed partition
-----------------------------

A view written from the placed partition has an ideal clock. Its ``clk`` pin carries the load of every register clock pin of the partition, and its clock-tree path is 0 ps early and several hundred late, which is the delay of the unbuffered net, while its arcs count from the ideal clock:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` capacitance (fF)
     - ``max_clock_tree_path`` (ps)
   * - slow
     - 2,458.2
     - 411.0
   * - typical
     - 2,602.4
     - 284.2
   * - fast
     - 2,837.3
     - 217.6

The first clock-tree run on these views (clock-1) drove the 2.5 pF pins with the tree, inserted 4,229 delay buffers to balance them and started repair at -15,455 ps of setup and -7,985 ps of hold (``u_ant1/cfg_data[13]``). It was stopped. The top's stages now read run-time copies of the Liberty views, written by ``flow/sbf_top/views.py`` into ``build/sbf_top/views``. A view with an early clock-tree path of 0 ps gets the input capacitance of the partition's root clock buffer (``BUFx12``, 1.16 fF at SS) on ``clk`` and no clock-tree path. A view of the routed partition has its tree and is copied unchanged.

The abstract of the placed partition also has no obstruction over its routing layers, since the partition has no wires yet. The global route of the top therefore gets no capacity over a partition on M2 to M4, on M5 except a 2.16 um strip along the pin edge and on M6 except the third nearest the pin edge (``set_global_routing_region_adjustment`` in ``grt.tcl``). The global route then placed no guide over a partition at all.

Constraints in the flow
-----------------------

Without a bound of its own, ``scan_en`` was timed into the ``dfe_clk`` scan flip-flops of the crossing under the 1 ns crossing bound between the clocks, which outranks the ten-cycle multicycle of the scan inputs. The placement of this run missed by 168.7 ps on that path, through a chain of fifteen slew buffers that repair had built across the top's scan flip-flops:

.. code-block:: none

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_crossing.g_entry[2].entry[23]_reg (rising edge-triggered flip-flop clocked by dfe_clk)
   worst slack max -168.7

The flow now gives ``scan_en`` into ``dfe_clk`` ten clk cycles (``read_top_constraints`` in ``flow/sbf_top/setup.tcl``). The functional constraints need no change for this, since they hold ``scan_en`` at 0, and the shift mode at 1.

The reset bound does need a change. Once the tree is built, the input delays of ``rst_n`` and ``dfe_rst_n`` count from a register's clock pin (``at_mean_arrival``), and ``-ignore_clock_latency`` drops the latency of the launching and capturing clocks but not that of the reference pin, so the tree's latency of about 970 ps at SS stays in the arrival. At global route the bound missed by 43.5 ps:

.. code-block:: none

   974.0 ^ g_column[3].u_merge/u_output.skid_data[49]_reg/CLK (SDFHx1_ASAP7_75t_L)
   974.0 ^ input external delay
   1023.7 ^ u_main_reset_sync.stage2_n_reg/RESETN (DFFASRHQNx1_ASAP7_75t_L)
   1000.0 max_delay

The flow widens each reset's bound by its clock's mean latency at SS (``bound_resets``), which left the bound at 1,958.5 ps for ``rst_n`` and 1,216.5 ps for ``dfe_rst_n`` at global route. The constraints themselves should give the resets an input delay without a reference pin (``set_input_delay -clock clk 0 [get_ports rst_n]`` and ``-clock dfe_clk`` for ``dfe_rst_n``, in both ``func.sdc`` and ``shift.sdc``), since the bound counts from the port edge.

One tie cell held the constant inputs of the reset synchronizers and of the partitions across the die, with 2.66 ns of slew at the synchronizers' set pins and 92 slew violations after the tree. The placement stage now gives each load a tie cell of its own, as the partition's does (88 ``TIELO`` and 24 ``TIEHI``).

Clock tree
----------

The tree builder puts the 42 clock gates of the merge nodes and the stream register on the macro tree with the partitions' clock pins, and balances the registers' tree against that tree's pins. The registers behind a gate therefore came a gate and a subtree (about 150 ps) after the other registers, and at SS the top's registers spread from 824 to 1,155 ps. Hold repair stopped at its buffer limit (RSZ-0060) after 4,335 buffers with -274.5 ps left. Trials with ``-distance_between_buffers`` of 30, 50 and 100 um, ``-no_insertion_delay`` and ``-no_obstruction_aware`` all left a spread of 300 to 330 ps.

The clock stage now groups the sinks of each clock (the registers behind each gate, the other registers, and each partition's clock pin, which counts with its view's insertion delay) and puts ``BUFx4`` delay buffers ahead of each group until its mean late arrival is within 10 ps of the latest group's. Long clock wires are buffered first (``repair_clock_nets`` at 100 um). On ``clk`` this took 271 buffers. The ``dfe_clk`` groups were within 10 ps and took none.

.. code-block:: none

   clocks: clk free                         1247 sinks  mean 956.4 ps, was 674.7
   clocks: clk u_stream.u_main_gate.u_cell    71 sinks  mean 971.6 ps, was 707.4
   clocks: clk u_ant1                          1 sinks  mean 952.4 ps, was 670.8
   clk at fast (min): 4133 top registers from 498.6 to 628.6 ps, mean 522.4

At FF, 4,082 of the 4,133 registers are clocked within 50 ps, and the partitions' clock pins lie 0.2 to 16.4 ps after the registers' mean (-11.1 to +20.7 ps at SS). The latest ten registers (``slot_word``, in the west block) hang on a leaf that the tree builder drove from 400 um away, 100 ps after the mean at FF. ``report_clock_skew`` gives 267.8 ps at SS, between a register and the clock pin of a gate, which the gates' enable checks absorb. Hold at FF was met at the 10 ps margin with 6,795 hold buffers on 3,366 endpoints, almost all scan shift paths, after the resizer's buffer limit was raised to 40% of the instances.

Routing
-------

The global route kept to the spine, the end blocks and the channels, with no overflow and no guide over a partition:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              816264        128072           15.69%             0 /  0 /  0
   M4             1149363        163188           14.20%             0 /  0 /  0
   M7             3960517             0            0.00%             0 /  0 /  0

Repair with global-route parasitics added 842 hold buffers and left setup at +17.5 ps. The kit's technology LEF has no antenna rules and the library no diode cell, so ``check_antennas`` found nothing, and nothing could have repaired a violation.

Detailed routing (route-1 of the top) needed four passes (6,364, 852, 620 and 0 markers) and 2 hours 20 minutes on four threads. The first pass's markers were mostly end-of-line keep-outs and shorts on M2 and spacing on M3. The top's cells stand only in the spine and the end blocks, whose 20 um bins are up to 66% full once the hold buffers are in (the spine beside columns 0 and 3). The markers cleared without a change of setting, so their places were not mapped. The top's signal wires are 258,241 um long with 219,748 vias, and only 11 um of them run on M7.

Finishing and stream-out
------------------------

Fill placed 777,721 filler cells. After extraction (``rcx_patterns.rules``, one rule set read for both corners) setup kept 46.6 ps, but hold at FF missed by up to 18.2 ps and 42 pins broke the 320 ps slew limit by up to 37 ps:

.. code-block:: none

   min fast -18.2 scan_in[32] (input port clocked by clk)
   min fast -12.5 fft_tready (input port clocked by clk)
   min fast -12.5 u_stream.skid_data[0]_reg
   g_column[1].u_merge/_2115_/A          320.00  357.31  -37.31 (VIOLATED)

Both come from the difference between the global-route estimate and the extraction. A repair round on the extracted parasitics with an incremental route is needed and was not run. The stream-out merged the routed partition's GDS (``build/sbf_antenna/6_final.gds``) and left only the two memory cells empty (0 errors, 199 MB). Given a partition GDS that does not exist, the rule stops with ``gds-sbf_top: input build/sbf_antenna/no_such.gds is missing``.

Grid and bumps
--------------

``flow/sbf_top/bumps.py`` places 84 bumps of 16 um at a 50 um pitch, in six rows of fourteen over the partitions. Each bump feeds its own net's M9 strap under the pad, and the nets alternate in a checkerboard: 42 on ``VSS``, 21 on ``VDD`` over the south row and 21 on ``VDD_SW`` over the north row. The generator writes the pins for ``pdn.tcl`` (``flow/sbf_top/bumps.tcl``) and the feed points for sign-off (``signoff/sbf_top.power.toml``, five points along each bump's strap). The grid stage stops if a bump lies off its net's strap or on the wrong side of the north row's edge. ``check_power_grid`` found each of the three nets connected from its bumps.

``make ir-sbf_top`` solved each rail of the routed database from its own bumps, at a rough load of 1.6 W/mm2 over each partition's outline (the views carry no power) and the top's cells at default activity, at the typical corner, with M8 and M9 at the extraction rules' resistance:

.. code-block:: none

   VDD      21 bumps   29812 pins  worst drop 40.61 mV (5.80%) at u_decoder/_1262_  partitions u_ant0,u_ant1,u_ant2,u_ant3  ok
   VDD_SW   21 bumps       4 pins  worst drop 49.26 mV (7.04%) at u_ant4  partitions u_ant4,u_ant5,u_ant6,u_ant7  ok
   VSS      42 bumps   29816 pins  worst drop 44.84 mV (6.41%) at u_decoder/crc\[7\]_reg  partitions u_ant0,u_ant1,u_ant2,u_ant3,u_ant4,u_ant5,u_ant6,u_ant7  ok

The north row is fed from the ``VDD_SW`` bumps alone, and no north partition is on ``VDD``. ``make ir-sbf_top-fault`` moves ``u_ant5`` onto ``VDD``, and the analysis then stops at the unconnected pin (PSM-0039), as it must. The drop is far above the specification's 1.8% at the workload, but the load is a guess until the partition's own power run exists: with 159 mW a rail, each power bump carries about 11 mA through M8 and M9 straps 1.6 um wide. Wider M8 and M9 straps or a denser bump array are the remedies if the measured load comes close to the guess.

Power intent
------------

``upf/sbf_top.upf`` describes the two domains and ``upf/sbf_antenna.upf`` the partition's own. ``make check-upf`` loads each with OpenROAD's ``read_upf`` against the latest database and holds it against the layout. Both final databases passed:

.. code-block:: none

   PASS upf: upf/sbf_top.upf on build/sbf_top/6_final.odb, 2 domains, 1615074 supply pins, 292 isolated outputs
   PASS upf: upf/sbf_antenna.upf on build/sbf_antenna/6_final.odb, 1 domains, 903126 supply pins, 0 isolated outputs

Each of the 292 outputs of the north row reaches an AND gate of a clamp directly, keyed by ``clamp_enable`` through one inverter, so the clamps give 0 while the enable is high. ``make check-upf-fault`` rejected a partition of the north row left out of ``PD_SW`` and an enable of the wrong sense.

Views of the routed partition
-----------------------------

The top was then rebuilt from its floorplan on the views of the routed partition, with the same scripts (clock-4 and grt-2). Those views give ``clk`` 12.4 fF and a clock-tree path of 189.7 to 288.7 ps at SS (rise), and ``views.py`` copied them unchanged. The tree builder, which reads that insertion delay, put 138 delay buffers ahead of the registers' tree (64 on the placed views), and the grouping added 249 more. Each group is balanced with the partitions counted at the middle of their views' clock-tree paths (239.2 ps at SS and 147.7 ps at FF):

.. code-block:: none

   clk at slow (max): 4133 top registers from 1102.5 to 1334.3 ps, mean 1132.0
     u_ant0/clk 890.5 ps, with the view's 239.2 ps inside 1129.7 ps, -2.3 ps from the registers' mean
     u_ant2/clk 903.3 ps, with the view's 239.2 ps inside 1142.5 ps, +10.4 ps from the registers' mean
   clk at fast (min): 4133 top registers from 583.2 to 726.0 ps, mean 606.4
     u_ant1/clk 488.8 ps, with the view's 147.7 ps inside 636.5 ps, +30.1 ps from the registers' mean

The partitions' clock pins are reached 229 to 242 ps before the top's registers at SS, within -2.3 to +10.4 ps of the insertion delay, and 24 to 30 ps late against it at FF, since the top's longer tree gains more at the fast corner than the partition's. Setup was met with 3.0 ps after the tree and 1.7 ps at global route (``u_power/clamp_reg``), and hold at FF with the 10 ps margin after 4,834 and 534 hold buffers. The global route again had no overflow. The detailed route of this build was started but is not recorded here.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place
     - clock
     - grt
     - route
     - final
   * - setup WNS, SS (ps)
     - +81.1
     - +6.8
     - +17.5
     - not timed
     - +46.6
   * - hold WNS, FF (ps)
     - not timed
     - +9.5
     - +8.8
     - not timed
     - -18.2
   * - slew violations
     - 92 (before tie cells, after the tree)
     - 4
     - 0
     -
     - 42
   * - registers' clock arrival, FF (ps)
     -
     - 498.6 to 628.6
     - 520.4 to 660.3
     -
     - 493.4 to 633.7
   * - hold buffers
     -
     - 6,795
     - 842
     -
     -
   * - cells
     - 15,191
     - 22,945
     - 23,892
     - 23,892
     - 23,892
   * - cell area (um2)
     - 2,648.3
     - 3,325.4
     - 3,404.8
     - 3,404.8
     - 3,404.8
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%
   * - global-route overflow
     -
     -
     - 0
     -
     -
   * - router markers
     -
     -
     -
     - 0 after four passes
     -
   * - stage run time (s)
     - 181
     - 354
     - 436
     - 8,409
     - 146

Not run or not checked
----------------------

Not run: a repair round on the extracted parasitics, and every sign-off check of the top (layout, timing, decks and the drop at the workload). The top's figures leave out the paths inside the partitions, which only a flat run shows. Antennas could not be checked, since the kit has no rules, and the drop figures rest on a guessed load.

The clock stage of this run read the constraints again before the groups of the tree were balanced, so its port budgets counted from reference pins chosen on the unbalanced tree, and the reset bound was 1,742.6 ps for ``rst_n``. The committed ``clock.tcl`` balances first. The later stages read the constraints afresh.

The table and the sections before the last one are of the build on the placed partition's views, which is the one taken to GDS.

Second routing run
------------------

The second run (route-2 of the top) rebuilt the top from synthesis on the views of the routed partition (final-2), with three changes. The grid has M8 and M9 straps of 2 um and M7 straps every 5.4 um (``runs/power_grids.rst``). The resets' input delays count from the clock sources, so the 1 ns bound holds the path from the port to the synchronizers and the flow no longer widens it. The final stage adds SLVT fillers, since repair placed four SLVT cells and the rows beside them took no LVT filler (DPL-0050).

.. list-table::
   :header-rows: 1

   * - figure
     - place
     - clock
     - grt
     - final
   * - setup WNS, SS (ps)
     - +78.0
     - -10.8
     - +3.4
     - +7.5 extracted
   * - hold WNS, FF (ps)
     - not timed
     - at the 10 ps margin
     - at the 10 ps margin
     - -17.6 extracted
   * - hold buffers added
     -
     - 7,370
     - 230
     -
   * - cells
     - 15,186
     - 23,544
     - 23,831
     - 23,831
   * - cell area (um2)
     - 2,646.3
     - 3,378.6
     - 3,405.0
     - 3,405.0

The global route had no overflow and used 0.01% of M7. The detailed route left 6,825 markers after its first pass and 809, 514, 19 and 0 after the next four, in 116 minutes on eight threads. The post-route ECO stage was not run on the top in this run, so that its sign-off could start: ``final-sbf_top`` read the routed database (``TOP_FINAL_SOURCE=5_2_route.odb``). Extraction moved hold at FF to -17.6 ps and left seven pins up to 21 ps over the 320 ps slew limit, as in the first run.

The drop estimate of the routed top (``make ir-sbf_top IR_DB=build/sbf_top/6_final.odb``), with each partition at its own 47.8 mW and the top's cells at default activity:

.. code-block:: none

   VDD      21 bumps  807473 pins  worst drop 12.97 mV (1.85%, 2.32% at 1.25 times) at u_decoder/_1416_
   VDD_SW   21 bumps       4 pins  worst drop  9.00 mV (1.29%, 1.61% at 1.25 times) at u_ant4
   VSS      42 bumps  807477 pins  worst drop 12.05 mV (1.72%, 2.15% at 1.25 times) at FILLER_638_860

On the placed grid the worst VDD drop had been at a partition (1.27%). With the top's own cells placed, it moved to the decoder in the spine, where the cells sit on the same 5.4 um M5 straps that set the partition's drop before its grid was changed. The top's cells at default activity are likely an overestimate, and sign-off's figure below uses the workload.


Sign-off
--------

``signoff run signoff/sbf_top.toml`` (run ``so_top_1``, eight jobs) read route-2 with the partition as a macro (final-2's GDS, abstract and views). Of the checks that finished, 23 passed, among them routing, LVS, gatesim, equivalence, clocks, constraints and exceptions (power and drop too, on the wrong load, as below). Three failed:

.. code-block:: none

   FAIL  slack        45 of 54 items passed
           fail hold/func/SS: -0.011015 ns (at least 0), fft_tready to fft_tvalid_reg/D; 2 of 9525 endpoints miss, by 0.02035 ns in all
           fail hold/func/FF: -0.010759 ns (at least 0), u_timing/period[48]_reg/QN to u_decoder/crc[14]_reg/SI; 24 of 9525 endpoints miss, by 0.05227 ns in all
           fail hold/func_off/SS: -0.013526 ns (at least 0), fft_tready to fft_tvalid_reg/D; 2 of 7251 endpoints miss, by 0.02286 ns in all
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 7 pins over; worst place2636/A 0.341 ns (at most 0.32), place2638/A 0.3405 ns (at most 0.32)
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 274 crossings with no [[crossing]] entry

The hold and slew misses are those of the flow's own report after extraction, for which the ECO stage was not run. The top had no ``[[crossing]]`` entries. They were written from the run's drafts: the crossing FIFO's Gray pointers and held-in-reset flags as synchronizers, its words as qualified by the synchronized write pointer, the two resets through their reset synchronizers, and the scan inputs into the partitions as ``other``, since scan data moves only in shift.

That run counted the partitions with no power (``the power of sbf_antenna is only what Liberty and power.macro_mw state``), so its drop check passed on 6.4 mW. The partition's ``[[macro]]`` now names its own sign-off report, and a second run of power, ir, crossings and levels (``so_top_1_ir``, with final-2's run ``so_ant_full2`` as that report) gave:

.. code-block:: none

   PASS  crossings    9 of 9 items passed
   PASS  power        4 of 4 items passed
           note: each sbf_antenna counts with the 47.82 mW of its own run
   PASS  ir           3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail sbf_antenna: build/signoff/sbf_antenna/report.json says FAIL
   figures: power_mw=388.9 ir_drop_pct=1.19

The drop was 1.16% on VDD (198 mW), 1.16% on VDD_SW (191 mW) and 1.19% on VSS (389 mW), against the top's share of 1.8%. The levels check fails until the partition's own run passes.

The DRC check of ``so_top_1`` ran the deck on 483 of the die's 2,414 windows in 137 minutes and passed, with the markers of the rules that stock blocks break too left unjudged. The run ended with 25 checks passed and crossings, slack, electrical and levels failed. Its ``--record`` figures in ``runs/signoff.csv`` have a ``power_mw`` of 6.37, which leaves out the partitions that so_top_1_ir counts. The scan shift simulation of the top's chains on route-2 was not run, since the partition's placement log that lists its chains was overwritten in this build.

Post-route ECO
--------------

The top's ECO stage (eco-1 of the top) ran on route-2, in the build whose partition views were replaced by those of final-3. The stage reads the partition's current abstract before anything else (``flow/sbf_top/abstract.tcl``): it reads the LEF under a new library name, moves the eight partitions onto it (``swapMaster``, which refuses a master with other pins; final-2 and final-3 have the same 170 pins and differ in their M2 to M6 obstructions) and, since the final stage of this run, destroys the earlier abstracts' libraries. It then repairs on the extracted parasitics and routes the touched nets again:

.. code-block:: none

   eco: 8 instances of sbf_antenna on the abstract build/sbf_antenna/views/sbf_antenna.lef
   isolation: 292 outputs of u_ant4 u_ant5 u_ant6 u_ant7 kept from repair, 6 buffers removed
   worst slack max 7.5
   worst slack min -17.6
   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 37 nets.
   [INFO RSZ-0046] Found 500 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 527 hold buffers.
   eco: 6014 nets rerouted
   eco: detailed routing ended in round 1

The second line is a power-intent fault that the project's own check found on route-2 (``make check-upf`` on its final database): four hold buffers stood between the switched partition ``u_ant5`` and its clamps in ``g_column[1].u_clamp``, where they would sit on the always-on rail with a floating input while the partition is off.

.. code-block:: none

   FAIL isolation: u_ant5/out_last reaches g_column\[1\].u_clamp/hold4451 (BUFx2_ASAP7_75t_L) before an isolation cell
   FAIL isolation: u_ant5/out_subband[0] reaches g_column\[1\].u_clamp/hold4207 (BUFx2_ASAP7_75t_L) before an isolation cell
   FAIL isolation: u_ant5/out_subband[1] reaches g_column\[1\].u_clamp/hold4404 (BUFx2_ASAP7_75t_L) before an isolation cell
   FAIL isolation: u_ant5/out_valid reaches g_column\[1\].u_clamp/hold4369 (BUFx2_ASAP7_75t_L) before an isolation cell

Every stage of the top that repairs (placement, tree, global route and both ECO stages) now calls ``keep_isolated_outputs`` first (``flow/sbf_top/isolation.tcl``): a buffer on an output net of ``u_ant4`` to ``u_ant7`` hands its loads to the net and is removed, and the 292 nets are marked do-not-touch, so that hold repair works behind the clamps. A first try with the resizer's ``remove_buffers`` and the buffers' names stripped all 10,146 buffers of the design, since the escaped names matched no instance; the procedure works on the database instead. Of the four buffers, two more stood behind them in chains, hence six. On the ECO's final database the check passes:

.. code-block:: none

   PASS upf: upf/sbf_top.upf on build/sbf_top/6_final.odb, 2 domains, 1613354 supply pins, 292 isolated outputs
   PASS upf: upf/sbf_antenna.upf on build/sbf_antenna/6_final.odb, 1 domains, 904158 supply pins, 0 isolated outputs

Slew was repaired with a margin of 20% (``repair_design -slew_margin 20``), since sign-off had found more pins over the limit than repair on the stage's own extraction. The detailed route left 5,748 markers after its first pass and 668, 498, 18, 1, 1 and 0 after the next six; the stage took 8,717 s on eight threads, beside the partition's ECO on another eight. The final stage (fill, extraction) gave:

.. code-block:: none

   die        707.616 x 339.660 um
   core       705.456 x 337.500 um, 238091.4 um2
   cells      24403, 3447.0 um2
   utilization 84.9%
   worst slack max 23.1
   Startpoint: column_cfg_data[118]_reg
   Endpoint: u_ant7 (rising edge-triggered flip-flop clocked by clk)
            -0.4   slack (VIOLATED)

53 of the 24,403 cells are SLVT (0.2%). The scan shift simulation of the top's chains on route-2's routed netlist, with final-3's routed partition netlist in each partition and final-3's placement log for the partition's chains, passed every check (``make scan-sim-sbf_top SCAN_STAGE=6_final``), the clamp register held at 1 among them:

.. code-block:: none

   chain 31  expected  1817 inverted  measured  1817 inverted  PASS
   chain 32  held at 1  expected 0 from cycle 2065  0 of 512 cycles wrong  PASS
   chain 33  held at 1  expected 1 from cycle 2064  0 of 513 cycles wrong  PASS
   chain 34  expected   274 true      measured   274 true      PASS
   scan: PASS, 0 of 71 checks failed

The ECO adds and removes buffers and no flip-flop, so the chains' order is route-2's; the simulation was not repeated on the ECO's netlist.

Sign-off of the ECO's top (so_top_2)
------------------------------------

``signoff run signoff/sbf_top.toml --record`` (run ``so_top_2``, eight jobs) read eco-1 with final-3's GDS, abstract and views as the partition's ``[[macro]]``. After 2,475 s it had finished 25 checks, and the machine then ran out of memory: the kernel killed the sign-off process, then 27 GB resident while its DRC check was cutting the die into windows, beside the partition's ECO at 22 GB. The run therefore has no report, and DRC, LVS, levels and the record were not run. The lines it printed:

.. code-block:: none

   OPEN  electrical   16 of 19 items passed, 1367 s
           fail slew/func/SS: 1 pins over; worst output2884/A 0.3275 ns (at most 0.32)
   OPEN  slack        51 of 54 items passed, 1373 s
           fail hold/func/FF: -0.000391 ns (at least 0), column_cfg_data[118]_reg/QN to u_ant7/cfg_data[22]; 1 of 9525 endpoints miss, by 0.000391 ns in all
   PASS  crossings    9 of 9 items passed, 1386 s
   FAIL  macros       6 of 7 items passed, 1388 s
           fail lef/sbf_antenna: 5 differences from the LEF that the layout was made with: the obstructions on M2, the obstructions on M3, the obstructions on M4, the obstructions on M5, the obstructions on M6
   PASS  power        4 of 4 items passed, 1391 s
           note: each sbf_antenna counts with the 47.88 mW of its own run
   PASS  clocks       24 of 24 items passed, 1590 s
   PASS  ir           3 of 3 items passed, 2265 s
   FAIL  routing      5 of 6 items passed, 2475 s
           fail shorts: 8 shorts: VDD to the obstruction of u_ant0 on M6 at 60.013 34.376 um, VDD to the obstruction of u_ant1 on M5 at 217.572 12.777 um, VDD to the obstruction of u_ant2 on M6 at 398.701 34.376 um, VDD to the obstruction of u_ant3 on M6 at 568.045 34.376 um, VSS to the obstruction of u_ant0 on M6 at 60.560 93.260 um and 3 more

The other passes were lock, size, structure, design, placement, equiv, bench, coverage, grid, gatesim, parasitics, corners, constrained, exceptions, sdc, rtl and mutants. The drop was 1.16% on VDD, 1.16% on VDD_SW and 1.19% on VSS (the ``ir`` logs of the run), as in so_top_1_ir.

The ECO took hold from -13.5 ps to -0.4 ps (one endpoint at FF, into ``u_ant7``) and slew from seven pins to one (327.5 ps against 320 ps). Two faults came from the abstract:

- ``macros``: sign-off looks the partition's master up by name, and the database then held three libraries with a master ``sbf_antenna`` (final-2's, and final-3's read twice), so it compared final-2's. ``take_abstract`` now destroys the earlier abstracts' libraries; the final stage was run again with it, and ``signoff run --only macros`` on that database (``so_top_2_macros``) passed.
- ``routing``: the top's supply shapes over the partitions were made by its grid stage on final-2's abstract, and eight of them now lie in final-3's M5 and M6 obstructions, which changed with the partition's new grid. Moving the instances onto a new abstract cannot mend that; the top has to be built again from its grid on the abstract of the partition that is signed off. Whether the eight are shorts in the merged GDS as well was not judged, since DRC did not run.

Third build on final-3's abstract (route-3 of the top)
------------------------------------------------------

The top was built again from synthesis on final-3's abstract and views, so that its grid is made on the partition's grid as it now stands (M5 every 2.7 um), which removes the cause of so_top_2's eight supply shorts. The partition's grid did not change after final-3, so the abstract's supply pins and M5 and M6 straps stay as they are for the partition that follows (final-4). The repairs after the tree and at global route keep two margins (``flow/sbf_top/setup.tcl``): a hold uncertainty of 20 ps at the eight partitions' clock pins in place of 10 ps, since flat timing found an input of ``u_ant7`` 6.7 ps worse at FF than the partition's fast view, and a slew margin of 20%, since extraction took one pin to 327.5 ps against 320 ps. The top's OpenROAD stages run on seven threads, beside the partition's eight.

.. code-block:: none

   clock: [INFO RSZ-0046] Found 3577 endpoints with hold violations.
   clock: [INFO RSZ-0032] Inserted 7475 hold buffers.
   grt:   worst slack max -15.4
   grt:   worst slack min -6.5
   grt:   [INFO RSZ-0034] Found 100 slew violations.
   grt:   [INFO RSZ-0038] Inserted 192 buffers in 99 nets.
   grt:   [INFO RSZ-0046] Found 719 endpoints with hold violations.
   grt:   [INFO RSZ-0032] Inserted 601 hold buffers.

After the repair at global route the top had setup +8.4 ps at SS, no overflow on any layer (M2 15.5%, M4 14.1%), 24,459 cells of 3,465.0 um2 (84.9% utilization), three of them SLVT. Detailed route took 8,900 s on seven threads beside the partition's route, with 6,706, 853, 535, 11 and 0 markers after its passes, at a peak of 9.7 GB.

The final stage ran once on final-3's views, and again on final-4's abstract and views once the partition was routed (``make views-sbf_top`` and ``make final-sbf_top gds-sbf_top image-final-sbf_top``, 178 s, GDS in 48 s). Its extracted report gives setup +48.6 ps at SS and hold -24.6 ps at SS, on the FFT stream's input ``fft_tready`` into ``fft_tvalid_reg``. A session of its own that reads the constraints after the extracted parasitics, as sign-off does, so that the input budgets take the register nearest the mean clock arrival as routed, found 11 endpoints under 0 ps, 47 under 5 ps and 288 under 10 ps (of the partitions' inputs 1, 1 and 7):

.. code-block:: none

   == slow
   fft_tvalid_reg/D (SDFHx1_ASAP7_75t_L) 1152.0 1126.5  -25.5 (VIOLATED)
   u_stream.skid_valid_reg/D (SDFHx1_ASAP7_75t_L) 1150.9 1131.9  -19.0 (VIOLATED)
   == fast
   fft_tvalid_reg/D (SDFHx1_ASAP7_75t_L)  703.7  681.7  -22.0 (VIOLATED)
   u_stream.skid_valid_reg/D (SDFHx1_ASAP7_75t_L)  703.6  685.4  -18.1 (VIOLATED)
   g_column[0].u_merge/open[0]_reg/SI (SDFHx1_ASAP7_75t_L)  711.6  703.9   -7.7 (VIOLATED)
   u_decoder/crc[7]_reg/SI (SDFHx1_ASAP7_75t_L)  637.6  630.6   -6.9 (VIOLATED)
   u_ant1/rst (sbf_antenna)              660.1  658.8   -1.3 (VIOLATED)

The input's budget starts at the reference register's clock arrival (967 ps at SS) and the capturing flip-flop's arrives 170 ps later, so the hold check there carries the tree's spread at the slow corner; the repair at global route had it above its 10 ps margin on estimated wires. The flow's own stages read the constraints before any parasitics, so their reference register can differ from sign-off's.

Second ECO of the top (eco-2)
-----------------------------

The ECO stage (``make eco-route-sbf_top``) now reads the constraints after the extracted parasitics and keeps small margins, so that it stays a patch: hold 5 ps, and 10 ps at the partitions' inputs (a hold uncertainty of 15 ps at their clock pins); slew without a margin, since no pin was over the limit. It took the partitions to final-4's abstract and inserted 56 hold buffers:

.. code-block:: none

   eco: 8 instances of sbf_antenna on the abstract build/sbf_antenna/views/sbf_antenna.lef, 1 earlier abstracts dropped
   worst slack max 48.6
   worst slack min -25.5
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   eco: 619 nets rerouted

Its detailed route's first pass took 44 minutes over the whole die and left 1,334 markers.

The machine that held the build was replaced while the second pass of this route was running (639 markers at 70% of the pass), and the build folder with it, so eco-2 has no result. No database of route-3, eco-2 or final-4 is left; each is rebuilt by ``make`` from the committed files.

Sign-off of route-3 (so_top_3)
------------------------------

``signoff run signoff/sbf_top.toml`` with ``--only`` every check but drc, design, bench, mutants and coverage (run ``so_top_3``) read route-3's final database, finished on final-4's abstract, views and GDS, with final-4 as the partition's ``[[macro]]``. The checks that ended:

.. code-block:: none

   PASS  lock, size, structure, equiv, gatesim, parasitics, placement, crossings, corners, power,
         grid, rtl, macros, constrained, sdc, exceptions, lvs, ir
   FAIL  electrical  every item passed; failed on its pending row from so_top_2, which was removed
   OPEN  slack       hold -25.9 ps at SS, -23.1 ps at TT, -21.3 ps at FF (10 of 9,525 endpoints at FF),
                     fft_tready to fft_tvalid_reg
   FAIL  clocks      slew 61.4 ps at TT against 60 ps on 2 of 4,411 clock pins (ant_rst[7]_reg/CLK)

Drop was 1.16% of VDD, 1.16% of VDD_SW and 1.19% of VSS against 1.8%. The routing and levels checks had not ended when the machine was replaced, and DRC was not run (it took 137 minutes at eight jobs and about 27 GB in so_top_1). The routing-shorts and levels rows of ``signoff/pending`` therefore stay as they were.

Changes for the next build of the top
-------------------------------------

The global-route stage read the constraints before any parasitics, so the port budgets counted from the register nearest the mean clock arrival by cell delays alone, not by the wires that sign-off extracts. It now reads them again on the global-route estimate, and keeps a hold uncertainty of 25 ps at the clock pins of the registers that take the budgeted inputs (``fft_tready``, the power handshake and the DFE slots), for the 35.9 ps that extraction moved fft_tready's path against the repair (+10 ps at global route, -25.9 ps in so_top_3). Clock drivers whose sinks' slew exceeds 75 ps at SS by placement estimates are upsized ahead of the global route, as in the partition, for the two leaf buffers that gave 61.4 ps at TT.

Fourth build of the top (route-4 of the top) on final-4
-------------------------------------------------------

The top was built again from synthesis on final-4's abstract and views (``make grt-sbf_top ABSTRACT_SOURCE=build/sbf_antenna/6_final.odb ABSTRACT_SPEF=build/sbf_antenna/6_final.spef``, seven threads), with the global-route stage's new margins. A trial of that stage on the placed partition's views had run first, and its first form stopped on ``all_fanout``, which OpenROAD's timer does not have; the registers of the budgeted inputs are now found from the hold paths that start at those inputs.

Stage times: grid 277 s, placement 437 s, clock tree and repair 345 s (203 delay buffers to balance ``clk``'s groups, 7,221 hold buffers), global route and repair 686 s. From the global-route log:

.. code-block:: none

   clock: 1 of 1 clock drivers upsized (clkbuf_leaf_109_clk_regs)
   constraints: hold uncertainty 25 ps at 35 registers of the budgeted inputs
   worst slack max -22.0
   worst slack min -25.6
   [INFO RSZ-0034] Found 102 slew violations.
   [INFO RSZ-0038] Inserted 192 buffers in 100 nets.
   [INFO RSZ-0046] Found 1064 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1105 hold buffers.

The slacks before repair are read with the constraints taken again on the global-route estimate and the new margins, so they are not those of route-3. After the repair the top had setup +14.4 ps at SS and hold +9.7 ps with the margins, no overflow (5.1% of the routing resources used), 24,714 cells of 3,483.1 um2 (84.9% of the free core), two of them SLVT.

The detailed route (route-4 of the top) took 4,559 s on fourteen threads alone on the machine, with 4,122, 666, 479, 44, 6, 6 and 0 markers after its passes, at a peak of 12.3 GB; route-3 had taken 8,900 s on seven threads beside the partition's route. Fill and extraction took 97 s, and no clock driver was over 55 ps at TT in the extraction stage's list, where route-3 had two. The final stage's own report (constraints read before the parasitics) gives setup +47.9 ps at SS and hold -33.9 ps at FF from ``scan_in[32]`` into ``slot_word[6]_reg/SI``, whose clock arrives 212 ps after the reference register's, and -10.3 ps at SS from ``fft_tready`` into ``fft_tvalid_reg``, 140 ps after it.

Sign-off of route-4 (so_top_4)
------------------------------

``signoff run signoff/sbf_top.toml`` with ``--only`` every check but drc and the RTL checks (design, bench, mutants, coverage), ten jobs, 28 minutes, read route-4's final database with final-4 as the partition's ``[[macro]]``:

.. code-block:: none

   PASS  lock, size, structure, equiv, placement, gatesim, rtl, grid, parasitics, corners, macros,
         crossings, constrained, exceptions, sdc, lvs
   FAIL  clocks       24 of 25 items passed; only the pending row failed, with nothing under it
   FAIL  routing      6 of 7 items passed; only the pending row of the shorts failed, with nothing under it
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst place2348/A 0.3304 ns (at most 0.32), column_cfg_addr[18]_reg/D 0.3296 ns
   OPEN  slack        50 of 54 items passed
         fail hold/func/FF: -0.007055 ns, column_cfg_addr[28]_reg/QN to u_ant3/cfg_addr[1]; 40 of 9525 endpoints miss
         fail hold/shift/TT: -0.009962 ns, scan_in[32] to slot_word[6]_reg/SI; 1 of 9560 endpoints miss
         fail hold/shift/FF: -0.030732 ns, scan_in[32] to slot_word[6]_reg/SI; 41 of 9560 endpoints miss
   ERROR power, ir, levels: there is no file build/signoff/sbf_antenna/report.json

Setup slack was +40.4 ps at SS. The clock-pin slew fell from 61.4 ps to 35.1 ps at TT, with the leaf driver upsized at global route, and port skew was 14 to 20 ps against 50 ps in the functional modes. Hold at SS and TT passes in the functional modes, and ``fft_tready`` no longer misses. The shift-mode miss is a scan input into the first flip-flop of chain 32, whose clock arrives 182 ps after the mean at SS and 125 ps after it at FF (the tree balances it with the partitions' latency); the scan inputs had no hold uncertainty of their own before routing. The functional misses at FF are inputs of the partitions, 7.1 ps short with 20 ps of uncertainty at their clock pins before routing. The three checks that read the partition's report failed because the top's configuration reads it from ``build/signoff/sbf_antenna``, which was not linked to so_ant_6 in this build; they run again in so_top_4b.

The post-route ECO (``make eco-route-sbf_top``, eco-3 of the top) read route-4 with its extracted parasitics and the constraints after them, found 191 hold endpoints (worst -30.7 ps with the ECO's margins) and one slew violation, and inserted 244 hold buffers and one buffer; 1,544 nets were unrouted for its detailed route, which was stopped in its first pass so that the work could land. DRC of route-4 was not run (137 minutes at eight jobs on route-2).

With ``build/signoff/sbf_antenna`` linked to so_ant_6, ``--only power,ir,levels`` (run ``so_top_4b``, eight jobs) passed power (389.6 mW at TT on the workload, every pin annotated) and IR (1.16% of VDD_SW, 1.16% of VDD and 1.19% of VSS against 1.8%), and levels read the partition's SIGNOFF PASS; levels then failed only on its pending row, which was removed.

The project's own scripts on route-4: every one of the top's 35 chains shifts through the routed netlists of both levels, the clamp register held at 1 among the 71 checks (``make scan-sim-sbf_top SCAN_STAGE=6_final``). The power-intent check (``make check-upf``) first failed on route-4 with 73 findings, each a clamp of ``u_ant4`` to ``u_ant7`` keyed by ``u_clamp/pass`` and not by ``clamp_enable``. The repair had resized the inverter that drives ``pass`` from ``clamp_enable`` to a clock inverter (``CKINVDCx8_ASAP7_75t_SL``), which the check's trace through buffers and inverters did not know. The trace now takes clock inverters too; the check then passed with 292 isolated outputs, and its two faulty power intents still fail it (``make check-upf-fault``).


ECO on route-4 (eco-4) and its sign-off (so_top_5)
--------------------------------------------------

Flat timing of route-4 had shown that the partitions' views give their pins about 6 ps more hold slack than the flat netlist, on inputs at FF and on outputs of ``u_ant2`` into the merge buffer at SS and TT. The ECO therefore takes 20 ps of hold uncertainty at the partitions' clock pins, as the stages before routing do, and 18 ps at the clock pins of the 2,276 registers that the partitions' outputs reach, against the constraints' 10 ps; its own hold margin stays 5 ps. ``make eco-route-sbf_top`` on route-4 with its extraction:

.. code-block:: none

   worst slack max 39.3
   worst slack min -30.7
   eco: hold uncertainty 18 ps at 2276 registers fed by the partitions
   isolation: 292 outputs of u_ant4 u_ant5 u_ant6 u_ant7 kept from repair, 0 buffers removed
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 885 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 886 hold buffers.
   eco: 8110 nets rerouted
   [INFO DRT-0199]   Number of violations = 6011.
   [INFO DRT-0199]   Number of violations = 846.
   [INFO DRT-0199]   Number of violations = 603.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing ended in round 1

Most of the 885 endpoints are scan inputs of registers that also take a partition's output, since the uncertainty is set on the clock pin and holds for every path into the register. The first run of this ECO, on fourteen threads, routed clean in 5,630 s, and its database was then deleted by the stage script when a later make call ran the stage with the level's default of seven threads, which is a different command. The thread count of the ECO is now pinned in the Makefile, and the run of record (eco-4) took 7,076 s on ten threads, of which 110 minutes were detailed routing. Fill, extraction and the GDS took three minutes. The ECO's own report on its extraction gives setup +20.7 ps at SS and a worst hold of +0.9 ps with its margins. The top now has 25,601 cells of 3,547.8 um2.

``signoff run signoff/sbf_top.toml --record`` with ``--only`` every check but drc (run ``so_top_5``, twelve jobs, 30 minutes) read eco-4's final database with final-4 as the partition's ``[[macro]]`` and ``build/signoff/sbf_antenna`` linked to so_ant_6:

.. code-block:: none

   PASS  lock, size, structure, design, equiv, bench, coverage, gatesim, placement, rtl, power,
         crossings, grid, parasitics, corners, macros, exceptions, constrained, clocks, sdc, mutants,
         lvs, ir, routing, levels, goals
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row sbf_top:electrical:slew/*: remove the row
   FAIL  slack        54 of 55 items passed
         fail pending/hold/*: nothing fails under the pending row sbf_top:slack:hold/*: remove the row
   figures: ... cell_area_um2=3547.8 ... power_mw=389.59 period_ns=1 setup_slack_ns=0.020524 hold_slack_ns=0.001786
   SIGNOFF FAIL sbf_top (not signed off): 26 passed; failed: slack, electrical; ...; not run: drc

Both pending rows were removed. Every timing item passes: setup +20.5 ps at SS (``fft_tready`` into the stream's clock gate), hold +1.8 ps at FF (a scan input of the merge node of column 3), +12.6 ps at TT and +16.4 ps at SS. The worst data slew is 299.6 ps at SS against 320 ps, clock-pin slew 35.1 ps at TT against 60 ps, and port skew 7.6 to 19.7 ps in the functional modes. Drop is 1.16% of VDD_SW, 1.16% of VDD and 1.19% of VSS against 1.8%, at 389.6 mW. Setup lost 20 ps against so_top_4 on the port path from ``fft_tready``, which the ECO lengthened with hold buffers on its other paths. DRC of the top was not run on route-4 or on eco-4: a run on route-4 beside the ECO's route had finished 83 of its 483 windows in 50 minutes and was stopped, and a run on eco-4 with thirteen jobs (``so_top_5_drc``) spent 25 minutes cutting the die into windows and had finished 151 of them 50 minutes after its start, when it was stopped so that the work could land. Neither gives a result.

The project's own scripts on eco-4: the top's 35 chains shift through the routed netlists of both levels (``make scan-sim-sbf_top SCAN_STAGE=6_final``, 71 checks passed), and the power intent holds on eco-4's final database with 292 isolated outputs (``make check-upf UPF_TOP_DB=build/sbf_top/6_final.odb``; the partition's side was read from its placed database).

Complete sign-off of eco-4 (so_top_6)
-------------------------------------

``signoff run signoff/sbf_top.toml --out build/so_top_6 -j 13 --record`` ran every check on the same databases as so_top_5, with ``build/signoff/sbf_antenna`` linked to so_ant_6. It took 110 minutes, of which DRC took 6,592 s (25 minutes cutting the die into windows, then the windows on thirteen jobs), while a rebuild of the partition from a clean checkout ran beside it on eight threads.

.. code-block:: none

   PASS  slack        54 of 54 items passed, 1103 s
   PASS  electrical   19 of 19 items passed, 1098 s
   PASS  ir           3 of 3 items passed, 1587 s
   PASS  routing      6 of 6 items passed, 1862 s
   PASS  lvs          7 of 7 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 6592 s
           note: the deck ran on 483 of the die's 2414 windows; --seed draws others
           note: 726865 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC items are ``gds/wires`` (0 wires, vias or pins of the database missing from the GDS), ``gds/cells`` (0 cells differ) and the deck with 258 rules and no judged marker. Every other figure equals so_top_5, and ``--record`` left ``runs/signoff.csv`` unchanged: setup +20.5 ps at SS, hold +1.8 ps at FF, +12.6 ps at TT and +16.4 ps at SS in all three modes, data slew 299.6 ps, drop 1.16% of VDD_SW, 1.16% of VDD and 1.19% of VSS at 389.6 mW. The deck samples a fifth of the die's windows. A second drc-only run with the seed 2 (``so_top_6_drc2``, six jobs, 159 minutes) passed on another draw of 483 windows with no judged marker, so, if the draws are independent, roughly two thirds of the die have still not been checked by the deck.
