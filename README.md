# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition](runs/images/sbf_antenna_route.png)

**Status: not signed off.** Both levels are routed clean, filled and streamed to GDS. The partition (final-3, run `so_ant_3`) passes 23 checks, DRC, LVS and its IR share among them (0.34% of VDD and 0.33% of VSS against 0.6%). It misses hold by 4.5 ps at FF on two endpoints, the clock-pin slew limit at TT on 28 pins and the data slew limit at SS on four pins. The post-route ECO stage that repairs them stopped in each of its rounds with a router error (DRT-1231 on the same pins of two routed flip-flops, eco-2 to eco-4); a run that kept a site free beside every new cell (eco-4) stopped on the same pins, so the cause is still open. The top's ECO (eco-1 of the top, on route-2 with final-3's abstract and views) routed clean and took hold from -13.5 ps to -0.4 ps on one endpoint and slew from seven pins to one (327.5 ps against 320 ps); its sign-off (run `so_top_2`) passed 21 checks, IR drop (1.19% at most against 1.8%), crossings, clocks and power among them, before the machine ran out of memory and DRC, LVS and levels did not run. It found eight shorts between the top's supply shapes and the partition's new M5 and M6 obstructions: the top's grid was made on final-2's abstract, so the top must be built again from its grid on the partition that is signed off. Every miss stands in `signoff/pending` with its figure. The RTL is frozen.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. A figure of a placed or clock-tree database is an estimate of the routed one, and the memories have typical timing only.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition setup slack +53.7 ps at SS, hold -4.5 ps at FF (extracted, every mode); top after its ECO hold -0.4 ps at FF on one endpoint (every mode), setup +23.1 ps at SS in the flow's extracted report, by the partition's views | so_ant_3; so_top_2, eco-1 of the top |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | `signoff --only design,bench` on `sbf_top` (build/so_top_bench3) |
| schedule | every admitted configuration at the limit | 8,250 configurations, no drop with two-word packers | `python3 -m model.schedule --check` |
| partition size | about 26,000 cells (sign-off limit 52,000 x 1.5 synthesized) | 54,575 synthesized cells, 59,344 routed, 8,013 um2 | so_ant_3, final-3 |
| top size | about 14,000 cells of its own | 14,757 mapped cells, 24,403 routed after the ECO (8,127 hold buffers in all), 3,447 um2 | top synthesis, eco-1 of the top |
| MAC lanes | 3 to 4 | 4 (three lanes would need three-word packers) | `doc/schedule.rst` |
| partition outline | square to 1.3:1, 54% utilization routed | 157.4 x 157.7 um, 50.0% routed (cells, taps and macros over the core) | final-3 |
| SLVT share | at most 25% | partition 0 of 59,344 cells, top 4 of 23,831 (53 of 24,403 after the ECO, by the flow's cell report) | `make measure-vt` on final-3 and the top's route-2; eco-1 of the top |
| M6 band | a third of the M6 tracks over each partition left to the top | 706 of 2,116 M6 signal tracks reserved, 1,684 free (79.6%), none of the 706 northmost used | `make measure-band` on final-3 |
| clock tree | no target in the specification | partition insertion 274 to 349 ps (mean 298 ps), spread 75.2 ps at SS | `make measure-clock` on so_ant_3 |
| flat timing | met across the hierarchy | after the top's ECO: between the levels setup +219.5 ps at SS, hold +20.9 ps at SS and -7.1 ps at FF (one input of `u_ant7`, -0.4 ps by the partition's view); inside the partition final-3's own -4.5 ps at FF; the top's own hold +2.2 ps at FF | `make measure-flat` on so_top_2 and so_ant_3, `doc/measurements.rst` |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28/30 and 17/20, top passes in CI | `runs/README.md` |
| coverage | 90% of lines and branches | partition 100% of lines and branches, top 100% of lines and 99.5% of branches | cov_ant, cov_top |
| four-state | no unknown top output with switched outputs unknown, none after reset | both pass | `tests/fourstate/run.sh` |
| power intent | outputs of the switched row clamped, nothing between them and the clamps | pass on the top after its ECO (292 isolated outputs) and on final-3; route-2 failed with four hold buffers ahead of the clamps, now removed by the flow | `make check-upf` on eco-1 of the top and final-3, `runs/sbf_top_route.rst` |
| IR drop | 3% per rail at 1.25 x full load (partition share 0.6%, top 1.8% at the workload) | partition 0.34% VDD, 0.33% VSS at its 47.9 mW; top 1.16% VDD, 1.16% VDD_SW, 1.19% VSS with 388.9 mW (on VSS, 1.49% and 0.41% at 1.25 x, 1.90% together against 3%), the same after the top's ECO | so_ant_3; so_top_1_ir, so_top_2 |
| routing, DRC, LVS | clean | partition: 0 router markers, signoff routing, DRC and LVS pass; top route-2: 0 router markers, routing, DRC (483 of 2,414 windows, as the check samples them) and LVS pass; top after its ECO: 0 router markers, but 8 supply shorts with final-3's M5 and M6 obstructions, DRC and LVS not run | so_ant_3; so_top_1; so_top_2 |
| scan | every chain shifts at both levels, also with the clamp register at 1 | 4 partition chains (1,817 to 1,820 flip-flops) pass on the routed netlist of final-3; all 35 top chains pass on route-2's routed netlist with final-3's in the partitions, 71 checks | `make scan-sim-sbf_antenna SCAN_STAGE=6_final`, `make scan-sim-sbf_top SCAN_STAGE=6_final`, `tests/scan/README.md` |

