Open items
==========

Each item is listed with one line in the README. Runs are named as in the table of runs.

Sign-off in one command
-----------------------

``make signoff`` has not yet run from a clean checkout to its end as one command. make_signoff_3 (Closure rebuild record, section make signoff (make_signoff_3)) stopped at the top's placement on views that had lost the arcs of the gated scan outputs, and was finished by hand in the same folder in the order of the Makefile that the fixes led to. The partition routed more slowly on this machine (4,465 s against 2,023 s), so the build of both levels took longer than make_signoff_2's 2 h 21 min, and the whole time of one command within 5 hours is not shown. The top's sign-off ran without drc, and its drc in a run of its own.

The parts measured since then put one command at about 6 h 20 min on this machine (22,775 s), against the 5 hours asked for. The table adds the stages on the longest path, each from the run named, in the Makefile's order. The partition's sign-off, the top's tree and global route and the project's scripts run beside this path and are left out.

.. list-table:: Longest path of make signoff from its measured stages
   :header-rows: 1

   * - stage
     - run
     - seconds
     - ends at
   * - partition from synthesis through its detailed route
     - make_signoff_3
     - 6,384
     - 6,384
   * - top detailed route (12 threads)
     - top_10
     - 3,281
     - 9,665
   * - top extraction and ECO (eco-10)
     - top_10
     - 3,263
     - 12,928
   * - top last fixes (eco_fix_1)
     - eco_fix_1
     - 2,660
     - 15,588
   * - top final stage, GDS and views (5_4_eco.odb at 12:23:05, last view at 12:27:58)
     - eco_fix_1
     - 293
     - 15,881
   * - top sign-off, of which drc 4,196 s
     - so_top_10b
     - 6,894
     - 22,775

Three cuts rest on the records, and none was tried as a whole command. The top's detailed route waits for the partition's routed abstract, because a route on the clock-stage abstract met the partition's wires in the ECO (Closure rebuild record, eco-5 of the top), so starting it beside the partition's route would save up to about 3,500 s only with the partition's wires kept out of the strips that the top uses at the partitions' edges. Read from final-10b's DEF (run over_1, a count of the top's routed wires by layer within each partition's outline), the top lays 2,373 um of M2, 1,448 um of M4 and 906 um of M6 over the partitions, all of it within 2.16 um of the pin edge (the partitions' core margin), 625 um of M3 (48 um in that strip) and 47 um of M5. A cover abstract that blocks M2 to M5 over the whole partition would take that strip from the top as well, so the partition's router would have to leave the strip to the top instead, which needs the partition to be routed again. The last-fix stage repeats the ECO's extraction, legalization and route for about 2,100 nets, and a single ECO that repairs on its own route's extraction would save most of its 2,660 s. The top's sign-off is the command's own time, with its drc as the floor.

Top of the rebuild
------------------

The rebuilt top is not signed off. final-10b (top_10 from its clock stage with the stream's far registers on two buffers from their tree's root, finished by the last-fix stage eco_fix) passes every check but drc in so_top_10b (SIGNOFF OPEN, 28 passed; Closure rebuild record, sections The misses of so_top_9 taken up, The last fixes and Sign-off of final-10b). The DRC reports the 48 M4.S.2 markers at a memory's signal and power pins inside the partitions, which the partition's own run takes as the memory's LEF pins and does not report; naming the memories' LEF and Liberty in the top's configuration did not change that, so the item stands as a ``tool:`` row. The project's own check ``make measure-drc-pins`` (``flow/measure/drc_memory_pins.py``) stands in for that rule: it maps each M4.S.2 marker of the top's report through the partitions' and memories' placements into the memory's own frame and passes only if it lies within the y span of one of the memory's M4 signal pins and of one of its M4 rails, at their ends, where the kit's LEF leaves 24 nm between them; on so_top_9 and so_top_10b it placed all 48, and with one marker planted away from the memories (``make measure-drc-pins-fault``) it failed. It judges only the windows that the deck ran on. The release bars (so_top_10b_release) passed 29 checks on final-10b and failed on this drc item alone, and the hand-off pack (release_2) lists it in its ``open.txt``. The last signed-off top is so_top_6 on eco-4 and the old outline.

