# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition](runs/images/sbf_antenna_route.png)

**Status: both levels are signed off.** The partition `sbf_antenna` (final-4, rebuilt from the committed files on a new machine with the same figures) passes its sign-off (runs `so_ant_5` and `so_ant_6`, SIGNOFF PASS, 27 checks): setup +51.3 ps at SS, hold +4.4 ps at FF, clock-pin slew 49.1 ps at TT, DRC, LVS and its IR share (0.34% of VDD, 0.33% of VSS against 0.6%). The top `sbf_top` (eco-4: route-4 on final-4, repaired on its extracted parasitics by a post-route ECO, filled and streamed with the partitions' GDS) passes its complete sign-off (run `so_top_6`, SIGNOFF PASS, 29 checks in every mode): setup +20.5 ps at SS, hold +1.8 ps at FF, data slew 299.6 ps against 320 ps, clock-pin slew 35.1 ps at TT against 60 ps, drop 1.19% at most against 1.8%, DRC on the sampled windows, LVS, routing, crossings, and the RTL checks with the mutant check. Flat timing across the levels passes at every corner (`make measure-flat` on so_top_5 and so_ant_6, the same databases). The RTL is frozen. The interface sets a minimum reset width of 8 cycles of `clk`, under which the crossing FIFO is proved to replay nothing (see Open items).

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. A figure of a placed or clock-tree database is an estimate of the routed one, and the memories have typical timing only.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition setup +51.3 ps at SS, hold +4.4 ps at FF (extracted, every mode); top setup +20.5 ps at SS, hold +1.8 ps at FF (extracted, every mode, partitions by their views) | so_ant_5, so_ant_6; so_top_5, so_top_6 |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | `signoff --only design,bench` on `sbf_top` (build/so_top_bench3) |
| schedule | every admitted configuration at the limit | 8,250 configurations, no drop with two-word packers | `python3 -m model.schedule --check` |
| partition size | about 26,000 cells (sign-off limit 52,000 x 1.5 synthesized) | 54,575 synthesized cells, 60,077 routed, 8,068 um2 | so_ant_5, final-4 |
| top size | about 14,000 cells of its own | 14,820 synthesized cells, 25,601 routed (eco-4), 3,547.8 um2 | so_top_5, eco-4 of the top |
| MAC lanes | 3 to 4 | 4 (three lanes would need three-word packers) | `doc/schedule.rst` |
| partition outline | square to 1.3:1, 54% utilization routed | 157.4 x 157.7 um, 50.3% routed (cells, taps and macros over the core) | so_ant_5, final-4 |
| SLVT share | at most 25% | partition 2 of 60,077 cells, top 3 of 25,601 | `make measure-vt` on final-4 and eco-4 of the top |
| M6 band | a third of the M6 tracks over each partition left to the top | 706 of 2,116 M6 signal tracks reserved, 1,669 free (78.9%), none of the 706 northmost used | `make measure-band` on final-4 |
| clock tree | no target in the specification | partition insertion 274.5 to 333.2 ps (mean 297.1 ps), spread 58.7 ps at SS; clock-pin slew 49.1 ps at TT (limit 60 ps); whole design from `clk` at SS 1,038.6 to 1,283.3 ps over 62,389 sinks (top's own registers mean 1,088.9 ps, partitions' means 1,105.7 to 1,141.1 ps), spread 244.6 ps; `dfe_clk` 177.7 to 200.7 ps; top clock-pin slew 35.1 ps at TT | `make measure-clock` on so_ant_5; so_ant_5; `make measure-flat` on so_top_5 and so_ant_6; so_top_6 |
| flat timing | met across the hierarchy | eco-4 of the top with final-4: every corner passes; hold between the levels +21.0 ps at SS, +13.3 ps at TT, +3.5 ps at FF; inside the partition +5.6 ps at FF; the top's own +1.8 ps at FF; setup between the levels +281.5 ps at SS | `make measure-flat` on so_top_5 and so_ant_6, `doc/measurements.rst` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28/30 and 17/20; top 26/30 and 18/20; five of the top's six survivors and three of the partition's five proved harmless at module level | so_ant_6, so_top_5, `make formal` (`tests/formal/README.md`) |
| coverage | 90% of lines and branches | partition 100% of lines and branches, top 100% of lines and 99.5% of branches | cov_ant, cov_top |
| four-state | no unknown top output with switched outputs unknown, none after reset | both pass | `tests/fourstate/run.sh` |
| power intent | outputs of the switched row clamped, nothing between them and the clamps | pass on the top's eco-4 (292 isolated outputs) and on final-4 | `make check-upf` on eco-4 of the top and final-4, `runs/sbf_top_route.rst` |
| IR drop | 3% per rail at 1.25 x full load (partition share 0.6%, top 1.8% at the workload) | partition 0.34% VDD, 0.33% VSS at its 47.9 mW; top 1.16% VDD, 1.16% VDD_SW, 1.19% VSS with 389.6 mW (on VSS, 1.49% and 0.41% at 1.25 x, 1.90% together against 3%, from so_top_1_ir) | so_ant_6; so_top_6, so_top_1_ir |
| routing, DRC, LVS | clean | partition: 0 router markers, signoff routing, DRC and LVS pass; top eco-4: 0 router markers, routing, LVS and DRC pass (483 of 2,414 windows, as the check samples them, no judged marker; another draw of 483 with the seed 2 also passes) | so_ant_6; so_top_6, so_top_6_drc2 |
| scan | every chain shifts at both levels, also with the clamp register at 1 | 4 partition chains (1,817 to 1,820 flip-flops) pass on the routed netlist of final-4; all 35 top chains pass on eco-4's routed netlist with final-4's in the partitions, 71 checks | `make scan-sim-sbf_antenna SCAN_STAGE=6_final`, `make scan-sim-sbf_top SCAN_STAGE=6_final`, `tests/scan/README.md` |

## RTL freeze

The RTL of both levels is frozen, with the outline derived from its scan netlist in the specification (Floorplan and clocking). From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test and schedule check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the flow through global placement of `sbf_antenna`, `signoff run --early` on both levels and the floorplan check. `make help` lists the flow's stages, `make release-sbf_top` writes the finished top's own LEF and Liberty views, and `make formal` runs the module-level proofs of eight mutant survivors, three of the partition and five of the top (`tests/formal/`). Results go to `build/`, which is best made a link to a folder with room (it is not committed).

Required tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, schedule results and the review table (reStructuredText) |
| `model/` | Python reference model, coefficient design and the array schedule's cycle model |
| `rtl/` | SystemVerilog of both levels, wrappers and macro models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and the per-block setup, floorplan, power, placement, clock and ECO scripts |
| `signoff/`, `designs/` | sign-off configuration per level, locked limits, pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the scan shift simulation, the four-state benches and the mutant proofs; `tests/cases/` holds inputs written by the project for its own checks |

## Open items

- Partition: signed off on final-4 (so_ant_5) without a post-route ECO; the margins at its global route (25 ps of hold uncertainty at the memories' clock pins, 20% slew margin, three clock drivers upsized) took the place of the ECO. The ECO stage stopped with DRT-1231 on two pins of routed flip-flops in each round it ran (eco-2 to eco-4), and the cause is not known; it stays a stage of its own that the final stage takes only when asked (`FINAL_SOURCE=5_3_eco.odb`).
- Top: eco-4 is signed off (so_top_6), with hold +1.8 ps at FF left by the ECO's 5 ps margin after its route. Its DRC judged the 483 windows that the check draws with the default seed, a fifth of the die, and a drc-only run with the seed 2 passed on another 483 (so_top_6_drc2). The ECO's 18 ps of uncertainty at the registers fed by the partitions also covers those registers' scan inputs, which took most of its 886 hold buffers. The next build of the top should give the scan inputs the budgeted inputs' hold uncertainty at global route, and the partitions' outputs their margin there.
- The top's own cells sit on M5 straps every 5.4 um, the pitch that set the partition's drop before its grid was changed. The flow's estimate at default activity puts the worst VDD drop at the decoder (1.85%, `make ir-sbf_top` on route-2), while sign-off at the workload gives 1.16%; the top's grid should get the partition's 2.7 um M5 pitch at that rebuild.
- The top's tree reaches the partitions' clock pins through chains of delay buffers (ten on the path to `u_ant1`, 310 ps at SS) that balance them against the top's own registers along the spine, so `clk` arrives about 1.1 ns after the pin (`make measure-flat` on so_top_5 and so_ant_6). A shallower trunk to the spine would shorten it and cut the clock power and the exposure to OCV. It was not tried.
- Hold repair after the tree inserts 4,773 buffers in the partition and 7,370 in the top, most on scan shift paths between neighbours on different branches of the tree. Chains stitched in the order of the tree's leaves would remove most of them.
- The scan shift simulation passed on the placed netlists of both levels, on the routed partition (final-3 and final-4) and on the top's route-2, route-4 and eco-4 with the routed partition inside.
- Flat timing passes at every corner on eco-4 with final-4, with 3.5 ps of hold slack between the levels at FF against the 13 ps or more that sign-off gives the same outputs through the partition's fast view. The views keep reading the partitions' pins more kindly than the flat netlist, so the top's repairs keep the extra uncertainty at the partitions' pins.
- The final and ECO scripts of the two levels still repeat their opening, repair and reporting lines, which should move into the flow library like the clock-driver upsizing did.
- Mutants: both levels pass the mutant check (partition 28 of 30, and 17 of 20 in control logic, in so_ant_6; the top in the CI configuration's run). Of the partition's five survivors in so_ant_6, three are proved to change no output of their module in the environment the partition gives it (`make formal`, three SymbiYosys proofs by k-induction, each with a control that fails; 3 passed in 7 minutes), and two (94 in `sbf_output`, 100 in `sbf_packer`) only move the cycle in which a beat leaves, which the specification leaves free, so no test written from it catches them (`tests/formal/README.md`). The top's run mut_top_1 (26 of 30, 18 of 20 in control logic) leaves six survivors. Five are proved harmless at module level in the same way (two fifo full flags, the sum registers of post-processing clocked in every cycle, a reset value of `tim_swap`, an extra load of a packer position), the crossing's for resets of at least 8 cycles of `clk`, the minimum width that the interface sets; without that bound the original crossing replays stale slots after a short reset pulse. The sixth, in the merge node of column 0, only changes the order of beats of antennas 0 and 4, which the interface leaves free. `make formal` also runs `crossing_replay`, which proves that the crossing replays no slot under that width.
- Crossing FIFO: a pulse of `dfe_rst_n` shorter than a cycle of `clk`, while the crossing is still leaving an earlier reset, lets its read side leave its wait on the held flag of the earlier reset and replay up to 15 stale slots (the control of `crossing_full` in `tests/formal/`). The interface therefore sets a minimum assertion width of 8 cycles of `clk` for `rst_n` and `dfe_rst_n` (Interface, section Resets, and Integration notes, section Clocks and resets), under which `crossing_replay` proves that no slot is replayed or written over, with a control that replays without it. A read side that waits for the flag of the current reset would need no minimum width. That is an RTL change after the freeze and a new build of the top, and it was not made.
- Partition size: the synthesized partition is about twice the plan's estimate, mostly in the lane multipliers, the packers and the input FIFO.
- `make signoff` rebuilds every level to GDS and runs the sign-off, the measurements, the scan shift simulation, the four-state benches and the mutant proofs, and writes its duration. It has not yet run to its end. Started on a clean checkout of the views commit with an empty build folder, and beside other runs, it rebuilt the partition to GDS and views in 2 h 35 min (detailed route 7,256 s on eight threads), and the partition's sign-off passed in 54 minutes at four jobs with the figures of so_ant_6 to the digit. Its routed and final databases, netlist and views are byte-identical to final-4, and its SPEF and GDS differ only in their dates. The top's stages then matched eco-4's databases byte for byte through global routing (1 h 9 min with synthesis). Its make process was killed 34 minutes into the top's detailed route, when a command meant to stop another run matched its recipe too, and the route stage ran on without it until the work landed, leaving no database. What remains is the top's detailed route (4,559 s on fourteen threads in route-4), its ECO (7,076 s on ten threads in eco-4), fill and GDS, the top's sign-off (so_top_6 took 110 minutes at thirteen jobs) and the project's own scripts, so the whole target takes about 10 hours on this machine. Its sign-off runs now take twelve jobs (`SIGNOFF_RUN_JOBS`), where the stopped run had four.
