Open items
==========

Each item is listed with one line in the README. Runs are named as in the table of runs.

Top of the rebuild
------------------

The rebuilt top is not signed off. Its whole sign-off run on final-11 (so_top_12, in make_signoff_5) gives SIGNOFF OPEN: 28 checks pass (setup +25.9 ps, hold +9.2 ps, clocks, electrical, routing, LVS, power, IR, levels and goals), and drc is open on the ``tool:`` row of M4.S.2 alone, with the same 48 markers as on so_top_9, so_top_10b and so_top_11_drc, at a memory's signal and power pins inside the partitions, which the partition's own run takes as the memory's LEF pins and does not report. Naming the memories' LEF and Liberty in the top's configuration did not change that, so the item stands as a ``tool:`` row. The project's own check ``make measure-drc-pins`` (``flow/measure/drc_memory_pins.py``) stands in for that rule. It maps each M4.S.2 marker of the top's report through the partitions' and memories' placements into the memory's own frame, and it passes only if the marker lies within the y span of one of the memory's M4 signal pins and of one of its M4 rails, at their ends, where the kit's LEF leaves 24 nm between them. It placed all 48 markers of so_top_12 (measure_12) and of so_top_11_drc (drc_pins_5), and with one marker planted away from the memories (``make measure-drc-pins-fault``) it failed. It judges only the windows that the deck ran on. A second draw of windows on final-11 (so_top_12_drc2, seed 2) gave 82 M4.S.2 markers and no other failing rule, and the own check placed all 82 (drc_pins_6). The release bars on final-11 (so_top_12_release) fail on this drc item alone, with 29 checks passed and the record within 2%. ``make release`` packed the top on the OPEN verdict of so_top_12, with ``open.txt`` naming the row (release_3). The whole run so_top_13 of make_signoff_6, from a clean checkout with signoff 1.6d, gives the same verdict on the same 48 markers, all placed by the own check (measure_13). The last signed-off top is so_top_6, on eco-4 and the old outline.

Top DRC by sample
-----------------

The sign-off DRC of the top judges the windows that the check draws with its seed, 456 of 2,277 on final-11 (so_top_11_drc, so_top_12, and another draw in so_top_12_drc2): 483 of 2,414 on eco-4, 456 of 2,277 on the rebuilt outline (so_top_7, so_top_9). so_top_6 (default seed) and so_top_6_drc2 (seed 2) passed on two such draws of eco-4, so roughly two thirds of the die have not been judged by the deck. On final-10b a second draw (so_top_10b_drc2, seed 2) judged another 456 windows: every rule but M4.S.2 passed, and all 82 M4.S.2 markers lay at a memory's signal pin beside its rail (drc_pins_3). A third draw (so_top_10b_drc3, seed 3) gave the same with 78 markers (drc_pins_4). How far the three draws overlap was not counted, so at most 1,368 of the 2,277 windows of final-10b have been judged.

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

Stitching the chains in the order of the tree cut the hold buffers of the top by 89% (808 on final-11 against the 7,221 that the old top's tree stage alone added) but those of the partition by 57% (2,424 on final-7 against 5,655 on final-4), short of the three quarters aimed at (run measure_11; 1,983 and 65% on final-6). Of the partition's 2,424, only 103 sit on scan shift paths. The rest serve functional paths (1,811), ports (267) and memory inputs (243), where the flow's margins at global route (10 ps of hold margin and 25 ps of hold uncertainty at the memories' clock pins) set the count. Moving those repairs to the partition's post-route ECO, which now works, was not tried.

Size
----

The whole design has 460,212 synthesized and 479,939 routed cells (8 x 57,918 + 16,595, final-7 and final-11 in so_ant_11 and so_top_11), about 2.2 times the requirements' estimate of 222,000. The table of the specification (Array schedule, section Lane array, run size_1) puts the largest share in the lane array's eight multipliers and the packers. Three lanes would save 2,645 cells a partition with packers of three full words.
