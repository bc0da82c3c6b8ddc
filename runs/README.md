# Runs

Each row is one run of the flow that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the memories' 10% derate and 30 ps of setup uncertainty. WNS and TNS are in ps, areas in um2. A record of each run is in the file named in the last column.

| run | level | stage reached | WNS | TNS | hold WNS | overflow | DRC | cell area | record |
|---|---|---|---|---|---|---|---|---|---|
| place-1 | sbf_antenna | placement | -1205 | -3,475,368 | not timed | not routed | not run | 7,112 | place.rst |
| place-2 | sbf_antenna | placement | +98 | 0 | not timed | not routed | not run | 7,394 | place.rst |
| place-3 | sbf_antenna | placement, one tie cell a load | +98 | 0 | not timed | not routed | not run | 7,407 | sbf_antenna_route.rst |
| clock-1 | sbf_antenna | clock tree, repair | +80 | 0 | +10 | not routed | not run | 7,997 | place.rst, sbf_antenna_route.rst |
| clock-2 | sbf_antenna | clock tree, repair, one tie cell a load | +80 | 0 | +10 | not routed | not run | 8,011 | sbf_antenna_route.rst |
| grt-1 | sbf_antenna | global route, repair | +37 | 0 | +10 | 0 | not run | 8,016 | sbf_antenna_route.rst |
| route-1 | sbf_antenna | detailed route, third pass unfinished | not timed | not timed | not timed | 0 | 2,232 router markers | 8,016 | sbf_antenna_route.rst |
| place-4 | sbf_antenna | placement at density 0.52 | +61 | 0 | not timed | not routed | not run | 7,417 | sbf_antenna_route.rst |
| clock-3 | sbf_antenna | clock tree, repair | +37 | 0 | +10 | not routed | not run | 8,040 | sbf_antenna_route.rst |
| grt-2 | sbf_antenna | global route with per-layer adjustments, repair | +21 | 0 | +10 | 0 | not run | 8,040 | sbf_antenna_route.rst |
| route-2 | sbf_antenna | detailed route, seven passes | not timed | not timed | not timed | 0 | 0 router markers | 8,040 | sbf_antenna_route.rst |
| final-2 | sbf_antenna | fill, extraction, GDS, views | +48.7 | 0 | -7.5 | 0 | 0 (signoff drc, routing) | 8,040 | sbf_antenna_route.rst |
| eco-1 | sbf_antenna | post-route ECO, stopped by DRT-1231 | +48.7 before | 0 | -7.5 before | 0 | 575 router markers when it stopped | not written | sbf_antenna_route.rst |
| place-5 | sbf_antenna | placement on the grid with M5 every 2.7 um | +80.7 | 0 | not timed | not routed | not run | 7,416 | sbf_antenna_route.rst |
| clock-4 | sbf_antenna | clock tree, repair | +56.2 | 0 | +10 | not routed | not run | 8,001 | sbf_antenna_route.rst |
| grt-3 | sbf_antenna | global route, repair | +26.2 | 0 | +10 | 0 | not run | 8,013 | sbf_antenna_route.rst |
| route-3 | sbf_antenna | detailed route, seven passes, 106 min | not timed | not timed | not timed | 0 | 0 router markers | 8,013 | sbf_antenna_route.rst |
| eco-2 | sbf_antenna | post-route ECO, stopped by DRT-1231 on two pins | +53.7 before | 0 | -4.5 before | 0 | 775 router markers when it stopped | not written | sbf_antenna_route.rst |
| final-3 | sbf_antenna | fill, extraction, GDS, views, from route-3 without the ECO | +53.7 | 0 | -4.5 | 0 | 0 (signoff drc, routing) | 8,013 | sbf_antenna_route.rst |
| eco-3 | sbf_antenna | post-route ECO with slew margin and reroute of DRT-1231 nets; each of its rounds stopped with DRT-1231 in the third pass, stopped in round 3 | +53.7 before | 0 | -4.5 before | 0 | 713 (round 1), 1,400 (round 2) when they stopped | not written | sbf_antenna_route.rst |
| eco-4 | sbf_antenna | post-route ECO with a site free beside each new cell; stopped with DRT-1231 on the same two pins in the third pass of round 1 | +53.7 before | 0 | -4.5 before | 0 | 717 after pass 2 | not written | sbf_antenna_route.rst |
| grt-4 | sbf_antenna | global route from clock-4 with margins: 25 ps hold uncertainty at the memories' clock pins, 20% slew margin, three clock drivers upsized | +26.2 | 0 | +10 (with the margins) | 0 | not run | 8,068 | sbf_antenna_route.rst |
| route-4 | sbf_antenna | detailed route, seven passes, 7,943 s beside the top's route | not timed | not timed | not timed | 0 | 0 router markers | 8,068 | sbf_antenna_route.rst |
| final-4 | sbf_antenna | fill with SLVT fillers, extraction, GDS, views, from route-4 | +51.3 | 0 | +4.4 | 0 | 0 (signoff drc, routing) | 8,068 | sbf_antenna_route.rst |
| place-6 | sbf_antenna | placement on the rebuild's outline (151.092 x 151.200 um) | not timed | not timed | not timed | not routed | not run | 7,414.6 | closure_rebuild.rst |
| clock-5 | sbf_antenna | clock tree, chains stitched in tree order, repair: 1,187 hold buffers | +79.0 | 0 | +10 | not routed | not run | 7,739.3 | closure_rebuild.rst |
| grt-5 | sbf_antenna | global route, repair: 754 hold buffers, M2 46.8% | +51.4 | 0 | +10 (with the margins) | 0 | not run | 7,795.2 | closure_rebuild.rst |
| route-5 | sbf_antenna | detailed route in make_signoff_2, five passes, 2,023 s on eight threads | not timed | not timed | not timed | 0 | 0 router markers | 7,795.2 | closure_rebuild.rst |
| eco-5 | sbf_antenna | post-route ECO: 41 hold and 5 slew buffers, 124 split nets and 704 nets rerouted, one round, 1,645 s | +77.5 before | 0 | +3.1 before, with the margins | 0 | 0 router markers | 7,799.6 | closure_rebuild.rst |
| final-5 | sbf_antenna | fill, extraction, GDS, views from eco-5 | +77.0 | 0 | +9.1 | 0 | 0 (signoff drc, routing) | 7,799.6 | closure_rebuild.rst |
| tclk_4 | sbf_top | designed clock tree on eco-4's placement | +13.4 | 0 | not routed | not routed | not run | 2,804.4 | sbf_top_clock.rst |
| route-5 | sbf_top | rebuild in make_signoff_2 on the partition's clock-stage views, seven passes, 2,077 s on seven threads | +39.9 (global route) | 0 | not timed | 0 | 0 router markers | 2,826.3 at global route | closure_rebuild.rst |
| eco-5 | sbf_top | post-route ECO on route-5 with final-5's views: 123 hold buffers, 6 clock drivers upsized, 2,094 nets, then 620 split nets; stalled at 925 markers | +41.5 before | 0 | +7.9 before | 0 | 925 router markers | not judged | closure_rebuild.rst |
| route-2 | sbf_top | from synthesis on the views of final-2, new grid and reset constraints; route in four passes, fill without the ECO | +7.5 | 0 | -17.6 | 0 | 0 router markers | 3,405 | sbf_top_route.rst |
| eco-1 | sbf_top | post-route ECO on route-2 with final-3's abstract and views, outputs of the switched row unbuffered; fill, GDS | +23.1 | 0 | -0.4 | 0 | 0 router markers | 3,447 | sbf_top_route.rst |
| route-3 | sbf_top | from synthesis on final-3's abstract and views, 20 ps hold uncertainty at the partitions' clock pins and 20% slew margin; route in five passes, 8,900 s; fill on final-4's abstract and views | +48.6 | 0 | -25.5 (SS, fft_tready to fft_tvalid_reg) | 0 | 0 router markers | 3,465 | sbf_top_route.rst |
| eco-2 | sbf_top | post-route ECO on route-3 with final-4's abstract, constraints read after the extracted parasitics: 56 hold buffers, 2 clock drivers upsized, 619 nets rerouted; lost with its machine in the second pass of its route | +48.6 before | 0 | -25.5 before | 0 | 1,334 after pass 1 | not written | sbf_top_route.rst |
| route-4 | sbf_top | from synthesis on final-4's abstract and views, constraints read again at global route, 25 ps at the registers of the budgeted inputs, one clock driver upsized; route in seven passes, 4,559 s on fourteen threads | +40.4 (so_top_4) | 0 | -30.7 (FF, shift, scan_in[32]) | 0 | 0 router markers | 3,483 | sbf_top_route.rst |
| eco-3 | sbf_top | post-route ECO on route-4, constraints after the extracted parasitics: 244 hold buffers, one slew buffer, 1,544 nets unrouted; route stopped in its first pass to land | +39.3 before | 0 | -30.7 before, with the ECO's margins | 0 | not finished | not written | sbf_top_route.rst |
| eco-4 | sbf_top | post-route ECO on route-4 with 20 ps of hold uncertainty at the partitions' clock pins and 18 ps at the registers they feed: 886 hold buffers, one slew buffer, 8,110 nets rerouted in four passes (6,011, 846, 603, 0), 7,076 s on ten threads; fill, GDS (a first run on fourteen threads, 5,630 s, was deleted by a make call with another thread count) | +20.5 (so_top_5) | 0 | +1.8 (FF) | 0 | 0 router markers | 3,548 | sbf_top_route.rst |
| place-1 | sbf_top | placement | -1076 | -663,370 | not timed | not routed | not run | 2,674 | place.rst |
| route-1 | sbf_top | clock tree with grouped sinks, global and detailed route, fill, on views of the placed partition | +46.6 | 0 | -18.2 | 0 | 0 router markers | 3,405 | sbf_top_route.rst |
| place-2 | sbf_top | placement | +9.7 | 0 | not timed | not routed | not run | 2,205 synthesized | place.rst |

