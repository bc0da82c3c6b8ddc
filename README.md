# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![routed partition, final-7](runs/images/sbf_antenna_final7.png)

![routed top, final-11](runs/images/sbf_top_final11.png)

**Status: the partition is signed off; the top is not signed off.** `make signoff SIGNOFF_FLAGS=--record` ran as one command from a clean checkout of commit 1b5bdbb with an empty build folder to its end in 15,281 s (4 h 15 min), with 0 parts failed (make_signoff_6). It rebuilt both levels on the RTL with the two changes after the freeze (Design review, section Changes after the RTL freeze), and its databases and netlists are byte-identical to those of final-7 and final-11 from make_signoff_4; its sign-off runs (so_ant_13 PASS, so_top_13 OPEN on the same `tool:` item), own scripts and measurements gave the figures of make_signoff_5, with one check fewer at each level, since the lock comparison is not applicable in the clone's folder, and the record `runs/signoff.csv` was unchanged. The partition `sbf_antenna` (final-7) passes its sign-off (`so_ant_12`, SIGNOFF PASS) and the release bars (`so_ant_11_release`, SIGNOFF PASS). The top `sbf_top` (final-11) gives SIGNOFF OPEN in the whole run `so_top_12`: 28 checks pass, and DRC is open on its `tool:` item M4.S.2 alone, with 48 markers, all at a memory's pin inside the partitions (`make measure-drc-pins`, run measure_12). The RTL is frozen, and every change after the freeze stands in the Design review.

## Release

Release 1.1 is the hand-off of final-7 and final-11, made by `make release` and checked by `make release-check` in make_signoff_5 (run release_3) with the flow of commit 79a0228: 28 files with their SHA256SUMS. The partition is packed on its PASS. The top is packed on its OPEN verdict, with `open.txt` naming the DRC `tool:` item, and is not signed off. Release 1.0, the hand-off of final-6 and final-10b (release_2, at commit d3ad69f), was made on the RTL before the two changes and is withdrawn. The rebuild needed no ECO script or patch outside the flow, so none is kept for the earlier layout.

- Closed: partition sign-off and release bars (so_ant_12, so_ant_11_release); a whole top sign-off run, OPEN on the DRC `tool:` item alone, with setup +25.9 ps, hold +9.2 ps, clocks, electrical, routing, LVS, power, IR and levels passing (so_top_12); flat timing and the project's measurements (measure_12); scan shift, UPF and four-state benches on the routed netlists and the mutant proofs (own_12); IR per rail at 1.25 times full load (ir_rails_7).
- Closed: `make signoff` as one command from a clean checkout, in 4 h 15 min (make_signoff_6).
- Open: the top's DRC `tool:` item, and with it the top's release bars.

## Targets