Top DRC by sample
-----------------

The sign-off DRC of the top judges the windows that the check draws with its seed: 483 of 2,414 on eco-4, 456 of 2,277 on the rebuilt outline (so_top_7, so_top_9). so_top_6 (default seed) and so_top_6_drc2 (seed 2) passed on two such draws of eco-4, so roughly two thirds of the die have not been judged by the deck. On final-10b a second draw (so_top_10b_drc2, seed 2) judged another 456 windows: every rule but M4.S.2 passed, and all 82 M4.S.2 markers lay at a memory's signal pin beside its rail (drc_pins_3). A third draw (so_top_10b_drc3, seed 3) gave the same with 78 markers (drc_pins_4). How far the three draws overlap was not counted, so at most 1,368 of the 2,277 windows of final-10b have been judged.

Crossing FIFO and short resets
------------------------------

A pulse of ``dfe_rst_n`` shorter than a cycle of ``clk``, while the crossing is still leaving an earlier reset, lets its read side leave its wait on the held flag of the earlier reset and replay up to 15 stale slots (the control of ``crossing_full`` in ``tests/formal/``). The interface therefore sets a minimum assertion width of 8 cycles of ``clk`` for ``rst_n`` and ``dfe_rst_n`` (Interface, section Resets, and Integration notes, section Resets), under which ``crossing_replay`` proves that no slot is replayed or written over, with a control that replays without it. A read side that waits for the flag of the current reset would need no minimum width. That is an RTL change after the freeze and was not made.

Mutant survivors
----------------

The partition passes the mutant check with 28 of 30 and 17 of 20 in control logic (so_ant_6), and the top with 26 of 30 and 18 of 20 (mut_top_1). Three of the partition's five survivors and five of the top's six are proved by ``make formal`` to change no output of their module in the environment that their level gives it, the crossing's for resets of at least 8 cycles of ``clk``. The partition's survivors 94 (``sbf_output``) and 100 (``sbf_packer``) only move the cycle in which a beat leaves, and the top's survivor 21, in the merge node of column 0, only changes the order of beats of antennas 0 and 4. The specification and the interface leave both free, so no test written from them catches these survivors (``tests/formal/README.md``).

Views against flat timing
-------------------------

Flat timing of eco-4 with final-4 passed at every corner with 3.5 ps of hold slack between the levels at FF, against the 13 ps or more that sign-off gives the same outputs through the partition's fast view. The views read the partitions' pins more kindly than the flat netlist, so the top's repairs keep extra hold uncertainty at the partitions' pins (20 ps at global route and in the ECO).

Four-state simulation of routed partitions
------------------------------------------

The four-state benches run the routed top netlist with the partitions as RTL. With the routed partition netlist in all eight copies (fs_net_4, fs_net_5) the run is about 14 times slower, and unknowns appear that gate-level four-state simulation makes and hardware does not: scan chains that ended on flip-flops without reset (gated since make_signoff_3, not run again with partition netlists), and a bit of the scheduler's decimation counter that is loaded through logic which ANDs it with its own complement (``tests/fourstate/README.md``).

Hold buffers
------------

Stitching the chains in the order of the tree cut the hold buffers of the top by 82% (1,322 on final-10b against the 7,221 that the old top's tree stage alone added) but those of the partition by 65% (1,983 on final-6 against 5,655 on final-4), short of the three quarters aimed at (run measure_10b). Of the partition's 1,983, only 94 sit on scan shift paths. The rest serve functional paths (1,265), ports (432) and memory inputs (192), where the flow's margins at global route (10 ps of hold margin and 25 ps of hold uncertainty at the memories' clock pins) set the count. Moving those repairs to the partition's post-route ECO, which now works, was not tried.

Size
----

The whole design has 451,420 synthesized and 468,625 routed cells (8 x 56,440 + 17,105, final-6 and final-10b in so_ant_10 and so_top_10b), about 2.1 times the requirements' estimate of 222,000. The table of the specification (Array schedule, section Lane array, run size_1) puts the largest share in the lane array's eight multipliers and the packers. Three lanes would save 2,645 cells a partition with packers of three full words.
