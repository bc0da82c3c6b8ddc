Routing of the partition
========================

The partition was taken from its placed database through the clock tree, global and detailed routing, fill and stream-out, in the stages ``clock``, ``grt``, ``route``, ``final`` and ``gds`` of the Makefile. Every stage times the functional mode at the slow corner (SS) for setup and at the fast corner (FF) for hold, with the constraints read again once the tree is built.

Tie cells
---------

The first clock-tree run (clock-1) met setup with 80 ps and hold with 10 ps, but 579 inputs broke the slew limit of 320 ps. They were all on one net, driven by a single ``TIELOx1`` that held constant inputs of all four lanes low, with a slew of 2.2 ns:

.. code-block:: none

   u_filter.u_lane_array.g_lane[0].u_lane/_2290_/A  320.00 2222.86 -1902.86 (VIOLATED)
   driver _2035_/L TIELOx1_ASAP7_75t_L

The placement stage now gives each load a tie cell of its own after the chains are stitched (``repair_tie_fanout``, 313 cells), and the tree was built again on that placement (clock-2). The slew, capacitance and fanout violations fell to none.

Clock tree
----------

The memories' clock pins hang on the register tree. The tree builder puts the 95 clock gates on a tree of their own, which it balances only at the gates' clock pins, so registers behind a gate are clocked earlier than the others. Hold repair then inserted 5,092 buffers. The worst hold endpoints before and after repair were scan inputs (-40 ps before repair), which fits a chain passing from a gated to an ungated register, but the share of buffers on scan paths was not counted.

At the slow corner the registers' clock pins are reached 300 to 384 ps after the clock port (343 ps on average), and the alignment buffer's read clock at 391 ps. The worst setup path kept 80 ps, and hold at the fast corner was met at the repair margin of 10 ps:

.. code-block:: none

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -40.105 | -15467.310 | ...held[11]_reg/SI
       final |       0 |    5092 |            0 |    +3.3% |  10.001 |   0.000 | u_filter.u_post/total_q[24]_reg/SI
   Clock clk
     342.1 source latency u_mixer/apply_request_reg/CLK ^
    -176.4 target latency u_config/u_active_gate.u_cell/CLK ^
     195.7 setup skew

The 196 ps of setup skew is between a register and the clock pin of a gate, which the gate's enable check absorbs. Between registers the spread is 84 ps at the slow corner.

Global routing
--------------

Global routing on M2 to M6 with a 25% adjustment on every layer left no overflow, with the M6 band obstructions in place. Setup fell from 80 ps to 37 ps with global-route parasitics, on the same path from a packer's oldest-slot register through a fanout-80 buffer into the scheduler's coefficient address:

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   M2              540918        185390           34.27%             0 /  0 /  0
   M6              271150         16299            6.01%             0 /  0 /  0
   Total          2677846        507350           18.95%             0 /  0 /  0
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 64 hold buffers.

The kit's technology LEF has no antenna rules, so ``check_antennas`` found nothing to repair.

Detailed routing
----------------

Detailed routing (route-1) started from the global route with no overflow and 37 ps of setup slack. Its first pass took 28 minutes on eight threads and left 16,329 violations, most of them end-of-line keep-outs and shorts on M2 in the lane array:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 16329.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0      0   1112      0    105      0     41      0      0      0      0
   Short                0      1   1378     39    234      7     73      6     16      2     13
   eolKeepOut           0      0   6396      0    382      0    167      0      0      0      0
   Total wire length = 297765 um.

The second pass took 38 minutes and left 2,232 violations, and the third pass was still running when the run's time was up. The fill, final database, stream-out, views and sign-off stages were therefore not reached in this run. They were tried on the global-route database instead: fill placed 389,144 filler cells and the stream-out wrote a GDS with the two memory cells left empty, as the kit has no layout for them. Extraction found no wires there, as expected.

