# Tacana-SBF

Tacana-SBF is the f-OFDM subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own hardened partition, `sbf_antenna`, which mixes up to four subbands of the antenna's 61.44 Msps stream to baseband, filters and decimates each with a symmetric FIR filter of up to 512 taps on a shared array of four pre-add multiply lanes, removes the cyclic prefix and hands 16-bit I/Q beats to the FFT cluster. The top level, `sbf_top`, holds the crossing from the DFE clock, the configuration decoder, the broadcast spine, the symbol timing generator, the output merge into one AXI4-Stream and the power control of the switched row (partitions 4 to 7 on `VDD_SW`). The design is built in the ASAP7 kit at 1.0 GHz at the slow corner.

![placed partition](runs/images/sbf_antenna_place.png)

**Status: not signed off.** The specification, reference model, RTL of both levels and the top-level testbench are in place, and the partition is placed on its designed floorplan. Clock trees, routing, GDS and the sign-off of layout, timing and decks are open (see Open items).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS STATUS_PLACE_WNS | STATUS_PLACE_RUN |
| workload | 30 taps over decimation per lane, no dropped sample | 30, 0 dropped | `signoff --only bench` on sbf_top |
| partition cells | about 26,000 (limit 52,000 x 1.5 synthesized) | STATUS_CELLS | STATUS_SYNTH_RUN |
| MAC lanes | 3 to 4 | 4 | |
| partition utilization | 54% on the routed partition | STATUS_UTIL (placed, not routed) | STATUS_PLACE_RUN |
| SLVT share | at most 25% | 0% (LVT only so far) | STATUS_PLACE_RUN |
| IR drop | 3% per rail at 1.25 x full load | not run | |
| mutants | 85% of 30, 70% of 20 control | see runs/README.md | |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test and schedule check, `signoff run --only lock,design,bench,mutants` on both levels, the flow through global placement of `sbf_antenna`, `signoff run --early` on both levels and the floorplan check. `make help` lists the flow's stages. Results go to `build/`, which is best made a link to a folder with room (it is not committed).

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

Listed with their figures in `signoff/pending`.