Sign-off runs of the RTL and bench:

| run | level | checks | result |
|---|---|---|---|
| so_top_bench | sbf_top | design, bench | pass, 12 runs, load_taps_per_lane 30, dropped_samples 0 |
| t2_mut_ant | sbf_antenna | mutants | 28 of 30, 17 of 20 control |
| t2_mut_top | sbf_top | mutants | 25 of 30 (fail), 18 of 20 control |
| mut_top_1 | sbf_top | mutants, default seed, two jobs | pass: 26 of 30, 18 of 20 control; six survivors, five proved harmless at module level (`tests/formal/README.md`); 1,904 s |
| ci/sbf_top | sbf_top | lock, design, bench, mutants | mutants pass once the idle-RAM survivor was set aside by rule and redrawn |
| t2_cov | sbf_top | coverage | lines 100% (1,027), branches 99.5% (405 of 407) |
| cov_ant | sbf_antenna | coverage | lines 100%, branches 100% |
| cov_top | sbf_top | coverage | lines 100%, branches 99.5% |
| so_ant_full | sbf_antenna | every check, on final-2 | fail: 23 passed, failed structure (unread test_mode), slack (hold -7.5 ps at FF), clocks (slew 71 ps at TT), ir (0.72% VDD, 0.68% VSS), record |
| so_ant_full2 | sbf_antenna | every check, on final-2, with --record | see sbf_antenna_route.rst, Final database and sign-off |
| so_ant_3 | sbf_antenna | every check, on final-3, with --record | fail: 23 passed, ir within its share (0.34% VDD, 0.33% VSS) but failed on its two stale pending rows, electrical failed (4 data pins over 320 ps at SS), slack and clocks open |
| so_top_1 | sbf_top | every check, on route-2 with the partition final-2, with --record | fail: 25 passed (DRC, routing and LVS among them), failed crossings (none listed yet), slack (hold), electrical (slew on 7 pins) and levels; see sbf_top_route.rst, Sign-off |
| so_top_1_ir | sbf_top | power, ir, crossings and levels, with the crossings listed and the partition's power from so_ant_full2 | power 388.9 mW, drop 1.16% VDD, 1.16% VDD_SW, 1.19% VSS (limit 1.8%); crossings pass; levels fails, since the partition's run failed |
| so_top_2 | sbf_top | every check, on eco-1 with final-3 as the partition, with --record | killed by the kernel for memory after 25 checks: 21 passed, slack (hold -0.4 ps at FF on one endpoint) and electrical (one pin, 327.5 ps) open, macros failed (stale abstract libraries, fixed) and routing failed (8 supply shorts with final-3 obstructions); DRC, LVS, levels and record not run; see sbf_top_route.rst |
| so_top_2_macros | sbf_top | macros, on eco-1's final database with one partition abstract | pass |
| so_ant_4 | sbf_antenna | every check, on final-4, with --record | stopped after 20 minutes: slack, clocks and electrical passed every item and failed only on their six pending rows, which were removed |
| so_ant_5 | sbf_antenna | every check, on final-4, with --record | SIGNOFF PASS: 27 passed; setup +51.3 ps, hold +4.4 ps, clock slew 49.1 ps, IR 0.34% and 0.33%; 36 minutes on eight jobs |
| so_top_3 | sbf_top | every check but drc, design, bench, mutants and coverage, on route-3 finished on final-4 | 18 passed (LVS, IR 1.19% at most, crossings, power among them); slack open (hold -25.9 ps at SS on up to 10 endpoints), clocks failed (61.4 ps on 2 pins at TT), electrical failed only on a stale pending row; routing and levels did not end before the machine was replaced |
| so_ant_6 | sbf_antenna | every check, on final-4 rebuilt from the committed files on a new machine, with --record | SIGNOFF PASS: 27 passed, the figures of so_ant_5 to the digit (runs/signoff.csv unchanged); mutants 28 of 30 and 17 of 20 in control logic; 34 minutes on eight jobs |
| so_top_4 | sbf_top | every check but drc, design, bench, mutants and coverage, on route-4 with final-4 | 16 passed (LVS, routing, crossings, grid among them); clocks and routing failed only on pending rows with nothing under them (clock slew 35.1 ps); electrical failed (2 pins at 330.4 ps); slack open (hold -30.7 ps at FF on up to 41 endpoints); power, ir and levels could not read the partition's report; 28 minutes on ten jobs |
| so_top_4b | sbf_top | power, ir and levels on route-4, with the partition's report linked to so_ant_6 | power 389.6 mW, drop 1.16% VDD_SW, 1.16% VDD, 1.19% VSS (limit 1.8%); levels read the partition's PASS and failed only on its stale pending row, which was removed |
| so_top_4_drc | sbf_top | drc on route-4, five jobs beside the ECO's route | stopped after 83 of 483 windows in 50 minutes, no result |
| so_top_5_drc | sbf_top | drc on eco-4, thirteen jobs | stopped after 151 of 483 windows in 50 minutes, no result |
| so_top_5 | sbf_top | every check but drc, on eco-4 with final-4, twelve jobs, 30 minutes, with --record | 26 passed; slack and electrical passed every item and failed only on their pending rows, which were removed; setup +20.5 ps, hold +1.8 ps, slew 299.6 ps, drop 1.19%; drc not run |
| so_top_6 | sbf_top | every check, on eco-4 with final-4, thirteen jobs, 110 minutes (beside a rebuild from a clean checkout), with --record | SIGNOFF PASS: 29 passed; drc passed on 483 of 2,414 windows (0 judged markers) in 6,592 s; every other figure equal to so_top_5 (runs/signoff.csv unchanged) |
| so_top_6_drc2 | sbf_top | drc on eco-4 with the seed 2, six jobs, 159 minutes | pass: another draw of 483 of 2,414 windows, 0 judged markers (722,329 in the 18 rules that stock blocks break too) |
| make_signoff_clean | both | `make signoff` on a clean checkout of the views commit, sign-off at four jobs, beside so_top_6 | partition to GDS and views in 2 h 35 min, byte-identical to final-4 but for the dates in SPEF and GDS; its sign-off SIGNOFF PASS with so_ant_6's figures (54 minutes); the top identical to eco-4's stages through global routing; its make killed 34 minutes into the top's detailed route with another run; the route stage ran on to the landing and left no database |
| so_ant_7 | sbf_antenna | every check, on final-4, twelve jobs, with --record, into a folder of its own after so_ant_6's folder was emptied by an unintended start of `make signoff` in the working build, which was stopped after 30 minutes | SIGNOFF PASS: 27 passed, the figures of so_ant_6 to the digit (runs/signoff.csv unchanged); 44 minutes beside a CI run; `build/signoff/sbf_antenna`, which the top's power, ir and levels read, now points here |
| make_signoff_2 | both | `make signoff` on a clean clone of ff2fa63 | both levels to GDS in 2 h 21 min; sign-off runs stopped at once (`--release` with `--record`); top netlist did not compile (net and instance of one name); top ECO left 925 markers; partition scan chains and proofs pass; see closure_rebuild.rst |
| so_ant_8 | sbf_antenna | every check, on final-5 of make_signoff_2, seven jobs, with --record | SIGNOFF PASS: 27 passed; setup +77.0 ps, hold +9.1 ps, die 22,845 um2 within the 23,200 um2 goal, clock slew 43.6 ps, IR 0.34% and 0.34%; 16 minutes |
| final-5b (top) | sbf_top | route with renamed clock buffers (2,117 s, 0 markers), final stage without the ECO, on final-5 | scan shift 71 of 71 checks pass; four-state reset pass; four-state clamp FAIL, 51 unknown `scan_out` bits in 59 cycles; sign-off not run; see closure_rebuild.rst |
| ci_rehearsal_1 | both | `.ci/run` on a fresh clone of 5b4ef3a with an empty HOME | failed at `check-floorplan`: the chain trace stopped at the new gate at each chain's end; fixed in the check, with a fault run that plants the gate on `scan_en`; the rest passed (23 min 52 s) |
| make_signoff_3 | both | `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 9d2c883, finished by hand in the same folder | top placement failed at 1,731 s on views without scan-output arcs (fixed); partition routed at 6,384 s (route 4,465 s), its ECO clean in round 1 (3,465 s), GDS and views at 10,274 s; top routed on the partition's routed abstract with 0 markers (4,766 s); see closure_rebuild.rst |
| so_ant_9 | sbf_antenna | every check, on final-6, seven jobs, with --record | FAIL on structure only: the allowance of `test_mode` as an unread input matched nothing once the gates read it; 26 passed |
| so_ant_10 | sbf_antenna | every check, on final-6, four jobs, with --record | SIGNOFF PASS: 27 passed; setup +73.0 ps, hold +8.8 ps, clock slew 52.1 ps, IR 0.343% and 0.336%, 47.74 mW; 54 minutes |
| eco-6 (top) | sbf_top | the top's ECO on final-6's views | 235 hold buffers, 5 clock drivers upsized, 2,913 nets rerouted; round 1 stopped on DRT-1231 after 3,027 and 471 markers; round 2 stopped by hand at 20:15 after one pass (5,406 markers) |
| final-6b (top) | sbf_top | final stage and GDS from the routed top without its ECO | the flow's final report: -7.4 ps at SS on the crossing's bounded path; sign-off's checks in sbf_top_6b |
| sbf_top_6b | sbf_top | every check but design, bench, coverage, mutants, drc and record, on final-6b with final-6, six jobs, 30 minutes | FAIL: 17 passed; hold -2.7 ps at FF (43 endpoints), clock slew 70.9 ps and port skew 65.3 ps on `fft_tvalid_reg`, 19 pins over 320 ps, 20 supply shorts against the partitions' final abstract, one LVS short, goals; drop 1.04%, 1.01%, 1.07% |
| fs_net_6 | sbf_top | `tests/fourstate/run.sh` on final-6b's netlist, partitions as RTL | clamp PASS: 1,319 cycles, 32 beats, 0 unknown on 1,311 edges; reset PASS: 0 of 320 edges |
| scan_6 | both | `make scan-sim SCAN_STAGE=6_final` on final-6 and final-6b | partition 4 of 4 chains pass; top 71 of 71 checks pass |
| ir_rails_2 | both | `make ir-rails` on sbf_top_6b and so_ant_10 | pass: VDD 1.727%, VDD_SW 1.690%, VSS 1.763% at 1.25 x (limit 3%) |
| ci_rehearsal_2 | both | `.ci/run` on a fresh clone of 94cbf15 with an empty HOME, beside the checks of final-6b | pass: "ci: every check passed", 29 min 10 s |
| so_ant_10_release | sbf_antenna | `signoff run --release` on final-6, three jobs, after so_ant_10's record | SIGNOFF PASS: 28 passed, record 16 of 16 figures within 2% of runs/signoff.csv; 65 minutes |
| pdn_keepout_1 | sbf_top | the grid stage with an obstruction on M5 and M6 over each partition, on make_signoff_3's floorplan | no M5 or M6 supply shape inside a partition; all 12,544 M6-M7 vias of the macro grids kept on the partitions' pins; every shape connected on all three nets |
| top_7 | sbf_top | grid to views again from the grid stage (commit cf468fe), with final-6; route and ECO on 14 threads | global route: no overflow, 362 hold buffers; route 3,292 s to 0 markers; ECO (eco-7): 191 hold buffers, 704 split nets removed, 2,772 nets rerouted, clean in round 1; 7,172 s to the views |
| so_top_7 | sbf_top | every check, on final-7 with so_ant_10, thirteen jobs, with --record | SIGNOFF FAIL: 26 passed; setup +20.7 ps, hold +0.6 ps; routing and LVS clean; clock slew 64.8 ps and port skew 52.6 ps on `fft_tvalid_reg`; 20 pins over 320 ps at FF; 48 M4.S.2 markers at a memory's pins in `u_ant5`; 5,134 s |
| own_7 | both | scan shift, UPF check, four-state benches and `make formal` on final-7 and final-6 | pass: 4 and 71 of 71 scan checks; UPF both levels; clamp 1,319 cycles, 32 beats, 0 unknown; reset 0 of 320 edges; 9 proofs |
| clk_clone_1 | sbf_top | trial: the tree stage copying the leaf buffer of each clock sink over 80 um from it, then global route | `fft_tvalid_reg` slew 109.3 to 17.2 ps at SS, but its clock 40 ps later and hold -21.0 ps before repair (559 buffers); not kept |
| ir_rails_3 | both | `make ir-rails` on so_top_7 and so_ant_10 | pass: VDD 1.819%, VDD_SW 1.773%, VSS 1.847% at 1.25 x (limit 3%); top 1.113%, 1.076%, 1.142% |
| ci_rehearsal_3 | both | `.ci/run` on a fresh clone of 0ed243e with an empty HOME | pass: "ci: every check passed", 18 min 29 s |
| clk_d50 | sbf_top | trial: the tree stage with the tree builder's sink clusters limited to 50 um across, on top_7's placement | no change for `fft_tvalid_reg` (689.9 ps, 136.7 ps slew by placement estimate at SS); `clk_free_0`'s registers 37 to 55 ps of slew; not kept |
| clk_far_1 to clk_far_3 | sbf_top | trials on top_7's clock-stage database: a BUFx4 or BUFx12 for `fft_tvalid_reg` fed from its leaf's net, its parent's or its grandparent's | from the grandparent's net, 0.7 of the way: 22.2 ps slew, 27 ps after the gated port registers' mean (58 ps before); kept as `isolate_far_registers` (commit c06e02a) |
| gds_pins_1 | sbf_antenna | trial: the memories' LEF pins streamed into the partition's GDS, then sign-off's drc and lvs on it | lvs pass; drc 36 M4.S.2 markers between a memory's signal pins and its power pin 24 nm away in the kit's LEF; not kept |
| so_top_bb | sbf_top | `signoff run --only lvs` on final-7 with the memories' LEF and Liberty named in the configuration | pass, 1,070 s; the note names only `sbf_antenna` as not checked inside, so this run says nothing of the DRC's handling of the memories |
| ci_rehearsal_4 | both | `.ci/run` on a fresh clone of e90eed8 with an empty HOME | pass: "ci: every check passed", 26 min 12 s, beside the top's ECO on 12 threads |
| top_9 | sbf_top | clock stage to final again (commit c06e02a), with final-6; route and ECO on 12 threads | `fft_tvalid_reg` on a buffer of its own; global route: no overflow, 363 hold buffers; route 3,610 s to 0 markers; ECO (eco-9): 15 slew and 199 hold buffers, 700 split nets removed, 2,925 nets rerouted, clean in round 1; 8,031 s to the final database; one pin over the slew limit after the ECO's route (`output2848/A`, 368.6 ps at SS) |
| eco_slew_1 | sbf_top | trial stage: slew repaired on the ECO's own extraction of top_9 (commit f71ac43) | one buffer, 2 nets routed again; route from 318 to 307 markers, past 4,000 at 80% of its third pass after 60 minutes; stopped, not in the chain to the final stage |
| so_top_9a | sbf_top | every check on final-9, `--release --record` (refused by the command), then `--record` | stopped by its process group a quarter of an hour in, once the slew miss was found; wrote no figure |
| so_top_9 | sbf_top | every check, on final-9 with so_ant_10, fourteen jobs, with --record | SIGNOFF FAIL: 26 passed; setup +25.7 ps, hold +0.7 ps; routing and LVS clean; port skew 58.0 ps on `u_stream.skid_valid_reg` at SS; `output2848/A` 368.6 ps at SS and 327.0 ps at TT; the same 48 M4.S.2 markers as so_top_7; 4,497 s |
| own_9 | both | scan shift, UPF check and four-state benches on final-9 and final-6, and `make formal` beside eco_slew_1 | pass: 4 and 71 of 71 scan checks; UPF both levels; clamp 1,319 cycles, 32 beats, 0 unknown; reset 0 of 320 edges; 9 proofs |
| ir_rails_4 | both | `make ir-rails` on so_top_9 and so_ant_10 | pass: VDD 1.819%, VDD_SW 1.773%, VSS 1.847% at 1.25 x (limit 3%), as ir_rails_3 |
| ci_rehearsal_5 | both | `.ci/run` on a fresh clone of dce6d58 with an empty HOME | pass: "ci: every check passed", 20 min 54 s |
| clk_far_4 | sbf_top | trials on top_9's clock-stage database (placement estimate; mean of all registers 591.7 ps at SS): `u_stream.skid_valid_reg` (57 um from its leaf, 671.6 ps) on a buffer from its leaf's grandparent's net, beside its stream's clock gate, from the root of the free tree of column 3 at 0.15 to 0.7 of the way, and on two buffers from that root | grandparent's net 645.8 ps; beside the gate 537.3 ps; root at 0.15: 573.3 ps but 86.6 ps of clock slew at TT; root at 0.55: 567.0 ps, the column's merge registers 11 ps later; two BUFx12 at 0.1 and 0.7: 595.0 ps and 19.4 ps at TT, `fft_tvalid_reg` 634.8 ps (658.6 before); kept for registers over 50 um from their leaf (commit a2eda58) |
| drc_pins_1 | sbf_top | `make measure-drc-pins` and `make measure-drc-pins-fault` on so_top_9's marker list, final-9 and final-6 | pass: 48 of 48 M4.S.2 markers between a memory's signal pin and its rail (24 nm apart in the kit's LEF), in `u_filter.u_sample_ram_a` of partitions 3 to 7; with one marker planted away from the memories: FAIL, 1 elsewhere |
| ci_rehearsal_6 | both | `.ci/run` on a fresh clone of 337371b with an empty HOME, beside the top's global route and route | pass: "ci: every check passed", 21 min 41 s |
| top_10 | sbf_top | clock stage to final again (commits a2eda58 to 33b7427: two buffers for each register over 50 um from its leaf, ECO slew margin 30%), with final-6; route and ECO on 12 threads | tree 377 hold buffers; global route no overflow, 518 hold buffers; route 3,281 s to 0 markers; ECO (eco-10): 65 slew and 129 hold buffers, 703 split nets removed, 2,731 nets rerouted, clean in round 1, 3,263 s |
| so_top_10 | sbf_top | every check on final-10 with so_ant_10, fourteen jobs, --record; stopped by its process group in drc | 23 passed before the stop; failed clocks (`u_power/power_good_reg` 59.4 ps after the mean at SS, 3 of 76 port registers; `u_stream.skid_valid_reg` 6.1 ps), slack (hold -7.4 ps at FF, 69 `east_beat` endpoints of column 1's merge node), electrical (`wire2995/A` 355.0 ps, `output2857/A` 321.8 ps at SS); no figure written |
| own_10 | both | scan shift, UPF check, four-state benches and `make formal` on final-10 and final-6 | pass: 4 and 71 of 71 scan checks; UPF both levels; clamp and reset benches; 9 proofs |
| eco_fix_1 | sbf_top | the last-fix stage on final-10's ECO database (eco_fix, 12 threads, 2,660 s) | 3 port registers of `u_power` moved one level up the free tree of column 3; 6 slew and 298 hold buffers; 673 split nets removed, 2,089 nets rerouted, clean in round 1; on its own extraction no slew miss, hold +9.6 ps, setup +20.9 ps; final-10b |
| so_top_10b | sbf_top | every check on final-10b with so_ant_10, fourteen jobs, --record, beside own_10b | SIGNOFF OPEN: 28 passed, open drc (the 48 M4.S.2 markers inside the memories, a `tool:` row); setup +13.5 ps, hold +9.6 ps; `u_power/power_good_reg` 30.4 ps and `fft_tvalid_reg` 45.6 ps after the mean at SS (limit 50); 386.6 mW; 6,894 s with the own scripts beside |
| own_10b | both | scan shift, UPF check and four-state benches on final-10b and final-6 | pass: 4 and 71 of 71 scan checks; UPF both levels; clamp and reset benches |
| ir_rails_5, drc_pins_2 | both | `make ir-rails` and `make measure-drc-pins` on so_top_10b and so_ant_10 | pass: VDD 1.819%, VDD_SW 1.773%, VSS 1.847% at 1.25 x; 48 of 48 markers at a memory's signal pin beside its rail; `make release` then stopped, since so_top_10b says OPEN |
| ci_rehearsal_7 | both | `.ci/run` on a fresh clone of de3f3ba with an empty HOME, beside the top's release bars and the trials clk_col_1 and clk_col_2 | pass: "ci: every check passed", 26 min 28 s |
| clk_col_1, clk_col_2 | sbf_top | trials: the clock stage alone on top_10's placement, each merge node on one tap (its own column's, or the tap nearest the middle of its loads) | clk_col_1: 237 hold buffers (377 in top_10), latest top register 716.4 ps at SS (662.2); clk_col_2: 611 hold buffers, 663.2 ps; neither kept (Closure rebuild record, section Merge nodes on one tap) |
| over_1 | sbf_top | a count of final-10b's routed top wires by layer within the partitions' outlines, from its DEF (a script outside the flow) | M2 2,373 um, M3 625 um, M4 1,448 um, M5 47 um, M6 906 um, M7 3 um over the partitions; all of M2, M4 and M6 within 2.16 um of the pin edge |
| so_top_10b_release | sbf_top | `signoff run --release` on final-10b with so_ant_10, twelve jobs, beside ci_rehearsal_7 and measure_10b | SIGNOFF FAIL: 29 passed (record 17 of 17, levels, goals); drc fails on the 48 M4.S.2 markers of its `tool:` row, which the release bars count as open; 4,720 s |
| measure_10b | both | `make measure` on so_top_10b and so_ant_10 (final-10b, final-6) | pass: flat timing at SS, TT and FF (latest `clk` sink 678.1 ps at SS, 62,389 sinks from 519.0 ps; hold between levels +44.3 ps at FF); SLVT 1 of 56,440 and 64 of 17,105; band 0 of 676 northmost tracks used; 53.4%, 1.00:1; hold buffers 1,983 in the partition and 1,322 in the top; 48 of 48 DRC markers at a memory's pins |
| view_probe_2 | sbf_top | the slow view session of final-10b with `report_clock_latency` beside `write_timing_model` | the tool's `max_clock_tree_path` of `clk` (347.7 ps rise) is the network delay to the latest partition pin without the partition's 278.3 ps; `min_clock_tree_path` 467.9 ps; the session now writes both entries again (626.0 and 467.9 ps at SS), and `make measure-views` checks that no minimum exceeds its maximum |
| release_2 | both | `make release release-check` on so_ant_10 and so_top_10b after view_probe_2's correction | pass: 28 files match the manifest; `open.txt` lists the top's M4.S.2 `tool:` item, since the pack now takes an OPEN level whose open items all stand on `tool:` rows |
| ci_rehearsal_8 | both | `.ci/run` on a fresh clone of 642cacc with an empty HOME, beside a drc run of the top | pass: "ci: every check passed", 18 min 21 s |
| measure_fault_10b | both | `make measure-fault` on so_top_10b and so_ant_10 | pass: every planted fault failed its measurement (flat between -751.3 ps with the planted path, clock skew, SLVT 33.2%, band 675 of 676, views ratio and swapped clock-tree entries, utilization, an unloaded hold buffer, one DRC marker away from the memories) |
| so_top_10b_drc2, drc_pins_3 | sbf_top | `signoff run --only drc --seed 2` on final-10b (ten jobs, 4,377 s), then `make measure-drc-pins` on its markers | another draw of 456 of 2,277 windows: every rule passes but M4.S.2, open on its `tool:` row with 82 markers; all 82 lie at a memory's signal pin beside its rail, in partitions 0 to 4, 6 and 7 |
| so_top_10b_drc3, drc_pins_4 | sbf_top | `signoff run --only drc --seed 3` on final-10b (fourteen jobs, 4,190 s), then `make measure-drc-pins` on its markers | a third draw of 456 windows: every rule passes but M4.S.2, open on its `tool:` row with 78 markers, all 78 at a memory's signal pin beside its rail |
| ci_rehearsal_9 | both | `.ci/run` on a fresh clone of efe444e with an empty HOME | pass: "ci: every check passed", 22 min 53 s |
| make_signoff_4 | both | `make signoff SIGNOFF_FLAGS=--record` from an empty build folder on the mended RTL (rows F1 and F2 of the Design review), stopped by hand once the top's detailed route had started, and the top's branch then run in the Makefile's order beside the partition's sign-off (top_11) | partition tree and views 691 s, top global route 1,183 s, partition routed 3,791 s, partition GDS and views 6,543 s, partition sign-off 7,733 s; top detailed route 53 min on seven threads, 0 markers; channels 11.916 to 11.964 um, die 682.398 x 326.700 um |
| so_ant_11 | sbf_antenna | every check on final-7 (make_signoff_4), seven jobs, --record | SIGNOFF PASS: 28 passed; setup +71.9 ps, hold +9.4 ps; 55,671 cells synthesized, 8,016.9 um2 of cells; 48.1 mW; mutants 28/30 and 17/20, coverage 100% and 100%; 1,190 s |
| so_ant_11_release | sbf_antenna | `signoff run --release` on final-7, three jobs at low priority beside the top's ECO and ci_rehearsal_10 | SIGNOFF PASS: 29 passed, record 16 of 16 within 2% of so_ant_11 |
| mut_top_2 | sbf_top | `signoff run --only lock,design,bench,mutants,coverage` on the mended RTL, three jobs | pass: bench 16 of 16, coverage 100% of lines and 99.5% of branches, mutants 26/30 and 18/20 (survivors 5, 19, 21, 30, 100 and 106, the same as mut_top_1); `make formal` then passed all nine proofs |
| ci_rehearsal_10 | both | `.ci/run` on a fresh clone of 0fda56b with an empty HOME, at low priority beside the top's ECO and so_ant_11_release | pass: "ci: every check passed", 39 min 34 s on the loaded machine |
| top_11 | sbf_top | the top's branch of make_signoff_4 from its ECO on, in the Makefile's order, the ECO beside the partition's sign-off | detailed route 53 min, 0 markers; ECO (eco-11) 3,253 s, 138 hold buffers and 61 slew buffers, setup +33.1 ps after it, 0 markers; last fixes 2,382 s, 10 hold buffers, 0 markers; final setup +34.7 ps at SS with the partitions by their views; final, GDS and views at 06:40 |
| so_top_11 | sbf_top | every check but drc on final-11 with so_ant_11, eight jobs, --record, beside so_top_11_drc and own_11 | SIGNOFF PARTIAL (drc left out): 28 passed, none failed; setup +25.9 ps, hold +9.2 ps; 389.1 mW; 14,844 cells synthesized; 0 router markers; mutants 26/30 and 18/20; port skew 28.4 ps; 1,382 s for mutants, the longest check |
| own_11 | both | scan shift, UPF check and four-state benches on final-11 and final-7, with the mutant proofs (`make formal`) on the same RTL | pass: 4 and 71 of 71 scan checks; UPF both levels, 312 isolated outputs at the top; clamp and reset benches; 9 of 9 proofs |
| ir_rails_6 | both | `make ir-rails` on so_top_11 and so_ant_11 | pass: VDD 1.821%, VDD_SW 1.782%, VSS 1.851% at 1.25 x full load |
| measure_11 | both | `make measure` on so_top_11 and so_ant_11 but `measure-drc-pins`, at low priority beside so_top_11_drc | pass: flat timing at SS, TT and FF (latest `clk` sink 684.3 ps at SS of 64,533 from 567.2 ps; hold between the levels +21.3 ps at FF); SLVT 0 of 57,918 and 55 of 16,595; band 0 of the 676 northmost tracks used; 54.5%, 1.00:1; hold buffers 2,424 in the partition and 808 in the top; views ordered and within their ratios |
| measure_fault_11 | both | `make measure-fault` on so_top_11 and so_ant_11 but `measure-drc-pins-fault` | pass: every planted fault failed its measurement (flat, clock, SLVT 33.2%, band, views twice, outline, an unloaded hold buffer) |
| so_top_11_drc, drc_pins_5 | sbf_top | `signoff run --only drc` on final-11, six jobs, beside so_top_11 (4,669 s), then `make measure-drc-pins` and its fault case on its markers | 456 of 2,277 windows: every rule passes but M4.S.2, open on its `tool:` row with 48 markers; all 48 lie at a memory's signal pin beside its rail (partitions 3 to 7); one planted marker away from the memories fails the check |
| ci_rehearsal_11 | both | `.ci/run` on a fresh clone of 98bd29e with an empty HOME, on an idle machine | pass: "ci: every check passed", 16 min 35 s |
| make_signoff_5 | both | `make signoff SIGNOFF_FLAGS=--record` with the Makefile of 79a0228 on the build of make_signoff_4 and top_11, every stage up to date | 0 parts failed, 5,949 s: every stage up to date at 19 s, partition sign-off (so_ant_12) at 1,195 s, own scripts (own_12) at 3,174 s, top sign-off (so_top_12) at 4,359 s, release folder (release_3) at 4,369 s, measurements (measure_12) at 5,949 s |
| so_ant_12 | sbf_antenna | every check on final-7 in make_signoff_5, seven jobs, --record | SIGNOFF PASS: 28 passed; setup +71.9 ps, hold +9.4 ps; 48.1 mW; 55,671 cells synthesized; the same figures as so_ant_11; 1,195 s |
| so_top_12 | sbf_top | every check on final-11 with so_ant_12 in make_signoff_5, thirteen jobs, --record, beside own_12 | SIGNOFF OPEN: 28 passed, open on the `tool:` row sbf_top:drc:rule/M4.S.2 alone (48 markers, 456 of 2,277 windows); setup +25.9 ps, hold +9.2 ps; 389.1 mW; 14,844 cells synthesized; 0 router markers; mutants 26/30 and 18/20; `runs/signoff.csv` unchanged; 3,164 s, drc 3,156 s of it |
| own_12 | both | scan shift, UPF check, four-state benches and `make formal` in make_signoff_5, beside so_top_12 | pass: 4 and 71 of 71 scan checks; UPF both levels, 312 isolated outputs; four-state 2 of 2; proofs 9 of 9 |
| release_3, ir_rails_7 | both | `make release release-check` in make_signoff_5, on so_ant_12 and so_top_12 | 28 files packed and checked against SHA256SUMS; the top packed on its OPEN verdict with `open.txt` naming the `tool:` row; drop at 1.25 x full load VDD 1.821%, VDD_SW 1.782%, VSS 1.851% |
| measure_12 | both | `make measure` in make_signoff_5, on so_top_12 and so_ant_12 | pass: the figures of measure_11 (latest `clk` sink 684.3 ps at SS of 64,533 from 567.2 ps; hold between the levels +21.3 ps at FF; SLVT 0 and 55; band; 54.5%, 1.00:1; hold buffers 2,424 and 808), and `measure-drc-pins` places all 48 M4.S.2 markers of so_top_12 at a memory's signal pin beside its rail (u_ant3 to u_ant7) |
| measure_fault_12 | both | `make measure-fault` on so_top_12 and so_ant_12, then `make ir-rails-fault release-fault` | pass: every planted fault failed its measurement (flat, clock, SLVT, band, views twice, outline, an unloaded hold buffer, a planted M4.S.2 marker away from the memories), the drop sum (four cases) and the release (four cases) |
| so_top_12_release | sbf_top | `signoff run --release` on final-11 with so_ant_12, thirteen jobs | SIGNOFF FAIL on the drc item of the `tool:` row M4.S.2 alone: 29 passed, record 17 of 17 within 2% of `runs/signoff.csv`; about 3,440 s |
| so_top_12_drc2, drc_pins_6 | sbf_top | `signoff run --only drc --seed 2` on final-11, four jobs at low priority beside so_top_12_release (6,907 s), then `make measure-drc-pins` on its markers | another draw of 456 of 2,277 windows: every rule passes but M4.S.2, open on its `tool:` row with 82 markers; all 82 lie at a memory's signal pin beside its rail (u_ant0 to u_ant4, u_ant6, u_ant7) |
| ci_rehearsal_12 | both | `.ci/run` on a fresh clone of 23b1ecc with an empty HOME | pass: "ci: every check passed", 15 min 48 s |
| make_signoff_6 | both | `make signoff SIGNOFF_FLAGS=--record` as one command on a clean clone of 1b5bdbb with an empty build folder | 0 parts failed, 15,281 s (4 h 15 min): partition tree and views 770 s, top global route 1,206 s, partition routed 3,745 s (route 2,752 s), partition GDS and views 6,273 s (ECO 2,274 s), top routed 6,786 s (route 3,037 s), partition sign-off 7,453 s, top ECO (2,145 s) and last fixes (1,991 s) 10,952 s, top GDS and views 11,135 s, own scripts 12,502 s, top sign-off 13,769 s, release folder 13,781 s, measurements 15,281 s; both levels' `6_final.odb` and `6_final.v` byte-identical to final-7 and final-11 |
| so_ant_13 | sbf_antenna | every check on the final-7 of make_signoff_6, --record | SIGNOFF PASS: 27 passed, lock not applicable in the clone's folder; figures equal to so_ant_12 (setup +71.9 ps, hold +9.4 ps, 48.1 mW); 1,180 s |
| so_top_13 | sbf_top | every check on the final-11 of make_signoff_6 with so_ant_13, --record, beside own_13 | SIGNOFF OPEN: 27 passed, lock not applicable in the clone's folder, open on the `tool:` row sbf_top:drc:rule/M4.S.2 alone with the same 48 markers; every figure equal to so_top_12 but the bench's run time; `runs/signoff.csv` unchanged; 2,634 s, drc 2,624 s of it |
| own_13, release_4, ir_rails_8, measure_13 | both | own scripts, `make release release-check` and `make measure` in make_signoff_6 | pass: 4 and 71 of 71 scan checks, UPF both levels with 312 isolated outputs, four-state 2 of 2, proofs 9 of 9; 28 files packed and checked, the top on its OPEN verdict with `open.txt`; VDD 1.821%, VDD_SW 1.782%, VSS 1.851% at 1.25 x full load; every measurement as in measure_12, `measure-drc-pins` 48 of 48 |
| ci_rehearsal_13 | both | `.ci/run` on a fresh clone of 65135c7 with an empty HOME | pass: "ci: every check passed", 17 min 18 s |