.. list-table::
   :header-rows: 1

   * - figure
     - clock-1
     - clock-2
     - grt-1
     - route-1
   * - WNS, SS (ps)
     - +80
     - +80
     - +37
     - not reached
   * - hold WNS, FF (ps)
     - +10
     - +10
     - +10
     - not reached
   * - slew violations
     - 579
     - 0
     - 0
     -
   * - cells
     - 59,100
     - 59,410
     - 59,474
     -
   * - cell area (um2)
     - 7,997
     - 8,011
     - 8,016
     -
   * - utilization
     - 50.0%
     - 50.0%
     - 50.0%
     -
   * - SLVT share
     - 0%
     - 0%
     - 0%
     -
   * - stage run time (s)
     - 302
     - 318
     - 218
     - over 4,500
   * - global-route overflow
     -
     -
     - 0
     -
   * - router violations
     -
     -
     -
     - 2,232 after the second pass

Not run: the final database and its DEF, the GDS, the views of the routed partition, and every sign-off check of layout, timing and decks.

Second routing run
------------------

The first run's placement packed the cells into a block of about 62% local density in the middle of the core, and the M2 end-of-line keep-outs of the first detailed-route pass lay there. The second run (place-4 to route-2) changed two settings. Global placement aims at a density of 0.52 instead of 0.62, which spreads the cells over the free core (50.1% used after the tree), and the global router keeps more of M2 and M3 free for pin access (adjustments of 0.5 on M2, 0.35 on M3 and 0.25 above, instead of 0.25 on every layer). The tree was also asked to balance levels across the clock gates, but this version of the tree builder ignores the option (``CTS-0132 -balance_levels is obsolete``), so the tree is the same kind as before.

.. code-block:: none

   [INFO GRT-0096] Final congestion report:
   M2              358350        166075           46.34%             0 /  0 /  0
   M3              607359        198860           32.74%             0 /  0 /  0
   Total          2374006        546532           23.02%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 13759.
   [INFO DRT-0199]   Number of violations = 1524.
   [INFO DRT-0199]   Number of violations = 1060.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The first pass left 13,759 markers, 5,241 of them M2 end-of-line keep-outs, fewer than the first run's 16,329 but of the same kind. The later passes converged, and the route ended clean after seven passes in 112 minutes on eight threads, with 316,538 um of wire. Spreading cost setup slack at placement (+61 ps against +98 ps), and the global route kept +21 ps after repair.

Hold repair after the tree inserted 5,206 buffers. Of the 4,203 buffers named as hold buffers, the chains that end on a scan input account for 2,107 loads against 121 on data inputs and 517 on logic pins, so most of the hold repair is on the scan paths, where neighbours by location sit on different branches of the tree. Stitching the chains in the order of the tree's leaves would remove most of them, and is open.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - placement density target
     - 0.62
     - 0.52
   * - WNS, SS, placed (ps)
     - +98
     - +61
   * - WNS, SS, after the tree (ps)
     - +80
     - +37
   * - WNS, SS, global route (ps)
     - +37
     - +21
   * - hold buffers after the tree
     - 5,092
     - 5,206
   * - M2 usage at global route
     - 34.3%
     - 46.3% (adjusted capacity)
   * - violations after pass 1
     - 16,329
     - 13,759
   * - violations after pass 2
     - 2,232
     - 1,524
   * - final violations
     - not reached
     - 0
   * - detailed-route time
     - over 75 min, cut off
     - 112 min


Final database and sign-off
---------------------------

The final stage filled the routed database and extracted it (final-2). Its own report gave +48.7 ps of setup slack at SS and -7.5 ps of hold slack at FF, the same figures as the sign-off run. The views of the routed partition were written one corner a session from the constraints without their driving cell.

``signoff run signoff/sbf_antenna.toml`` (run ``so_ant_full``, 32 minutes on eight jobs) passed 23 checks and failed five. The unread ``test_mode`` input was then listed under ``[[allow]]`` with its reason, and the second run (``so_ant_full2``, with ``--record``) has the remaining four:

.. code-block:: none

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.007535 ns (at least 0), u_config/coef_data[7]_reg/QN to u_filter.u_coef_ram0/u_macro/wdata_in[39]; 13 of 15353 endpoints miss, by 0.04023 ns in all
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 71.222 ps (at most 60), u_filter.u_window/window_newer[100]_reg/CLK; 25 of 7277 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.71971 % (at most 0.6), 5.04 mV at u_filter.u_coef_ram1/u_macro (82.858, 19.104)
           fail drop/VSS: 0.68414 % (at most 0.6), 4.79 mV at u_filter.u_coef_ram1/u_macro (82.858, 18.72)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        3 of 3 items passed
   figures: ... cell_area_um2=8040 wire_length_um=3.1654e+05 power_mw=47.817 period_ns=1 setup_slack_ns=0.048654 hold_slack_ns=-0.007535

The hold misses are the coefficient banks' write data inputs, which global-route estimates left at the repair margin of +10 ps and extraction at -7.5 ps. The clock slew misses lie behind three leaf buffers (``BUFx8``) with 10 to 13 sinks each. The tree builder worked with the slow and fast corners loaded and never saw the 60 ps limit at the typical corner. The drop is highest at the coefficient bank ``u_coef_ram1``, which is fed through its own M4 rails and the 0.12 um M5 straps that cross it.

Post-route ECO
--------------

A scripted ECO stage between routing and fill (``extract`` and ``eco_route``) reads the routed database with its extracted parasitics, upsizes every clock driver whose sinks exceed 55 ps at the typical corner (found in the extraction session, with only the typical libraries loaded), repairs setup and hold, legalizes the new cells with the others locked, removes the wires of the nets they touch and routes again. The first run (eco-1) upsized the three leaf buffers to ``BUFx16f``, inserted 32 hold buffers for 161 endpoints under the 10 ps margin, and rerouted 270 nets. Its detailed route then took two full passes over the die (795 and 575 markers) and stopped 77 minutes in:

.. code-block:: none

   [ERROR DRT-1231] Pin u_filter.g_packer\[1\].u_packer/g_slot\[1\].g_position\[2\].held\[16\]_reg/SI does not have access point

The pin belongs to a net that the ECO did not touch, beside a new hold buffer that took its access point. The stage now also removes the wires of every net on a cell within 0.3 um of a new or resized cell (24 nets around one cell in a trial on the routed database), so that the router gives those pins access again. That version has not been run, so the final database, GDS and views of this record are those of route-2 without the ECO.

Third routing run
-----------------

The third run (place-5 to final-3) rebuilt the partition from its grid, which now has M5 straps every 2.7 um (``runs/power_grids.rst``) and a band of 706 M6 tracks for the top. Placement, tree and global route were otherwise unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - clock-4
     - grt-3
     - route-3
     - final-3
   * - setup WNS, SS (ps)
     - +80.7
     - +56.2
     - +26.2
     - +53.7 extracted
     - +53.7
   * - hold buffers added
     -
     - 4,773
     - 159
     -
     -
   * - cells
     - 53,230
     - 59,185
     - 59,344
     - 59,344
     - 59,344
   * - cell area (um2)
     - 7,415.9
     - 8,001.4
     - 8,013.0
     - 8,013.0
     - 8,013.0

The global route again had no overflow (M2 46%, M5 6% of its capacity). The detailed route left 14,665 markers after its first pass and 1,883, 1,160, 14, 1, 1 and 0 after the next six, in 106 minutes on eight threads.

The extraction session found the same kind of clock slew miss as before, behind three leaf buffers (``clkbuf_leaf_259``, ``_482`` and ``_531``). The ECO stage (eco-2) upsized them, added 165 hold buffers for 208 endpoints and removed the wires of 2,747 nets, the touched ones and those of every cell within 0.3 um. Its detailed route took a full pass over the die (5,641 markers) and a second (775), and then reported two pins without access point (whether their cells lay beside a change was not looked up):