## RTL freeze

The RTL of both levels is frozen, with the outline derived from its scan netlist in the specification (Floorplan and clocking). From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test and schedule check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the flow through global placement of `sbf_antenna`, `signoff run --early` on both levels and the floorplan check. `make help` lists the flow's stages. Results go to `build/`, which is best made a link to a folder with room (it is not committed).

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
| `tests/cases/` | inputs written by the project for its own checks |

## Open items

- Partition (final-3): hold -4.5 ps at FF on two write-address inputs of `u_coef_ram1`, clock-pin slew 74.0 ps at TT on 28 pins behind three leaf buffers, and four data pins up to 362.5 ps against the 320 ps slew limit at SS (so_ant_3). The post-route ECO stage repairs them on extracted parasitics (eco-3: 3 clock drivers upsized, 7 slew buffers with a 20% margin, 174 hold buffers), but the router stopped with DRT-1231 in the third pass of every round (eco-2 once, eco-3 twice, each round a whole route of about an hour), on flip-flops whose free neighbouring sites the new cells had taken. eco-4 kept a site free beside every new or resized cell and still stopped on the same two pins, with no new cell within 0.3 um of them, so the cause is not the new cells and is not known. The way forward is one of: the access of those two pins in route-3 looked into, the ECO routed from its guides with every signal wire removed, or margins at global route large enough that no post-route repair is needed (hold lost about 14.5 ps to extraction, slew about 13%).
- Top: its ECO (eco-1, so_top_2) leaves hold 0.4 ps short at FF on one endpoint and one pin 7.5 ps over the slew limit, and eight supply shorts with the partition's new M5 and M6 obstructions, since its grid was made on final-2's abstract. The top must be built again from its grid on the abstract and views of the partition that is signed off, with its ECO, and signed off whole: so_top_2 was killed for memory (27 GB in its DRC check beside the partition's ECO at 22 GB), so DRC, LVS and levels of the ECO's top did not run. The levels check stays open until the partition passes.
- The top's own cells sit on M5 straps every 5.4 um, the pitch that set the partition's drop before its grid was changed. The flow's estimate at default activity puts the worst VDD drop at the decoder (1.85%, `make ir-sbf_top` on route-2), while sign-off at the workload gives 1.16%; the top's grid should get the partition's 2.7 um M5 pitch at that rebuild.
- Hold repair after the tree inserts 4,773 buffers in the partition and 7,370 in the top, most on scan shift paths between neighbours on different branches of the tree. Chains stitched in the order of the tree's leaves would remove most of them.
- The scan shift simulation passed on the placed netlists of both levels, on the routed partition (final-3) and on the top's route-2 with final-3's partitions; it was not repeated on the netlists of the ECOs, which change only buffers.
- Flat timing after the top's ECO (`make measure-flat` on so_top_2 and so_ant_3) misses hold by 7.1 ps between the levels at FF, on the input that the top's own sign-off gives -0.4 ps through the partition's view; the top's hold repair into the partitions needs a margin of at least that difference, or the partition's fast view must be looked into.
- The final and ECO scripts of the two levels still repeat their opening, repair and reporting lines, which should move into the flow library like the clock-driver upsizing did.
- Three of the top's mutant survivors and five of the partition's are argued unobservable at the ports (`runs/README.md`), not proved.
- Partition size: the synthesized partition is about twice the plan's estimate, mostly in the lane multipliers, the packers and the input FIFO.
- `make signoff` rebuilds every level to GDS and runs the sign-off, the measurements, the scan shift simulation and the four-state benches, and writes its duration. It has not been run from a clean checkout. The stages alone took about 2 h 50 min for the partition (place-5 to final-3 on eight threads) and about 2 h 30 min for the top (route-2), and the two sign-off runs about 40 minutes and over an hour.