Figures come from the runs named in the last column, recorded in `runs/`. The memories have typical timing only.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | partition setup +71.9 ps at SS, hold +9.4 ps at FF (extracted, every mode); top (final-11) setup +25.9 ps, hold +9.2 ps | so_ant_12; so_top_12 |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | so_ant_12 (bench), mut_top_2 (bench on `sbf_top`) |
| partition outline | square to 1.3:1, 54% routed, die at most 23,200 um2 | 151.092 x 151.200 um (22,845.1 um2), 54.5% routed (final-7), 1.00:1 | so_ant_12; measure_12 |
| top outline | die at most 228,000 um2, plain channels at most 12 um | 682.398 x 326.700 um (222,939 um2), channels 11.916 to 11.964 um | make_signoff_4 |
| size | about 222,000 cells in all | partition 55,671 synthesized; top 14,844 synthesized; table per unit in the specification | so_ant_12, so_top_12, size_1 |
| SLVT share | at most 25% | partition 0 of 57,918 cells, top 55 of 16,595 | measure_12 |
| M6 band | a third of the M6 tracks over each partition left to the top | 1,695 of 2,027 free, none of the 676 northmost used (final-7) | measure_12 |
| clock tree | latest sink about 700 ps after `clk` at SS | flat: 64,533 sinks 567.2 to 684.3 ps at SS; partition insertion 256.0 to 323.1 ps at SS; hold between the levels +21.3 ps at FF; port skew 28.4 ps | measure_12; so_top_12 |
| hold buffers | cut by three quarters | partition 2,424 against 5,655 in final-4 (57% fewer); top 808 on final-11 against 7,221 at the old top's tree stage alone (89% fewer) | measure_12 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28/30 and 17/20; top 26/30 and 18/20 | so_ant_12, so_top_12 |
| coverage | 90% of lines and branches | partition 100% and 100%, top 100% and 99.5% | so_ant_12, mut_top_2 |
| IR drop | 3% per rail at 1.25 x full load | VDD 1.821%, VDD_SW 1.782%, VSS 1.851% (top final-11 with partition final-7, scaled) | ir_rails_7 |
| routing, DRC, LVS | clean | partition: 0 markers after its ECO, DRC and LVS pass; top final-11: routing (0 router markers) and LVS pass, DRC 48 M4.S.2 markers at a memory's pins inside the partitions (all placed there by `make measure-drc-pins`) | so_ant_12; so_top_12, measure_12 |
| scan | every chain shifts at both levels | partition's 4 chains pass on final-7; top's 71 checks pass on final-11 | own_12 (`make scan-sim SCAN_STAGE=6_final`) |
| four-state | no unknown top output with switched outputs unknown, none after reset | pass on final-11's netlist (clamp and reset benches) | own_12 (`tests/fourstate/run.sh`) |

## RTL freeze

The RTL of both levels is frozen. The outline is derived in the specification (Floorplan and clocking) from the routed figures of the frozen RTL. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and each change made since stands with its reason in the Design review (section Changes after the RTL freeze).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test and schedule check, a check that the stage inputs follow nested `source` lines (with its fault case), `signoff run --only lock,design,bench,mutants,coverage` on both levels, the flow through global placement of `sbf_antenna`, `signoff run --early` on both levels and the floorplan check. `make help` lists the flow's stages, `make release-sbf_top` writes the finished top's own LEF and Liberty views, and `make formal` runs the module-level proofs of eight mutant survivors, three of the partition and five of the top (`tests/formal/`). `make signoff` rebuilds both levels from a clean checkout, runs the sign-off with the release bars against the figures in `runs/signoff.csv`, the project's own scripts and `make release`, and writes each part's time to `build/signoff/duration.txt`. After a change that moves the figures, `make signoff SIGNOFF_FLAGS=--record` writes the record. Results go to `build/`, which is best made a link to a folder with room (it is not committed).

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

- `signoff run --release` at the top on final-11 (so_top_12_release) fails on the DRC `tool:` item alone (29 passed, record within 2%), so the top is packed on its OPEN verdict.
- At the top the command reports DRC markers inside the memories' pins that the partition's own run excuses; it stands as a `tool:` item, and the project's own check `make measure-drc-pins` stands in for that rule: it places each M4.S.2 marker of the top's run between a memory's signal pin and its rail, which the kit's LEF sets 24 nm apart, and fails on any other (48 of 48 on so_top_12, run measure_12; 82 of 82 on a second draw, so_top_12_drc2, run drc_pins_6).
- The top's DRC judges a sample of its windows.
- The partition's hold buffers fell short of the three quarters aimed at (Hold buffers).
- Resets need a minimum assertion width of 8 cycles of `clk` (crossing FIFO).
- Mutant survivors that the specification leaves free.
- The partition views read the partition pins more kindly than flat timing.
- Four-state simulation uses the partitions' RTL.
- The design is about 2.2 times the requirements' size estimate.
- The bench's late-write and drain cases have known limits (Drain and admission rebuild record, section Known limits of the new cases).
