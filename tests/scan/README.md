# Scan shift simulation

At floorplan the flow replaces every `DFFHQNx` flip-flop with the `SDFHx` scan flip-flop of the same drive. After global placement it stitches the chains by location, one set for each clock, and at the clock stage it stitches them again in the order of the built tree. The `SDFH` has a `QN` output only, and each `QN` drives the next `SI` directly, so every stage inverts. A chain of N flip-flops therefore returns its input N shift cycles later, inverted when N is odd. The last flip-flop of a chain drives its `scan_out` port through an `AND2x2` gate whose other input is `test_mode`, so that the port holds 0 in the functional mode, whatever the state of a chain end without reset. The testbenches check this on the gate netlist of the placed or routed database, with `scan_en` and `test_mode` at 1.

| level | chains | clock | ports |
|---|---|---|---|
| `sbf_antenna` | 4 | `clk` | `scan_in[3:0]` to `scan_out[3:0]` |
| `sbf_top`, partition `u_antk` | 4 for each k | `clk` | `scan_in[4k+3:4k]` to `scan_out[4k+3:4k]` |
| `sbf_top` | 2 | `clk` | `scan_in[33:32]` to `scan_out[33:32]` |
| `sbf_top` | 1 | `dfe_clk` | `scan_in[34]` to `scan_out[34]` |

The chains of `u_ant4` to `u_ant7` leave the top through the clamps, whose enable is the clamp register of power control (`u_power/clamp_reg`) ANDed with NOT `test_mode`.

## Flip-flops outside the chains

The swap maps `DFFHQNx1` to `DFFHQNx3` only. The placed runs of both levels report no flip-flop kept out by name (`scan_exclude` is empty), and every other flip-flop of the netlist is outside the chains.

| level | flip-flops | reason |
|---|---|---|
| `sbf_antenna` | none, all 7,545 of final-7 are scan flip-flops | |
| `sbf_top` | the eight `DFFASRHQNx1` of the reset synchronizers `u_main_reset_sync`, `u_main_reset_sync_dfe`, `u_dfe_reset_sync` and `u_dfe_reset_sync_clk` (`stage1_n_reg` and `stage2_n_reg` of each) | They have an asynchronous reset, which the ASAP7 scan flip-flop lacks (Specification, Power and reset). |

The first stages of the other synchronizers, which the top's setup matches with `*_sync.stage1*`, are on the chains, but the flow never puts one at the end of a chain.

## Running

| command | what runs |
|---|---|
| `make scan-sim-sbf_antenna` | the partition netlist alone, its four chains |
| `make scan-sim-sbf_top` | the top netlist with eight instances of the partition netlist, all 35 chains and the clamp case |
| `make scan-sim` | both, one after the other |
| `make scan-sim-fault` | both testbenches on their bad inputs, and succeeds only when each fails as expected |
| `make scan-sim SCAN_STAGE=6_final` | the same on the routed databases |

`tests/scan/netlist.tcl` writes `build/scan/<block>_<stage>.v` from `build/<block>/<stage>.odb`, with the typical Liberty views read so that the macros and the partitions keep their bus ports. A netlist written elsewhere can be given as `SCAN_ANTENNA_NETLIST` or `SCAN_TOP_NETLIST`. The expected chain lengths are the `scan: chain` lines of the logs of the stage that last stitched the chains (`SCAN_ANTENNA_LOG`, `SCAN_TOP_LOG`): the place logs for `4_place`, the clock-stage logs for a later stage. At the top, chain 4k + i of `u_antk` has the length of partition chain i. `tests/scan/run.sh` checks its inputs, builds the testbench with Verilator and runs it, and any missing file, build error, time-out (`TIMEOUT`, 900 s) or missing verdict is a failure. `SCAN_THREADS` (3) sets the OpenROAD and Verilator threads, and plusargs given to `run.sh` after the level reach the testbench (`+seed=N`).

