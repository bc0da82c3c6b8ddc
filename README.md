# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition](runs/images/sbf_antenna_route.png)

**Status: not signed off.** The partition is routed clean, filled, streamed to GDS and run through every sign-off check (run `so_ant_full2`): 24 checks pass, among them routing, DRC, LVS, gatesim, equivalence, power and the timing checks other than those below. It misses hold by 7.5 ps at the fast corner on 13 endpoints, the clock-pin slew limit at the typical corner on 25 pins, and its IR-drop share (0.72% against 0.6%). These stand in `signoff/pending` with their figures. The post-route ECO stage that repairs the first two is written, and its first run stopped with a router error (`runs/sbf_antenna_route.rst`). The top is routed clean and filled on views of the placed partition (setup +46.6 ps at SS, hold -18.2 ps at FF in the flow's own report), with its bumps, M8 and M9 grid and the UPF of both domains written; its GDS, drop analysis, UPF check and sign-off are open, and it must be rebuilt on the routed partition's views. The RTL is frozen.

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
| SLVT share | at most 25% | partition 0 of 59,718 cells, top 0 of 22,945 (clock-tree database) | `make measure-vt` on final-2 and the top's clock stage |
| M6 band | a third of the M6 tracks over each partition left to the top | 1,711 of 2,116 M6 signal tracks free (80.9%), none of the 705 northmost used | `make measure-band` on final-2 |
| clock tree | no target in the specification | partition insertion 254 to 347 ps (mean 290 ps), spread 93.5 ps at SS | `make measure-clock` on so_ant_full |
| flat timing | met across the hierarchy | trial only: hold between top and partitions -225 ps at SS, on the top's clock-tree database with estimated parasitics and the routed partition | `make measure-flat`, `doc/measurements.rst` |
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

- Partition hold at FF (-7.5 ps, 13 endpoints at the coefficient banks' write data) and clock-pin slew at TT (71 ps on 25 pins): the post-route ECO stage (`extract`, `eco_route`) repairs both, and its first run stopped with DRT-1231. It now also reroutes the nets beside each change, which has not been run.
- Partition IR drop, 0.72% of VDD and 0.68% of VSS at the coefficient bank `u_coef_ram1` against a share of 0.6%: the grid needs denser M5 straps over the memories, and a rebuild from the grid stage.
- The M6 band reserves 705 of 2,116 signal tracks, one short of a third because the grid stage rounds down; the routed partition leaves 1,711 free.
- Hold repair after the partition's tree inserts about 5,200 buffers, most on scan shift paths between neighbours on different branches of the tree. Chains stitched in the order of the tree's leaves would remove most of them.
- The top: routed and filled on views of the placed partition, with hold -18.2 ps at FF in the flow's report; GDS, UPF check, IR drop and every sign-off check not run (`runs/sbf_top_route.rst`). A trial of the flat timing found hold between the top and the partitions at -225 ps, which the top's tree must correct once it balances against the routed partition's views.
- The top's reset bound: once the tree is built, the resets' input delays count from a register's clock pin and put the tree's latency into the 1 ns bound. The flow widens the bound by the clock's mean latency; the constraints should give the resets an input delay without a reference pin.
- Three of the top's mutant survivors and five of the partition's are argued unobservable at the ports (`runs/README.md`), not proved.
- Partition size: the synthesized partition is about twice the plan's estimate, mostly in the lane multipliers, the packers and the input FIFO.
- `make signoff` rebuilds every level to GDS and runs the sign-off, the measurements, the scan shift simulation and the four-state benches. It has not been run from a clean checkout, so its duration is not known.
