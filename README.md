# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition](runs/images/sbf_antenna_route.png)

**Status: not signed off.** The partition is routed clean, filled, streamed to GDS and run through every sign-off check (run `so_ant_full2`): 24 checks pass, among them routing, DRC, LVS, gatesim, equivalence, power and the timing checks other than those below. It misses hold by 7.5 ps at the fast corner on 13 endpoints, the clock-pin slew limit at the typical corner on 25 pins, and its IR-drop share (0.72% against 0.6%). These stand in `signoff/pending` with their figures. The post-route ECO stage that repairs the first two is written, and its first run stopped with a router error (`runs/sbf_antenna_route.rst`). The top is placed and its clock tree is built on views of the placed partition; its routing, GDS and sign-off are open. The RTL is frozen.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. A figure of a placed or clock-tree database is an estimate of the routed one, and the memories have typical timing only.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition setup slack +48.7 ps at SS, hold -7.5 ps at FF (extracted, every mode); top WNS +9.7 ps placed | so_ant_full2; top place-2 in `runs/README.md` |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | `signoff --only design,bench` on `sbf_top` (build/so_top_bench3) |
| schedule | every admitted configuration at the limit | 8,250 configurations, no drop with two-word packers | `python3 -m model.schedule --check` |
| partition size | about 26,000 cells (sign-off limit 52,000 x 1.5 synthesized) | 54,575 synthesized cells, 59,718 routed, 8,040 um2 | so_ant_full2, route-2 |
| top size | about 14,000 cells of its own | 14,757 mapped cells | top synthesis |
| MAC lanes | 3 to 4 | 4 (three lanes would need three-word packers) | `doc/schedule.rst` |
| partition outline | square to 1.3:1, 54% utilization routed | 157.4 x 157.7 um, 50.1% routed (cells, taps and macros over the core) | route-2 |
| SLVT share | at most 25% | partition 0% (LVT only, repair needed none) | route-2, cell report of the flow |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28/30 and 17/20, top passes in CI | `runs/README.md` |
| coverage | 90% of lines and branches | partition 100% of lines and branches, top 100% of lines and 99.5% of branches | cov_ant, cov_top |
| four-state | no unknown top output with switched outputs unknown, none after reset | both pass | `tests/fourstate/run.sh` |
| IR drop | 3% per rail at 1.25 x full load (partition share 0.6%, top 1.8% at the workload) | partition 0.72% VDD, 0.68% VSS at the workload's 47.8 mW (0.90% and 0.86% at 1.25 x); top not run | so_ant_full2 |
| routing, DRC, LVS | clean | partition: 0 router markers, signoff routing, DRC and LVS pass; top open | so_ant_full2 |
| scan | every chain shifts at both levels, also with the clamp register at 1 | 4 partition chains (1,817 to 1,820 flip-flops) and all 35 top chains pass on the placed netlists | `make scan-sim`, `tests/scan/README.md` |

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

- Routing, fill and GDS of both levels, and every sign-off check that needs them (timing with parasitics, clocks, electrical, placement, grid, routing, IR drop, power, DRC and LVS).
- The top's worst placed path (+9.7 ps) is `scan_en` into a `dfe_clk` register under the crossing bound, which needs a budget of its own, and the top's 1 ns reset bound reaches through the synchronizers into the whole reset fanout.
- The top was placed on views of the placed partition, whose clocks are ideal; its clock tree must be built on the routed views.
- UPF of the two domains, the top's views and the scan shift simulation through every chain.
- Partition size: the synthesized partition is about twice the plan's estimate, mostly in the lane multipliers, the packers and the input FIFO.
- Three of the top's mutant survivors and five of the partition's are argued unobservable at the ports (`runs/README.md`), not proved.
