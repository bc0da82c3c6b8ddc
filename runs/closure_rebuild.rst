Closure rebuild
===============

Both levels were rebuilt from the frozen RTL with the changes of the Closure rebuild plan: the partition on a core sized from final-4's routed cells at 54%, the scan chains stitched again in the order of the built tree, and at the top a clock tree designed from the data flow, M5 straps every 2.7 um and a bump map for the smaller die. The top's stages up to its detailed route read the partition's views at its clock-tree stage (``make clock-views-sbf_antenna``), so the two levels were built side by side, the partition on eight threads and the top on seven.

Partition
---------

The floorplan made a core of 146.772 x 146.880 um and a partition of 151.092 x 151.200 um (22,845.1 um2, against the goal of 23,200 um2). Placement, the tree and the global route ran with the settings of final-4. The walk through the tree put 1,574 to 1,591 of the 1,816 to 1,819 links of each chain inside one leaf net, and the tree stage's hold repair then needed 1,187 buffers, where clock-4 needed 4,773 (``make measure-holds`` on both databases):

.. list-table:: Hold buffers of the partition by path class
   :header-rows: 1

   * - path class
     - clock-4 (final-4's tree stage)
     - final-4 (routed)
     - clock-5 (tree stage of the rebuild)
   * - scan shift
     - 3,457
     - 3,549
     - 74
   * - memory inputs
     - 165
     - 293
     - 125
   * - ports
     - 264
     - 264
     - 264
   * - other functional paths
     - 887
     - 1,549
     - 724
   * - total
     - 4,773
     - 5,655
     - 1,187

The flow repairs hold in one session with the functional constraints and ``scan_en`` and ``test_mode`` left free, so shift paths and functional paths are repaired together and the classes above are told apart by the pin that each string of buffers drives (a scan-in pin, a memory pin, a port) and not by mode.

The global route (grt-5) had no overflow, with M2 at 46.8% of its capacity (46% in grt-3 on the larger core), and setup at +51.4 ps at SS after its repair, which added 754 hold buffers with the margins of grt-4 (25 ps of hold uncertainty at the memories' clock pins, 10 ps of hold margin). Utilization rose from 51.7% after placement to 53.2% after the tree and 53.4% after the global route (cells 7,795.2 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - place-6
     - clock-5
     - grt-5
   * - setup WNS, SS (ps)
     - not timed
     - +79.0
     - +51.4
   * - hold buffers added
     -
     - 1,187
     - 754
   * - cell area (um2)
     - 7,414.6
     - 7,739.3
     - 7,795.2
   * - utilization
     - 51.7%
     - 53.2%
     - 53.4%

Routing, ECO and sign-off of the partition
------------------------------------------

The rebuild's partition was routed, repaired and signed off inside ``make signoff`` (run make_signoff_2, on a clean clone of commit ff2fa63 with an empty build folder). Synthesis to global route gave the figures of place-6, clock-5 and grt-5 to the digit. The detailed route (route-5) took 2,023 s on eight threads beside the top's route, with 14,576, 1,848, 1,206, 50 and 0 markers after its passes, 293,831 um of wire and a peak of 19.9 GB.

The post-route ECO (eco-5) ran for the first time to its end. On the extracted parasitics it found setup at +77.5 ps and hold at +3.1 ps with the flow's margins, inserted 41 hold buffers for 100 endpoints under the 10 ps margin and 5 buffers on 4 slew misses, and upsized no clock driver. Before its route it removed the wires of the 124 nets split on a pin (Routing of the partition, section Cause of DRT-1231), and with the 580 nets of the changed cells it rerouted 704. The route ended in its first round with 2,097, 552, 520 and 0 markers, so no pin was left without access. The stage took 1,645 s, and the final stage 74 s.

.. list-table::
   :header-rows: 1

   * - figure
     - final-4
     - final-5 (rebuild)
   * - die (um)
     - 157.356 x 157.680
     - 151.092 x 151.200
   * - die area (um2), goal at most 23,200
     - 24,811.9
     - 22,845.1
   * - routed utilization (``make measure-outline``)
     - 50.3%
     - 53.4%
   * - cells, cell area (um2)
     - 60,077, 8,068.0
     - 56,436, 7,799.6
   * - setup WNS at SS (ps)
     - +51.3
     - +77.0
   * - hold WNS at FF (ps)
     - +4.4
     - +9.1
   * - clock-pin slew at TT (ps, limit 60)
     - 49.1
     - 43.6
   * - insertion at SS, min / mean / max (ps)
     - 274.5 / 297.1 / 333.2
     - 252.7 / 297.2 / 337.9
   * - drop VDD, VSS (limit 0.6%)
     - 0.34%, 0.33%
     - 0.34%, 0.34%
   * - power (mW)
     - 47.9
     - 47.7
   * - post-route ECO
     - not run (DRT-1231)
     - 41 hold and 5 slew buffers, 704 nets, no marker

The sign-off of final-5 (``signoff run signoff/sbf_antenna.toml --record``, run so_ant_8, seven jobs, 16 minutes) passed, with the new outline goal:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 114 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 963 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sbf_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

On final-5, ``make measure-outline measure-band measure-clock ANT_SIGNOFF=build/so_ant_8`` gave 53.4% routed utilization at an aspect of 1.00:1, 1,697 of 2,027 M6 signal tracks free with none of the 676 northmost used, and a skew of 85.2 ps from the earliest to the latest sink at SS.

The top in make_signoff_2
-------------------------

The top's stages through its detailed route ran on the partition's clock-stage views beside the partition's route. Global route had no overflow and 16,387 cells (84.1% with the partitions' area), and its repair inserted 362 hold buffers (eco-4's global route: 1,105) for setup at +39.9 ps. The detailed route (route-5 of the top) took 2,077 s on seven threads, with 6,920, 906, 589, 26, 6, 6 and 0 markers and 203,648 um of wire (route-4: 4,559 s on fourteen threads, 258,241 um).

The top's ECO (eco-5 of the top) read the routed partition's views. On its extraction it found setup at +41.5 ps and hold at +7.9 ps before its margins, upsized six clock drivers of the local trees, inserted 123 hold buffers and rerouted 2,094 nets (eco-4: 886 buffers, 8,110 nets). The first round of its route stopped in its third pass with DRT-1231 on one pin, after 3,911 and 931 markers. The second round removed the wires of that net and of 620 nets split on a pin, and stalled at 925 markers for its remaining passes (444 shorts and 319 spacing markers, among them clock nets against the ``VSS`` and ``VDD`` rails on M1 and M2 beside the local roots, and wires against the partitions' obstructions on M4 and M5). The stage then ended without an error, and the final stage, GDS and views were built on that database. The ECO's route now fails while markers remain (``route_eco``), a check that reads 925 markers on this report and 0 on the partition's. The cause of the stall was not found.

The top's routed netlist of make_signoff_2 could not be simulated. The clock buffers that the top's clock stage places by script had the names of the nets they drive, which a Verilog netlist cannot hold (Verilator: "Instance has the same name as variable: 'clk_free_0'", Icarus: "'clk_free_0' has already been declared in this scope"), so the top's scan shift simulation and both four-state benches failed to compile. Those buffers now take the suffix ``_buf``, and the top was routed again from its tree (2,117 s, 0 markers). The top's sign-off was not run on the rebuild, because the ECO's database was not clean and the build with the new names was not finished before the end of the working window.

make signoff
------------

``make signoff`` (make_signoff_2) ran from 08:41 to 11:09 on commit ff2fa63 and ended with six failed parts:

.. list-table::
   :header-rows: 1

   * - part
     - time from the start (s)
     - result
   * - partition through its tree and clock-stage views, top synthesis beside it
     - 601
     - built
   * - top through its detailed route (seven threads)
     - 3,063
     - built
   * - partition route, ECO, final, GDS and views (eight threads)
     - 4,692
     - built
   * - partition sign-off
     - 4,693
     - error at once: ``--release`` and ``--record`` cannot be given together
   * - top ECO, final, GDS and views
     - 8,433
     - built, ECO left 925 markers
   * - top sign-off
     - 8,434
     - error at once, as for the partition
   * - scan shift simulation, UPF check, four-state benches, proofs (beside the top's sign-off)
     - 8,882
     - partition chains pass, top netlist does not compile, proofs 9 of 9 pass
   * - release folder, measurements
     - 8,882
     - failed without the sign-off folders

The build of both levels to GDS took 2 h 21 min. With the sign-off runs measured since (so_ant_8, 16 minutes at seven jobs) and so_top_6's 110 minutes for the top, one pass of ``make signoff`` comes to about 4 h 30 min. ``make signoff`` now gives ``--release`` alone, against the figures of a run with ``--record`` committed in ``runs/signoff.csv``.

Top netlist with the renamed clock buffers
------------------------------------------

The top routed again from its tree with the renamed buffers (2,117 s, 0 markers) was finished without the ECO (``make final-sbf_top TOP_FINAL_SOURCE=5_2_route.odb``, run final-5b of the top), on the views of final-5. On its netlist, with the routed partition netlist of final-5 inside:

- the scan shift simulation passed all 71 checks of the 35 top chains (``make scan-sim SCAN_STAGE=6_final``);
- the four-state reset bench passed, with no unknown on 320 edges of the control outputs (``tests/fourstate/run.sh``);
- the four-state clamp bench failed. After 59 cycles of ``clk`` it stopped with 51 errors, all of them unknown bits on ``scan_out`` (``x1x000...``), while ``fft_tdata``, ``fft_tuser``, ``fft_tlast``, ``fft_tvalid`` and ``pwr_off_ack`` had no unknown, and no beat had been delivered yet. The same bench passed on eco-4 (fs_net_1). The cause was not looked into. The bench stays as it is, as a listed miss.

Causes found after make_signoff_2
---------------------------------

Two causes were found by reading the flow and the bench against the records above, before the next build. Neither was confirmed on the old databases, which were gone with the machine.

- The top's ECO stall. The top's stages through its detailed route read the partition's abstract of its clock-tree stage, which holds the pins, the grid and the memories but none of the partition's own wires. The top's ECO and final stage read the routed partition's abstract, whose wires are obstructions. Wires that the top's router had laid on M4 and M5 over the partitions' edges (where the global route leaves it a strip of M5 to reach the pins) then crossed the partition's wires, which matches the markers against the partitions' obstructions among the 925 of eco-5 of the top. The top's detailed route now reads the abstract of the routed partition (``route-views-sbf_antenna``, from the partition's route stage, before its ECO), and the ECO routes again, once, every signal net that the markers name when its route ends with markers left. The clock nets against the rails beside the local roots, the other markers of eco-5, have no cause on record.
- The four-state clamp failure. The chains that the clock stage orders by the tree can end on a flip-flop without reset, whose unknown state reached ``scan_out[34]`` and ``scan_out[32]`` from reset on (``x1x000...``). Each chain now ends on an ``AND2x2`` gate with ``test_mode`` in place of the buffer before its port, so that every scan output of both levels holds 0 in the functional mode. The views are written with ``test_mode`` free, since at 0 it would hold the scan outputs constant and drop their arcs. ``flow/check_floorplan.tcl`` follows a chain through that gate, and its fault run plants the gate on ``scan_en``.

make signoff (make_signoff_3)
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` started at 15:38 on a clean clone of commit 9d2c883 (the gate at the chains' ends) with an empty build, on a new machine of the same kind. It did not run to its end as one command, and its build was finished by hand in the same folder:

- The top's placement failed at 1,731 s. Its check of the constraints found ``scan_out[15:0]`` unconstrained, because the partition's clock-stage views, written with ``test_mode`` at 0, held the newly gated scan outputs constant and had no arc to them. The views now leave ``test_mode`` free (commit dc72e16). The clock-stage views and the top's stages through its global route were built again by ``make grt-sbf_top`` in the same folder, beside the partition's route.
- At 17:02, before the top's detailed route, the shell of ``make signoff`` was stopped by its process id, and the partition's branch, a process of its own, ran on. The top's detailed route then ran on the abstract of the partition's route stage, beside the partition's ECO, as the Makefile of commit a72d5bf orders it, and the rest by a script in that order. The top's sign-off ran as every check but drc, with drc in a run of its own beside it, since a whole run would not have ended within the working window.
- The partition's sign-off (so_ant_9) failed on one item: its configuration still allowed ``test_mode`` as an unread input, which the new gates read. The allowance was removed (commit 4a6703a) and the partition's sign-off run again (so_ant_10).
- This machine routed more slowly than the last one: the partition's route took 4,465 s against 2,023 s in make_signoff_2, for about the same work, while a CI rehearsal and the top's stages shared the cores for part of it.

.. list-table:: Stages of make_signoff_3 (seconds from the start at 15:38:41)
   :header-rows: 1

   * - part
     - ended at
     - result
   * - partition through its tree and clock-stage views (synthesis included)
     - 1,216
     - 1,187 hold buffers at the tree stage; chains 1,820, 1,820, 1,820 and 1,817 flip-flops, 1,591, 1,587, 1,584 and 1,574 links within a leaf net
   * - top placement (first attempt)
     - 1,731
     - failed: ``scan_out[15:0]`` unconstrained on the views
   * - top through its global route again (``make grt-sbf_top``, 16:22 to 16:42)
     - 3,800
     - tree: 377 hold buffers, chains 2,065, 2,064 and 274 with 1,838, 1,828 and 254 links within a leaf net; global route: no overflow, 240,148 um, setup +41.0 ps and hold -7.8 ps before repair, 370 hold buffers
   * - partition global and detailed route
     - 6,384
     - global route: 752 hold buffers; detailed route 4,465 s, 9,891, 1,623, 966, 25, 3, 3 and 0 markers, 294,099 um
   * - partition ECO, final, GDS and views
     - 10,274
     - extraction setup +73.1 ps, hold +1.5 ps before margins; 44 hold and 4 slew buffers; 123 split nets removed, 728 nets rerouted, clean in round 1 (3,465 s)
   * - top detailed route (7 threads, beside the partition's ECO)
     - 11,150
     - 4,766 s; 4,643, 754, 483, 13, 1, 1 and 0 markers; 205,133 um
   * - partition sign-off so_ant_9 (seven jobs)
     - 11,820
     - FAIL on structure only (stale allowance); 26 passed
   * - top extraction and ECO (eco-6 of the top, 12 threads), started 18:56
     - stopped at 20:15
     - extraction: setup +31.8 ps, hold -2.7 ps before margins; 5 clock drivers over 55 ps at TT upsized, 4 slew violations (3 buffers), 235 hold buffers, 2,913 nets rerouted; round 1: 3,027 and 471 markers, then DRT-1231 on one pin; round 2 removed that net and 659 nets split on a pin, and had 5,406 markers after its first pass, when it was stopped by its process group to free the cores for the CI rehearsal and the checks of final-6b
   * - partition sign-off so_ant_10 (four jobs, beside the top's ECO)
     - 15,299
     - SIGNOFF PASS, 27 checks, with --record
   * - top final and GDS from the routed database without the ECO (final-6b of the top), beside the ECO's second round
     - 16,246
     - final stage: setup -7.4 ps at SS on the crossing's bounded path from ``u_crossing.read_held_reg`` to ``u_crossing.u_read_held_sync.stage1_reg``, a bound of the flow's own report; sign-off's slack check met setup there and missed hold by 2.7 ps (below)

The partition of this build (final-6) is signed off by so_ant_10 with the figures below. They lie within 2% of so_ant_8's but for the setup slack, which is 4 ps less (a 0.4% share of the period); the record in ``runs/signoff.csv`` now holds so_ant_10's.

.. list-table:: Partition sign-off so_ant_10 on final-6
   :header-rows: 1

   * - figure
     - so_ant_10
     - so_ant_8 (final-5)
   * - setup slack, SS
     - +73.0 ps
     - +77.0 ps
   * - hold slack, FF
     - +8.8 ps
     - +9.1 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 52.1 ps
     - 43.6 ps
   * - port skew, SS (limit 50 ps)
     - 35.1 ps
     - 36 ps
   * - drop VDD / VSS (limit 0.6%)
     - 0.343% / 0.336%
     - 0.343% / 0.336%
   * - power
     - 47.74 mW
     - 47.73 mW
   * - cell area, wire
     - 7,800.0 um2, 294,153 um
     - 7,799.6 um2, 293,863 um
   * - mutants
     - 28 of 30, 17 of 20 in control logic
     - 28 of 30, 17 of 20
   * - run time
     - 3,251 s on four jobs beside the top's ECO
     - 16 minutes on seven jobs

The partition then passed the release bars (so_ant_10_release, ``signoff run --release``, SIGNOFF PASS, 28 checks, every recorded figure within 2%).

The top of make_signoff_3 is not signed off. Its ECO's route stopped again on DRT-1231, and its second round was stopped after one pass with 5,406 markers, and the top finished without the ECO fails sign-off's checks (below). The layout, logic and timing checks of sign-off and the project's scripts ran on final-6b beside the ECO; their results follow.

The layout of final-6b is committed as ``runs/images/sbf_top_final6b.png`` and the partition's final-6 as ``runs/images/sbf_antenna_final6.png``.

.. list-table:: Checks of sign-off on final-6b of the top (run sbf_top_6b, six jobs, 30 minutes; design, bench, coverage, mutants, drc and record left out)
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, gatesim, crossings, placement, macros, grid, parasitics, corners, power, constrained, sdc, exceptions, ir, levels
     - pass (17 checks); drop ``VDD`` 1.039%, ``VDD_SW`` 1.009%, ``VSS`` 1.074% (share 1.8%)
   * - slack
     - hold -2.7 ps at FF in every mode, 43 endpoints, worst ``g_column[1].u_merge/u_output.skid_data[6]_reg`` to ``east_beat[6]_reg``; setup met at every corner
   * - clocks
     - ``fft_tvalid_reg/CLK`` at 70.9 ps of slew at TT (limit 60) and 65.3 ps of port skew at SS (limit 50)
   * - electrical
     - 19 pins over 320 ps at SS, worst ``wire2995/A`` at 402.7 ps
   * - routing
     - 20 shorts, among them ``VDD_SW`` against the obstructions of ``u_ant4`` to ``u_ant7`` on M5 at y = 175.1 to 175.2 um (the north row's pin edge) and ``VDD`` against ``u_ant0``'s on M6
   * - lvs
     - one short joining ``VDD``, ``VDD_SW``, ``VSS`` and ``column_in_iq[18]``
   * - goals
     - failed; not read before the landing

The hold, clock and slew misses are those that the ECO repairs (its extraction found hold at -2.7 ps, 4 slew violations and 5 clock drivers over 55 ps). The shorts are new: the supply straps of the top meet obstructions of the final partition's abstract at the partitions' pin edges on M5 and in the M6 band, which the top's route on the abstract of the partition's route stage did not see. One of them was read in the final database: the top's ``VDD_SW`` stripe on M5 at x = 28.704 to 28.824 um runs from y = 153.4 um up to 175.305 um, 0.9 um into ``u_ant4`` (whose box starts at y = 174.42 um, mirrored), and ends there in a via. The top's grid is built on the partition's clock-stage abstract, whose margin on M5 is free, and the routed partition then put its own wires there, which its final abstract shows. The top's grid needs to keep out of the partitions' margins, or the partitions' routing needs a keep-out where the top's grid meets them; neither was built before the landing. The other 19 shorts were not read.

On the netlist of final-6b, with the partitions as RTL, the four-state clamp bench passed (run fs_net_6): 1,319 cycles of ``clk``, 32 beats of antennas 0 to 3, no unknown at any top output on 1,311 edges, ``scan_out`` included (beat signature 4a625977). The reset bench passed with no unknown on 320 edges. The scan shift simulation passed 71 of 71 checks of the top's chains, and the partition's four chains passed on final-6 (``make scan-sim SCAN_STAGE=6_final``, run scan_6). The UPF check and the proofs were not run on this build.

Top rebuilt from its grid (top_7)
---------------------------------

The supply shorts of sbf_top_6b had one cause. The top's core grid put M5 and M6 straps over the partitions: its M6 straps (``VDD`` and ``VSS`` every 5.4 um, at 1.833 and 1.449 um plus multiples of 5.4 um) crossed every partition between the partition's own M6 straps, and its M5 straps from the spine ended 0.5 um inside the north row on a ``VDD_SW`` M6 strap there. pdngen trims its straps only at the obstructions of an instance's abstract, and the clock-stage abstract that the grid stage reads has 28 rectangles on M6 and 165 on M5 where the routed partition's has 235 and 2,238. Read on make_signoff_3's grid database (``3_pdn.odb``), 56 ``VDD`` M6 straps, 138 ``VDD`` M5 pieces and 6,272 ``VDD`` M6-M7 vias stood inside the partitions' outlines, half of those vias on the top's own straps and half on the partitions' pins.

The grid stage now puts a routing obstruction on M5 and M6 over each partition for pdngen alone and removes it once the grid is built (commit cf468fe). A trial on make_signoff_3's floorplan, then the rebuilt grid stage, left no M5 or M6 supply shape inside a partition and kept all 3,136 ``VDD``, 3,136 ``VDD_SW`` and 6,272 ``VSS`` M6-M7 vias of the macro grids on the partitions' pins; the grid check found every shape connected on all three nets. The same commit makes the top's ECO remove the wires that the routing stage split on a pin before its first route, as the partition's ECO does.

The top was then built again from its grid stage in the make_signoff_3 folder (run top_7, commit cf468fe), with the partition of make_signoff_3 (final-6) unchanged. The detailed route and the ECO ran on 14 threads, against 7 and 12 in the Makefile, since nothing ran beside them; both counts enter the stages' hashes.

.. list-table:: Stages of top_7 (started 22:22, seconds from the start)
   :header-rows: 1

   * - stage
     - ended at
     - result
   * - grid, placement, tree and global route
     - 845
     - grid 284 s, tree 107 s with 377 hold buffers, global route 216 s with no overflow and 240,164 um; setup +37.8 ps and hold -7.8 ps before repair, 28 slew and 362 hold buffers
   * - detailed route (14 threads, on the routed partition's abstract)
     - 4,141
     - 3,292 s; 7,013, 891, 539, 28, 5, 5 and 0 markers; 205,172 um
   * - extraction and ECO (eco-7 of the top, 14 threads)
     - 6,904
     - extraction: setup +28.1 ps, hold -0.2 ps before margins; 5 clock drivers over 55 ps at TT upsized, 1 slew buffer, 191 hold buffers; 704 nets split on a pin removed and 2,772 nets rerouted; route clean in round 1 (4,252, 432, 339, 6 and 0 markers); setup +35.0 ps in the flow's report after the ECO
   * - final stage, GDS and the top's views
     - 7,172
     - the flow's final report gives -12.4 ps at SS from ``fft_tready`` to the clock gate ``u_stream.u_skid_gate`` through two hold buffers of the ECO, against the budget's reference register that the final stage picks after the ECO's upsized drivers; sign-off's slack check met setup there

The ECO's route ended with no marker in its first round, where eco-5 and eco-6 had stopped on DRT-1231. Its log was later overwritten by an unintended start of the ECO stage, which a change to the ECO script had made stale, and which was stopped by its process group 35 minutes in; the figures above were read from that log before, and the ECO's reports (``eco_route_timing.txt``, ``eco_route_cells.txt``) remain. The ECO's database went with that start, so the next build runs the ECO stage again.

The layout of final-7 was committed as ``runs/images/sbf_top_final7.png`` until final-9 took its place.

Sign-off of top_7 (so_top_7)
----------------------------

``signoff run signoff/sbf_top.toml --record`` ran every check on final-7 with the partition's so_ant_10, thirteen jobs, 5,134 s of which the DRC took nearly all, beside the project's own scripts. Its verdict is SIGNOFF FAIL: 26 checks passed and drc, clocks and electrical failed. The record in ``runs/signoff.csv`` now holds so_top_7's 15 figures, as the command writes them on a run with ``--record`` whatever its verdict.

.. list-table:: Sign-off so_top_7 on final-7 of the top
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, every mode and corner: setup +20.7 ps, hold +0.6 ps
   * - routing
     - pass: 0 shorts, 0 opens, 0 rule violations (sbf_top_6b: 20 supply shorts)
   * - lvs
     - pass: 0 shorts, 0 opens (sbf_top_6b: one short joining ``VDD``, ``VDD_SW``, ``VSS`` and ``column_in_iq[18]``)
   * - grid, ir, power
     - pass; 386.56 mW for the whole design
   * - lock, size, structure, equiv, design, bench, coverage, gatesim, crossings, placement, rtl, parasitics, corners, constrained, exceptions, sdc, macros, mutants, levels, goals
     - pass; workload 30 taps per lane, 0 dropped samples
   * - clocks
     - fail: ``fft_tvalid_reg/CLK`` at 64.8 ps of slew at TT (limit 60), and 52.6 ps of port skew at SS (limit 50, the register at 587.6 ps against a mean of 535.0 ps); every other clock pin and port register within the limits
   * - electrical
     - fail at FF only: 20 pins over 320 ps, worst ``g_column[0].u_merge/_2485_/A`` at 330.8 ps, all on the 93-pin net ``g_column[0].u_merge/net2581``; none at SS or TT
   * - drc
     - fail: 48 markers of M4.S.2 (M4 spacing 40 nm) on 456 of 2,277 windows, at x = 316.40 and 316.44 um and y = 283.09, 280.78, 278.47 um and on down in steps of 2.304 um

The three misses were read as follows.

- ``fft_tvalid_reg`` stands by its port at the east edge, 137 um from its leaf buffer ``clkbuf_4_10__f_clk_free_3`` (a BUFx16f with four sinks). Its slew comes from the wire: on the flow's extraction a BUFx16f in SLVT gives 63.9 ps, a BUFx24 63.0 ps. A trial on the tree stage (clk_clone_1) copied the leaf buffer of each sink farther than 80 um from it (three sinks) beside that sink, fed from the same net. At global route the register's slew fell from 109.3 to 17.2 ps at SS, but its clock came 40 ps later (682.2 to 722.3 ps) against 14 ps for the mean of the registers on the ports, and hold before repair fell from -7.8 to -21.0 ps (559 hold buffers against 362). The port skew would grow, so the trial was not kept. A leaf near the east edge fed earlier in the tree, or a wider rule for that net, remains to be tried.
- The net ``g_column[0].u_merge/net2581`` (93 pins, driven by a BUFx10) had 307.4 ps at ``_2485_/A`` on the routed database at FF and 330.8 ps after the ECO, which routed it again. The ECO had repaired slew without a margin and found one violation. The top's ECO now repairs slew with a 20% margin, as the partition's does (commit 0ed243e); it was not run again.
- The DRC markers lie in ``u_ant5`` at the partition's x = 132.2 um, the west edge of the sample memory ``u_filter.u_sample_ram_a``, at the pitch of that memory's pins. The memories are empty cells in the GDS, because the kit has no layout for them, so the partition's wires end at pins that have no shape in the GDS. The same spot lies in every copy of the partition, and the partition's own sign-off (so_ant_10) did not draw a window there. Not read further; streaming the memories' pin shapes from their LEF into the GDS is the fix to try.

On final-7's netlist the project's scripts passed (run own_7): the scan shift of the partition's 4 chains and 71 of 71 checks of the top's chains, the UPF check of both levels (292 isolated outputs at the top), the four-state clamp bench (1,319 cycles, 32 beats of antennas 0 to 3, no unknown on 1,311 edges, beat signature 4a625977) and the reset bench (0 of 320 edges), and the 9 proofs of ``make formal``. The drop per rail (``make ir-rails``), the release folder and the measurements were not run on final-7, since a start of the final stage would have rebuilt the ECO that the ECO script's change had made stale.

The misses of so_top_7 taken up (top_9)
---------------------------------------

**Clock of ``fft_tvalid_reg``.** The tree builder's log for the local root ``clk_free_3`` gives the region of its 130 sinks as x 472.3 to 664.7 um and y 144.9 to 167.0 um: the H-tree is laid over that band by the spine, and ``fft_tvalid_reg`` at (672.3, 72.4) um, the one register of that root at the east edge, is left out of the region and hangs on the nearest leaf. Three trials on the clock-stage database of top_7 (``4_place.odb`` of commit cf468fe) were judged by placement estimate at SS, against the mean clock arrival of the 71 gated port registers of the stream (631.6 ps) and the register's own (689.9 ps, 136.7 ps slew):

.. list-table:: Trials on the clock of ``fft_tvalid_reg`` (placement estimate, SS)
   :header-rows: 1

   * - trial
     - arrival (ps)
     - slew (ps)
     - outcome
   * - clk_d50: the tree builder's sink clustering limited to 50 um across (``-sink_clustering_max_diameter 50``)
     - 689.9
     - 136.7
     - no change on ``clk_free_3``, whose H-tree has no leaf clusters; the registers of ``clk_free_0`` came out at 37 to 55 ps of slew against 18 to 21 ps. Not kept
   * - clk_far_1: a BUFx4 or BUFx12 on the leaf's own net, 0.5 or 0.8 of the way to the register
     - 716.1 to 730.7
     - 20.7 to 44.1
     - slew mended, but 26 to 41 ps later than before. Not kept
   * - clk_far_2: a BUFx12 fed from the net of the leaf's parent (``clkbuf_3_5_0``), 0.4 or 0.7 of the way
     - 679.8 and 684.4
     - 38.2 and 22.4
     - 48 to 53 ps after the mean
   * - clk_far_3: a BUFx12 fed from the net of the leaf's grandparent (``clkbuf_1_1_0``), 0.4 or 0.7 of the way
     - 653.4 and 658.6
     - 35.8 and 22.2
     - 22 and 27 ps after the mean; the register ``u_stream.skid_valid_reg`` on the old leaf went from 97.4 to 34.5 ps of slew. Kept at 0.7

The clock stage now gives each register (clock gates excepted) whose clock pin lies over 100 um from its leaf driver a BUFx12 of its own, fed from the net before the leaf's parent, 0.7 of the way from that net's driver to the register (``isolate_far_registers`` in the trunk library, commit c06e02a). On top_7's placement it served ``fft_tvalid_reg`` alone; the next register sink was 57 um from its leaf. The stage's report gave setup -25.4 ps and 364 hold buffers against -26.0 ps and 377 on top_7.

**DRC at the memories' pins.** A trial (gds_pins_1) streamed each memory's LEF pins into its cell of the partition's GDS, on the metal and the pin layer with their labels, and ran sign-off's drc and lvs on that GDS. LVS passed (the memories traced to their pins). DRC failed with 36 markers of M4.S.2 at the west edge of a ``fakeregfile_128x64``: in the kit's LEF each signal pin there (0 to 0.024 um from the edge) stands 24 nm from a power pin that starts at 0.048 um, against 40 nm. The top's 48 markers are the same places seen without the pins' shapes: the end of the partition's wire on the signal pin, 39 nm from the M4 of the grid's via on the power pin. With the memories empty, the partition's own run takes them as their LEF pins and reports neither. The stream was left as it was, and the top's configuration now names the memories' LEF and Liberty, as the sign-off command asks of a black box, so that the top's run can take them as their LEF pins too.

The top was built again from its clock stage in the make_signoff_3 folder (run top_9, commit c06e02a), with the partition's final-6 unchanged; the detailed route and the ECO ran on 12 threads (the Makefile's 7 and 12), since nothing else ran beside them for most of the time.

.. list-table:: Stages of top_9 (started 03:21, seconds from the start)
   :header-rows: 1

   * - stage
     - ended at
     - result
   * - tree and global route
     - 293
     - ``fft_tvalid_reg`` 136.9 um from its leaf, now on a buffer of its own fed from ``clkbuf_1_1_0_clk_free_3``; global route with no overflow, 240,209 um; setup +38.0 ps and hold -7.8 ps before repair, 28 slew and 363 hold buffers
   * - detailed route (12 threads, on the routed partition's abstract)
     - 3,903
     - 0 markers after the fifth pass (960, 617, 26, 0 in the last four); 205,163 um
   * - extraction and ECO (eco-9, 12 threads)
     - 7,922
     - 4 clock drivers over 55 ps at TT upsized, 15 slew buffers (20% margin), 199 hold buffers; 700 nets split on a pin removed and 2,925 nets rerouted; route clean in round 1 (5,198, 515, 435, 15, 2, 2 and 0 markers); 205,169 um
   * - final stage
     - 8,031
     - the flow's final report: setup -1.5 ps at SS from ``fft_tready`` to the clock gate ``u_stream.u_skid_gate``, against the budget's reference register that the final stage picks (as on final-7, where sign-off met setup there), and one pin over the slew limit, ``output2848/A`` at 368.6 ps at SS

The one pin over the slew limit is the input of the output buffer of ``scan_out[28]``, at the east edge 157 um from the clamp gate ``g_column[3].u_clamp/g_bit[69].u_and`` that drives it. On the routed database's extraction it had 243.0 ps at SS; the ECO's route took the net again and left it at 368.6 ps. On the same extraction the merge net that failed at FF in so_top_7 (at ``g_column[0].u_merge/_2485_/A``) had 343.8 ps at SS before the ECO, which the ECO's 20% slew margin mended. The ECO repairs on the routed database's parasitics and cannot see what its own route does, so a last stage (``eco_slew``, ``5_4_eco.odb``, commit f71ac43) was written that reads the ECO's own extraction, repairs slew alone with the same margin, legalizes the new cells and routes the touched nets again, and passes the database through unchanged when no pin is over its limit. Its one run (eco_slew_1, 12 threads) found the one pin, added one buffer and routed 2 nets again, but its detailed route went from 318 markers after the first pass to 307 after the second and past 4,000 at 80% of the third (the ECO's own route had 372 at that point), 60 minutes in, and was stopped by its process group. The stage stays in the flow as ``make eco-slew-sbf_top`` and ``TOP_FINAL_SOURCE=5_4_eco.odb``, out of the chain to the final stage, which again starts from the ECO's database. Why a route of 2 nets on the clean ECO database begins with 318 markers was not found.

The first sign-off run started on final-9 (so_top_9a, with ``--release --record``, which the command refused, and then with ``--record``) was stopped by its process group a quarter of an hour in, once the slew miss was found, and wrote nothing to ``runs/signoff.csv``. When eco_slew_1 was stopped, final-9 was signed off as it is (run so_top_9, below).

Sign-off of top_9 (so_top_9)
----------------------------

``signoff run signoff/sbf_top.toml --record`` ran every check on final-9 with the partition's so_ant_10, fourteen jobs, 4,497 s, beside the project's own scripts. Its verdict is SIGNOFF FAIL: 26 checks passed and drc, clocks and electrical failed. ``runs/signoff.csv`` now holds so_top_9's 15 figures.

.. list-table:: Sign-off so_top_9 on final-9 of the top
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, every mode and corner: setup +25.7 ps, hold +0.7 ps
   * - routing, lvs, grid, ir, power
     - pass; 386.56 mW for the whole design; 205,170 um of signal wire
   * - lock, size, structure, equiv, design, bench, coverage, gatesim, crossings, placement, rtl, parasitics, corners, constrained, exceptions, sdc, macros, mutants, levels, goals
     - pass; workload 30 taps per lane, 0 dropped samples
   * - clocks
     - fail: port skew at SS of ``u_stream.skid_valid_reg/CLK``, 58.0 ps in ``func`` and 51.9 ps in ``func_off`` (limit 50; the register at 592.7 ps against a mean of 534.6 ps); clock slew passes at every pin, ``fft_tvalid_reg`` included
   * - electrical
     - fail at SS and TT: ``output2848/A`` at 368.6 ps and 327.0 ps (limit 320), in every mode; FF passes, and the merge net of so_top_7 passes at every corner
   * - drc
     - fail: the same 48 markers of M4.S.2 as so_top_7, on the same 456 of 2,277 windows

``u_stream.skid_valid_reg`` hangs on the leaf ``clkbuf_4_10__f_clk_free_3``, 57 um away, below four levels of the free tree of column 3 (the flow's extraction at SS: 631.0 ps at the register, against 606.8 ps at ``fft_tvalid_reg`` on its own buffer and 591.0 ps at the gated ``fft_tlast_reg``). On final-7 the same register was within the limit and ``fft_tvalid_reg`` was the latest; the new buffer on the net of ``clkbuf_1_1_0_clk_free_3`` adds to that net's load, and the register passed over the limit by 8 ps. The ungated port registers of the stream need a place in the tree level with the gated ones, not only the one far register.

The DRC markers did not change with the memories' LEF and Liberty named in the top's configuration: the command at the top does not take the memories inside a partition as their LEF pins, as it does in the partition's own run, where the same places lie under the memories' pins and are not reported. The item stands in ``signoff/pending`` as a ``tool:`` row; an own check of the markers' places (each inside a memory's footprint, between its signal pin and its power pin) is not written yet.

On final-9's netlist the project's scripts passed (run own_9): the scan shift of the partition's 4 chains and 71 of 71 checks of the top's chains (clamp register at 1 on all 2,577 cycles), the UPF check of both levels (292 isolated outputs at the top), the four-state clamp bench (1,319 cycles, 32 beats of antennas 0 to 3, no unknown on 1,311 edges, beat signature 4a625977) and the reset bench (0 of 320 edges); the 9 proofs of ``make formal`` passed in a run of their own beside the slew pass. The drop per rail came out as in ir_rails_3 (run ir_rails_4). The release folder and the measurements were not run on final-9.

A ``make image-final-sbf_top`` without the route's thread count of top_9 found the route stage's command changed and started it; it was stopped by its process group 20 seconds in, but the stage had already removed ``5_2_route.odb``, and its log now holds only that start. The figures of top_9's route above were read before. The ECO's and the final databases were untouched, and the layout picture of final-9 (since replaced by that of final-10b) was rendered from the final DEF with the flow's renderer directly.

The misses of so_top_9 taken up (top_10)
----------------------------------------

**Port skew of the stream's ungated register.** On top_9's clock-stage database (placement estimate, SS; mean of all 4,141 register clock pins 591.7 ps), ``u_stream.skid_valid_reg`` was at 671.6 ps, 57 um from its leaf on the free tree of column 3, whose root ``clk_free_3`` stands at the column's tap by the spine. Trials (clk_far_4) moved it to a buffer of its own: fed from the leaf's grandparent's net 0.7 of the way, as the rule of top_9 did for ``fft_tvalid_reg``, it came to 645.8 ps; fed beside the stream's clock gate from the gate's own clock net, 537.3 ps; fed from ``clk_free_3`` with one BUFx12 at 0.15, 0.4, 0.55 and 0.7 of the way, 573.3 to 569.0 ps, but with 86.6 ps of clock slew at TT for the nearest place (limit 60) and up to 11 ps later arrivals at the column's merge registers for the further ones, whose long wire loads the root net. Two BUFx12 from the root, one beside its driver (0.1) and one at 0.7, gave 595.0 ps and 19.4 ps of slew at TT, ``fft_tvalid_reg`` 634.8 ps (658.6 ps on its old buffer), and moved the merge registers by 3 ps. The clock stage now serves every register over 50 um from its leaf so (commit a2eda58); on top_9's placement those are the two registers of the stream, and the next is 47 um from its leaf.

**Slew after the ECO's route.** The net to ``scan_out[28]``'s output buffer did not change its route in eco-9: its resistance in the ECO's extraction equals that on the routed database (4,676 ohm), and its capacitance rose from 21.9 to 30.3 fF, 8.4 fF of it coupling to ``net3826``, the new net that the ECO's slew repair made when it buffered the neighbouring net to ``scan_out[21]``'s output buffer (``wire3827``). The long scan outputs of column 3 run as one bundle to the north-east corner. The ECO's slew margin went from 20% to 30%, which repairs every net over 224 ps at SS on the routed database (commit a2eda58).

**The DRC markers.** ``make measure-drc-pins`` now stands in for the ``tool:`` row (run drc_pins_1, above in the open items).

The top was built again from its clock stage (run top_10, commits a2eda58 to 33b7427), with the partition's final-6 unchanged, route and ECO on 12 threads.

.. list-table:: Stages of top_10
   :header-rows: 1

   * - stage
     - time
     - result
   * - tree
     - 81 s
     - ``fft_tvalid_reg`` (136.9 um) and ``u_stream.skid_valid_reg`` (56.8 um) each on two buffers from ``clk_free_3``; 377 hold buffers; by placement estimate at SS ``u_stream.skid_valid_reg`` 595.0 ps and ``fft_tvalid_reg`` 634.8 ps against a mean of 591.6 ps, clock slew 23.4 and 24.6 ps
   * - global route
     - 261 s
     - no overflow, 240,251 um; setup +42.8 ps and hold -17.0 ps before repair, 27 slew and 518 hold buffers (363 on top_9); by path class 895 hold buffers in the two stages: 290 scan shift, 475 functional, 125 ports, 5 partition pins
   * - detailed route
     - 3,281 s
     - 0 markers
   * - extraction and ECO (eco-10)
     - 3,263 s
     - 65 slew buffers (30% margin) and 129 hold buffers; 703 nets split on a pin removed and 2,731 nets rerouted; route clean in round 1 (6,187, 596, 468, 13, 3, 3 and 0 markers); setup +16.9 ps on the ECO's extraction
   * - final stage and GDS
     - 147 s
     - final-10

Sign-off of final-10 (run so_top_10, ``--record``, fourteen jobs) was stopped by its process group in its drc, 25 minutes in, once every other check had ended, so that the fixes below could run on the whole machine; it wrote no figure to ``runs/signoff.csv``. Of the checks that ended, 23 passed and three failed (drc, levels and goals had not ended):

.. list-table:: Misses of so_top_10 on final-10
   :header-rows: 1

   * - check
     - miss
   * - clocks
     - port skew at SS: ``u_power/power_good_reg`` 59.4 ps after the mean of 537.3 ps (54.1 ps in ``func_off``), with ``pwr_off_ack_reg`` and ``off_request_reg``, 3 of 76 port registers; ``u_stream.skid_valid_reg`` at 543.4 ps (6.1 ps after the mean, 58.0 ps in so_top_9) and ``fft_tvalid_reg`` at 585.1 ps (47.8 ps)
   * - slack
     - hold at FF in every mode: -7.4 ps from ``g_column[1].u_merge/u_output.skid_data[16]_reg`` to ``east_beat[16]_reg``, 69 endpoints, all ``east_beat`` registers of column 1's merge node; setup passes
   * - electrical
     - slew at SS: ``wire2995/A`` 355.0 ps and ``output2857/A`` 321.8 ps (limit 320), both driven by BUFx2 repeaters that the ECO's slew repair put at the start of a long wire (``wire3983``, ``wire4043``)

The registers of ``u_power`` hang on the free tree of column 3, whose root now also drives the first of the stream registers' buffers; at so_top_9 they were under 584.4 ps. The ``east_beat`` registers of column 1 take their clock through the merge node's main clock gate, which the clock stage hung on column 2's tap by its place between the two taps, 95 ps after their launching registers' clock through column 1's tap; the ECO's hold repair met them with its 5 ps margin on the routed database's parasitics, and the ECO's own route took 12 ps of it.

The project's scripts passed on final-10 (run own_10): the scan shift of 4 and 71 of 71 checks, the UPF check of both levels, the four-state clamp and reset benches and the 9 proofs of ``make formal``.

The last fixes (eco_fix_1, top_10b)
-----------------------------------

On the ECO's own extraction of final-10 the flow's figures equalled sign-off's: 355.0 and 321.8 ps at the two pins, hold -7.4 ps at FF, ``u_power/power_good_reg`` 62.9 ps after the mean (sign-off 59.4). The slew-only stage of top_9 became ``eco_fix`` (``make eco-fix-sbf_top``, ``5_4_eco.odb``, commit of this section): on the ECO's extraction it moves each port register over 50 ps after the mean clock arrival at SS to the net above its leaf, repairs slew with a 20% margin and hold with 10 ps, removes the wires split on a pin as the ECO does, and routes the touched nets again. The port registers are those on paths from the data inputs and to the data outputs, scan, clocks and resets aside; the stage found 76, the count that sign-off gives.

.. list-table:: eco_fix_1 on final-10's ECO database (12 threads, 2,660 s)
   :header-rows: 1

   * - step
     - result
   * - port registers
     - ``u_power/off_request_reg``, ``power_good_reg`` and ``pwr_off_ack_reg`` (62.3 to 62.9 ps after the mean) moved from ``clknet_4_0__leaf_clk_free_3`` to ``clknet_3_0_0_clk_free_3``
   * - repair
     - 6 slew buffers on 4 nets; 298 hold buffers for 75 endpoints
   * - route
     - 673 nets split on a pin removed and 2,089 nets rerouted; clean in round 1 (2,746, 356, 296, 3 and 0 markers)
   * - after, on its own extraction
     - no pin over its slew limit; hold +9.6 ps; setup +20.9 ps; no port register over 50 ps from the mean

Its first start was stopped by its process group three minutes in: it took the first pin of a path to an output as the register, and found only the two port registers of ``u_power`` that capture inputs. Its slew-only form eco_slew_1 had routed without removing the wires split on a pin and diverged; with them removed the route converged as the ECO's does. The final stage, the GDS and the top's views were made from ``5_4_eco.odb`` (final-10b).

Sign-off of final-10b (so_top_10b)
----------------------------------

``signoff run signoff/sbf_top.toml --record`` on final-10b with so_ant_10 (fourteen jobs, 6,894 s, with the project's scripts beside it) gave SIGNOFF OPEN: 28 checks passed and drc is open on its pending ``tool:`` row (the same 48 M4.S.2 markers inside ``u_filter.u_sample_ram_a`` of partitions 3 to 7; ``make measure-drc-pins`` placed all 48 between a memory's signal pin and its rail, run drc_pins_2). Setup +13.5 ps, hold +9.6 ps at FF, electrical and clocks pass at every corner: at SS ``u_stream.skid_valid_reg`` is 3.8 ps, ``u_power``'s three port registers 30.4 ps and ``fft_tvalid_reg`` 45.6 ps after the mean of 536.4 ps. Power 386.6 mW, 205,860 um of wire, 2,883.5 um2 of cells. ``runs/signoff.csv`` holds its figures. The scan shift, UPF and four-state scripts passed on its netlist (own_10b) and the drop per rail is as in ir_rails_4 (ir_rails_5). ``make release`` stopped, since the top's report says OPEN. ``signoff run --release`` was not run on final-10b.

Merge nodes on one tap (trials clk_col_1 and clk_col_2)
-------------------------------------------------------

The clock stage hangs each of ``clk``'s loads on the tap nearest to it, so a merge node placed between two taps can have its main gate on one tap and its free registers on the other, as column 1's had on final-10 (Sign-off of final-10, 95 ps between launch and capture). Two ways of keeping each merge node on one tap were tried on top_10's placement (``4_place.odb``), running the clock stage alone with two threads into a folder of their own and reading the latencies on its placement estimate at SS. Neither was taken into the flow, which still takes the nearest tap per load.

.. list-table:: Clock stage of top_10 and the two trials (placement estimate)
   :header-rows: 1

   * - run
     - rule
     - top registers at SS
     - hold buffers
     - registers on buffers of their own
     - worst setup slack after repair
   * - top_10
     - nearest tap per load
     - 558.3 to 662.2 ps, mean 599.4
     - 377
     - 2
     - -26.1 ps
   * - clk_col_1
     - merge node of column c on tap c
     - 563.0 to 716.4 ps, mean 611.2
     - 237
     - 12
     - +0.7 ps
   * - clk_col_2
     - merge node on the tap nearest the middle of its loads
     - 523.8 to 663.2 ps, mean 588.5
     - 611
     - 4
     - +2.5 ps

The placer puts the merge nodes of columns 0 and 2 beside the taps of columns 1 and 3, towards the node that they feed. In clk_col_1 those nodes hang from the tap 163 um to their west; the free tree of column 0 then spans both columns, ten of the nodes' registers needed buffers of their own, and the latest top registers (column 0's node, the decoder and the broadcast pipeline, 711 to 716 ps) came 54 ps after top_10's latest, against the aim of 700 ps for the whole design. In clk_col_2 the nodes of columns 0 and 1 share tap 1 and those of columns 2 and 3 share tap 3, so each partition's outputs to a node on the other tap and the chain from column 1 to column 2 cross between taps, and hold repair added 611 buffers against 377. The hold miss of final-10 was closed by the last-fix stage instead (The last fixes). A rule that would serve both, such as placing each merge node at its own column's tap before the tree is built, was not tried.
