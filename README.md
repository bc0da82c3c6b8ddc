# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition, final-6](runs/images/sbf_antenna_final6.png)

![routed top, final-10b](runs/images/sbf_top_final10b.png)

**Status: the partition is signed off; the top is not signed off.** The partition `sbf_antenna` (final-6) passes its sign-off (`so_ant_10`, SIGNOFF PASS) and the release bars (`so_ant_10_release`, SIGNOFF PASS). The top `sbf_top` (final-10b) gives SIGNOFF OPEN in `so_top_10b`: every check passes but DRC, whose 48 M4.S.2 markers inside the memories' pins stand as a `tool:` item (see Open items). The RTL is frozen.

## Release 1.0

Release 1.0 is the hand-off of final-6 and final-10b, made by `make release` (run release_2) from `so_ant_10`, `so_top_10b` and the drop run ir_rails_5. The flow of this commit finds every stage of both levels up to date on those databases. The pack holds GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC per mode, UPF and the drop per rail, with its manifest, and an `open.txt` that names the top's open DRC item. The Integration notes describe each view.

- Closed: partition sign-off and release bars; top setup (+13.5 ps), hold (+9.6 ps), clocks, electrical, routing, LVS, power and IR in `so_top_10b`; flat timing at every corner and the project's measurements (measure_10b); scan shift, UPF and four-state benches on the routed netlists (own_10b); IR per rail at 1.25 times full load (ir_rails_5).
- Open: the top's DRC `tool:` item, so `signoff run --release` at the top (`so_top_10b_release`) passes 29 checks and fails DRC alone; `make signoff` has not run as one command, and its measured parts add up to about 6 h 20 min against 5 hours.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The memories have typical timing only.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition setup +73.0 ps at SS, hold +8.8 ps at FF (extracted, every mode); top (final-10b) setup +13.5 ps, hold +9.6 ps | so_ant_10; so_top_10b |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | so_ant_10 (bench), `signoff --only design,bench` on `sbf_top` |
| partition outline | square to 1.3:1, 54% routed, die at most 23,200 um2 | 151.092 x 151.200 um (22,845.1 um2), 53.4% routed (final-6), 1.00:1 | so_ant_10; measure_10b |
| top outline | die at most 228,000 um2 | 682.560 x 326.700 um (222,993 um2), SIGNOFF OPEN on drc only | so_top_10b |
| size | about 222,000 cells in all | partition 54,575 synthesized; top 14,820 synthesized; table per unit in the specification | so_ant_10, size_1 |
| SLVT share | at most 25% | partition 1 of 56,440 cells, top 64 of 17,105 | measure_10b |
| M6 band | a third of the M6 tracks over each partition left to the top | 1,702 of 2,027 free, none of the 676 northmost used (final-6) | measure_10b |
| clock tree | latest sink about 700 ps after `clk` at SS | flat: 62,389 sinks 519.0 to 678.1 ps at SS; partition insertion 252.8 to 338.0 ps, clock-pin slew 52.1 ps at TT (limit 60), port skew 35.5 ps at SS | measure_10b; so_ant_10 |
| hold buffers | cut by three quarters | partition 1,983 against 5,655 in final-4 (65% fewer); top 1,322 on final-10b against 7,221 at the old top's tree stage alone (82% fewer) | measure_10b |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28/30 and 17/20; top 26/30 and 18/20 | so_ant_10, mut_top_1 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | so_ant_8, cov_top |
| IR drop | 3% per rail at 1.25 x full load | VDD 1.819%, VDD_SW 1.773%, VSS 1.847% (top final-10b with partition final-6, scaled) | ir_rails_5 |
| routing, DRC, LVS | clean | partition: 0 markers after its ECO, DRC and LVS pass; top final-10b: routing and LVS pass, DRC 48 markers at a memory's pins inside the partitions (all placed there by `make measure-drc-pins`) | so_ant_10; so_top_10b |
| scan | every chain shifts at both levels | partition's 4 chains pass on final-6; top's 71 checks pass on final-10b | own_10b (`make scan-sim SCAN_STAGE=6_final`) |
| four-state | no unknown top output with switched outputs unknown, none after reset | pass on final-10b's netlist (clamp and reset benches) | own_10b (`tests/fourstate/run.sh`) |

## RTL freeze

The RTL of both levels is frozen. The outline is derived in the specification (Floorplan and clocking) from the routed figures of the frozen RTL. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test and schedule check, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the flow through global placement of `sbf_antenna`, `signoff run --early` on both levels and the floorplan check. `make help` lists the flow's stages, `make release-sbf_top` writes the finished top's own LEF and Liberty views, and `make formal` runs the module-level proofs of eight mutant survivors, three of the partition and five of the top (`tests/formal/`). `make signoff` rebuilds both levels from a clean checkout, runs the sign-off with the release bars against the figures in `runs/signoff.csv`, the project's own scripts and `make release`, and writes each part's time to `build/signoff/duration.txt`. After a change that moves the figures, `make signoff SIGNOFF_FLAGS=--record` writes the record. Results go to `build/`, which is best made a link to a folder with room (it is not committed).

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

Each item has a record in `runs/open_items.rst`.

- `make signoff` has not run to its end as one command from a clean checkout; its measured parts add up to about 6 h 20 min.
- The rebuilt top is not signed off: so_top_10b passes every check but DRC (the `tool:` item below).
- `signoff run --release` at the top fails on the DRC `tool:` item alone (29 checks pass).
- At the top the command reports 48 DRC markers inside the memories' pins that the partition's own run excuses; it stands as a `tool:` item, and the project's own check `make measure-drc-pins` stands in for that rule: it places each M4.S.2 marker of the top's run between a memory's signal pin and its rail, which the kit's LEF sets 24 nm apart, and fails on any other (48 of 48 on so_top_9 and on so_top_10b).
- The top's DRC judges a sample of its windows.
- The partition's hold buffers fell by 65%, short of the three quarters aimed at (the top's by 82%).
- Resets need a minimum assertion width of 8 cycles of `clk` (crossing FIFO).
- Mutant survivors that the specification leaves free.
- The partition views read the partition pins more kindly than flat timing.
- Four-state simulation uses the partitions' RTL.
- The design is about 2.1 times the requirements' size estimate.