The netlist runs with the PDK's RVT models of the combinational cells, with the LVT and SLVT cells renamed to RVT in the copy of the netlist because they share the function. The PDK models its flip-flops, latches and clock gates with UDP tables and the delayed signals of their timing checks, which Verilator leaves undriven, so `tests/scan/sequential.v` models them from the Liberty functions instead. The memories are the models in `rtl/macros`. Simulation is two-state and without delays, and the C++ is compiled at `-O0`, since at `-Os` the compile took most of the top's build time.

## Shift sequence

The partition holds `rst` for four `clk` edges, since the port is registered. The top holds `rst_n` and `dfe_rst_n` low for four edges and waits eight more after their release. Then `scan_en` and `test_mode` go to 1 and stay there. Both clocks run at 10 ns, `dfe_clk` a quarter period after `clk`, so that a flip-flop of the wrong clock on a chain would change its measured length. Scan inputs change on the falling edge of their clock, and scan outputs are sampled there.

Each chain gets its own pseudo-random sequence for the longest chain plus 512 cycles. The lag is measured, not assumed: it is the first lag and polarity at which the output repeats the input over at least the last 256 cycles. A chain passes when the lag equals its length in the place log and the output is inverted exactly when that length is odd.

The top then checks case R4 (Design review, First review). Chains 32 and 33 are held at a constant until the clamp register holds 1 (0 is tried first, and 1 if the register is not at 1 after the longer of the two chains has filled, because a constant input leaves alternating values along a chain). The other 33 chains then shift a new sequence for the same number of cycles. The register must read 1 on every one of those cycles, every shifted chain, including the 16 through the clamps, must pass again, and chains 32 and 33 must return their constant.

## Bad inputs

| target | bad input | expected failure |
|---|---|---|
| `scan-sim-fault-stage` | `tests/cases/scan_broken_stage.tcl` bypasses the 1,000th flip-flop of partition chain 1 | chain 1 alone, one flip-flop short and of the other polarity |
| `scan-sim-fault-clamp` | `tests/cases/scan_clamp_unfixed.tcl` ties low the input of the top's clamp-enable gate that `test_mode` drives, which is the design before the fix of case R4 | chains 16 to 31 in both shifts, 32 of the 71 checks |

## Results

Verilator 5.046, three threads. The last row is the run own_12 on the routed final-7 and final-11. The rows above it are the runs on `4_place.odb` of both levels, unless noted, on the netlists of the time the testbenches were written, whose partition chains were shorter.

| run | result | build | run |
|---|---|---|---|
| `scan-sim-sbf_antenna` | pass, chains of 1,820, 1,820, 1,820 and 1,817 flip-flops, the last inverted | 124 s | 1 s |
| `scan-sim-sbf_antenna SCAN_STAGE=5_clock` | pass, the same lengths and polarities through the clock tree and the hold buffers | 112 s | 1 s |
| `scan-sim-sbf_top` | pass, 71 of 71 checks, partition chains as above, chains 32 to 34 of 2,065 (inverted), 2,064 and 274, clamp register at 1 on 2,577 of 2,577 cycles | 559 s | 83 s |
| `scan-sim-fault-stage` | fails as expected, chain 1 measured 1,819 inverted against 1,820 true | 114 s | 1 s |
| `scan-sim-fault-clamp` | fails as expected, chains 16 to 31 in both shifts (no lag repeats the input) with the clamp register at 1 on 2,577 of 2,577 cycles, every other check passes | 527 s | 73 s |
| `scan-sim SCAN_STAGE=6_final` (own_12) | pass, partition chains of 1,887, 1,887, 1,887 (each inverted) and 1,884 flip-flops; at the top 71 of 71 checks, chains 32 to 34 of 2,065 (inverted), 2,064 and 274, clamp register at 1 on 2,577 of 2,577 cycles | 100 s and 916 s | 0 s and 34 s |

## Not covered

The shift is simulated without delays, so hold and setup along the chains are left to the shift-mode timing. The order of the flip-flops within a chain is not checked, because two swapped stages give the same shift response. No capture cycle is simulated, so the functional side of the scan multiplexer is not covered. In the partition run the functional inputs are tied to 0, and Verilator removes the logic that this leaves constant, which does not touch the chains.