.. code-block:: none

   [ERROR DRT-1231] Pin u_filter.g_packer\[0\].u_packer/g_slot\[2\].g_position\[1\].held\[8\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_config/cp_length\[42\]_reg/D does not have access point

The run was stopped there, after 80 minutes, because those pins could not be routed in that run. The final database of this record (final-3) is therefore the routed database without the ECO, filled and extracted by ``make final-sbf_antenna FINAL_SOURCE=5_2_route.odb`` with the ECO stage skipped. The ECO needs a different approach to pin access, for example another round that removes the wires of the nets that the router names and routes again, and is open.

Sign-off of final-3
-------------------

``signoff run signoff/sbf_antenna.toml`` (run ``so_ant_3``, with ``--record``) read final-3:

.. code-block:: none

   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.004519 ns (at least 0), u_config/coef_address[6]_reg/QN to u_filter.u_coef_ram1/u_macro/waddr_in[6]; 2 of 15353 endpoints miss, by 0.005473 ns in all
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 73.983 ps (at most 60), u_filter.u_lane_array.g_lane[3].u_lane/newer[13]_reg/CLK; 28 of 7277 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst place2503/A 0.3625 ns (at most 0.32), u_filter.u_lane_array.g_lane[3].u_lane/_2679_/A2 0.3554 ns (at most 0.32)

ECO runs eco-3 and eco-4
------------------------

The third ECO run (eco-3) repaired slew with a 20% margin and, when the router stopped with DRT-1231, removed the wires of the nets it named and routed again (``route_eco`` in ``flow/lib/eco_route.tcl``, up to four rounds):

.. code-block:: none

   eco: 3 of 3 clock drivers upsized
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   eco: 3012 nets rerouted
   [ERROR DRT-1231] Pin u_filter.g_packer\[0\].u_packer/g_slot\[2\].g_position\[1\].held\[8\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_config/cp_length\[42\]_reg/D does not have access point
   eco: round 1 stopped with DRT-1231; wires of 2 nets removed: {u_filter.g_packer\[0\].u_packer/_0285_} {u_config/g_shadow\[3\].u_cp_length.value\[6\]}
   [ERROR DRT-1231] Pin u_config/cp_length\[44\]_reg/D does not have access point
   eco: round 2 stopped with DRT-1231; wires of 1 nets removed: {u_config/g_shadow\[3\].u_cp_length.value\[8\]}

Each round is a whole detailed route of the ECO (5,052 and 713 markers after the first two passes of round 1, 5,734 and 1,400 in round 2), and each stopped in its third pass, as eco-2 had on the same two pins. The run was stopped in its third round after 2 h 40 min. The pins belong to flip-flops of the configuration shadow and of a packer. In route-3 both had free sites beside them (``held[8]_reg`` to its right, ``cp_length[42]_reg`` to its left), which the ECO's new cells can take, and the router's pin access then finds no pattern for the routed flip-flop. Removing the named nets' wires got round 2 past those two pins, but the same pass then named a third flip-flop of the same shadow register, so each round costs a whole route for a pin or two.

The fourth run (eco-4) keeps a site free on each side of every new or resized cell when it is legalized (``pad_changed_cells``, 185 cells), so that no new cell abuts a routed one. Should DRT-1231 still occur, ``route_eco`` now moves the new or resized cells within 0.3 um of the named pin's cell a site apart (padding, with every other cell locked) before it routes again, and stops when a round has nothing left to change. That handler was tried on route-3 with a buffer placed against ``held[8]_reg`` (moved one site away, 0.1 um of displacement), not in an ECO.

eco-4 padded 185 cells, found 208 hold endpoints and rerouted 3,006 nets. Its route left 5,127 and 717 markers after the first two passes, and its third pass stopped on the same two pins as eco-2 and eco-3:

.. code-block:: none

   eco: 185 new or resized cells keep a site free on each side
   [ERROR DRT-1231] Pin u_filter.g_packer\[0\].u_packer/g_slot\[2\].g_position\[1\].held\[8\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin u_config/cp_length\[42\]_reg/D does not have access point
   eco: round 1 stopped with DRT-1231 on 2 pins; 0 cells moved apart (), wires of 2 nets removed

No new or resized cell stood within 0.3 um of either flip-flop, so the new cells are not the cause, and the explanation above does not hold. The padding was taken out of the ECO stage again; the retry's moving of new cells stays, since it does nothing where there are none. The run was stopped there, after 1 h 35 min. What the pins have in common was not found: the route-3 log has no pin-access warning for them, and route-3 routed them. Open ways are a look at the access of these two pins in route-3, a route of the ECO from the guides with every signal wire removed, as the kit's notes report for a smaller block, or margins at global route (hold lost about 14.5 ps from the +10 ps margin to extraction, slew about 13%) so that the partition needs no post-route repair.


Margins at global route (grt-4, route-4, final-4)
-------------------------------------------------

The post-route ECO did not get past DRT-1231, so the partition was routed again from the tree of place-5 (clock-4) with margins in the last repair before routing, set from what extraction changed in final-3 (``flow/sbf_antenna/grt.tcl``):

- hold uncertainty of 25 ps at the memories' eight clock pins in place of the constraints' 10 ps, since their write inputs went from +10 ps at global route to -4.5 ps at sign-off. A trial on grt-3 showed the pin uncertainty in the path report (``u_coef_ram1`` ``waddr_in[6]``: 21.1 ps with 10 ps, 6.1 ps with 25 ps);
- a slew margin of 20% in ``repair_design``, since extraction took four pins to 362.5 ps against 320 ps;
- the clock drivers whose sinks read over 80 ps at SS are upsized to BUFx16f before the global route. From placement estimates these were exactly the three leaf buffers that also clock memories and missed the 60 ps limit at typical in so_ant_3 (99 to 102 ps; the next was 62 ps). Upsized inside the repair's incremental route, ``repair_design`` stopped with EST-0104 (inconsistent parasitics state), also with a new global-route estimate in between; an estimate from placement once they are legalized cleared it.

.. code-block:: none

   clock: 3 of 3 clock drivers upsized (clkbuf_leaf_259_clk_regs, clkbuf_leaf_482_clk_regs, clkbuf_leaf_531_clk_regs)
   worst slack max 26.2
   worst slack min 0.3
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   [INFO RSZ-0046] Found 369 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 882 hold buffers.

Global route (grt-4) had no overflow before or after the repair (M2 46.2%, M3 33.4% of their capacity) and 60,077 cells of 8,068.0 um2 (50.3% utilization), two of them SLVT. Detailed route (route-4, eight threads) took 7,943 s, beside the top's route on seven, with 14,490, 1,974, 1,211, 29, 3, 3 and 0 markers after its passes, at a peak of 21.5 GB. Its fill stopped once on DPL-0050, since the repair had used two SLVT cells and the fill listed only LVT fillers; the SLVT fillers were added.

The final stage (``make final-sbf_antenna``, now from the routed database by default) filled and extracted route-4 as final-4 in 208 s; its extracted report gives setup +51.3 ps at SS and hold +4.4 ps at FF. GDS, picture and the views of each corner followed (``make gds-sbf_antenna image-final-sbf_antenna views-sbf_antenna``).

Sign-off of final-4
-------------------

The first run on final-4 (``so_ant_4``) passed slack, electrical and clocks on every item but failed each of them on its pending rows, which no longer had anything to cover, so the six partition rows were taken out of ``signoff/pending`` and the run was stopped after 20 minutes. The next run (``so_ant_5``, ``signoff run signoff/sbf_antenna.toml --record``, eight jobs, 36 minutes) signed the partition off:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 440 s
   PASS  clocks       10 of 10 items passed, 1308 s
   PASS  electrical   13 of 13 items passed, 419 s
   PASS  routing      6 of 6 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  lvs          7 of 7 items passed, 628 s
   PASS  ir           2 of 2 items passed, 2157 s
   SIGNOFF PASS sbf_antenna: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its items: setup +51.3 ps at SS (``oldest_slot[0]_reg`` to ``waiting_jobs[8]_reg`` of the packers), hold +4.4 ps at FF (``u_mixer/mix_iq[11]_reg`` to a packer's scan input), the memories' write inputs no longer the worst; clock-pin slew 49.1 ps at TT against 60 ps; data slew 260.5 ps at SS against 320 ps; port skew 23.8 ps at SS against 50 ps; drop 0.34% of VDD and 0.33% of VSS against 0.6%, at 47.9 mW. The DRC deck ran on 52 of the die's 256 windows, as the check samples them, and LVS traced metal and vias to the cells' pins, since the kit has no LVS deck (the tool's own notes). The partition has 60,077 cells, 8,068.0 um2, 50.3% utilization and two SLVT cells.

The project's own scripts on final-4: the four scan chains shift through the routed netlist (``make scan-sim-sbf_antenna SCAN_STAGE=6_final``, 1,817 to 1,820 flip-flops each), the power intent passes (``make check-upf``), 1,669 of the 2,116 M6 signal tracks are free and none of the 706 northmost carries partition wiring (``make measure-band``), and the tree's insertion at SS is 274.5 to 333.2 ps (mean 297.1 ps), a spread of 58.7 ps, against 75.2 ps in final-3 (``make measure-clock ANT_SIGNOFF=build/so_ant_5``).

Rebuild of final-4 on a new machine
-----------------------------------

The machine that held the build was replaced, and ``make gds-sbf_antenna views-sbf_antenna image-final-sbf_antenna`` rebuilt the partition from the committed files on eight threads: synthesis to placement in 17 minutes (placement 657 s), clock tree 319 s, global route 496 s, detailed route 5,992 s alone on the machine (peak 21.9 GB), fill and extraction 126 s, GDS 15 s and the three timing views 44 to 47 s each. Global route gave the figures of grt-4 to the digit (three clock drivers upsized, 882 hold buffers, setup +26.2 ps, 60,077 cells of 8,068.0 um2), and the final stage those of final-4 (setup +51.3 ps at SS, hold +4.4 ps at FF, 50.3% utilization). The detailed route's pass counts were 9,843, 1,726, then 3, 3 and 0 in its last passes, where route-4's record gives 14,490 and 1,974 after its first two passes; why the counts differ was not looked into, and the figures after extraction are the same.

Cause of DRT-1231
-----------------

The routed database of route-4 was read again around the two pins that stopped eco-2 to eco-4 (``held[8]_reg/SI`` and ``cp_length[42]_reg/D``). In both, the routing stage's wire ends exactly on a gcell line inside the pin's M2 bar, so the net's wire is split there, and the pin's access points lie on the far side of that line. The detailed router works in boxes whose edges fall on gcell lines. In a later pass whose box edge lies on the same line, the router finds the pin by the wire's end in its box but no access point of the pin inside it, and stops with DRT-1231. The routing stage itself ends with the split in place and no marker, which is why route-3 and route-4 routed these pins without complaint and each ECO stopped on the same two, whatever the ECO changed around them.

The ECO stage therefore removes, before its detailed route, the wires of every net that has a wire vertex on a gcell line inside one of its own pins (``unroute_split_pin_nets`` in ``flow/lib/eco_route.tcl``). On route-4 this found 132 nets, the two above among them. Should DRT-1231 still occur, ``route_eco`` removes the wires of the named nets and of any split net again and routes once more, up to four rounds. A trial of the whole stage on a copy of final-4 was stopped by the machine's memory limit beside two routes before its detailed route ended, so the first complete run of the stage is that of the closure rebuild (Closure rebuild record).
