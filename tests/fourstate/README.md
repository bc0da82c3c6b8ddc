# Four-state simulations

The routed netlist of the top is simulated in four states with Icarus Verilog, every flip-flop starting unknown. The clamp bench shows that the clamps of the switched row keep the unknown outputs of partitions 4 to 7 away from every top output while antennas 0 to 3 stream through the merge. The reset bench shows that the control outputs are known after reset. `tests/fourstate/run.sh` runs both benches, passes any plusargs on to them and exits non-zero when a bench fails, does not compile or gives no verdict. `make signoff` calls it after the final stage, whose netlist `build/sbf_top/6_final.v` is the default.

## Netlists

The top is always a netlist, and the eight partitions are the partition RTL unless `ANTENNA_NETLIST` names a partition netlist, which then stands in all eight.

| run | top | partitions 0 to 7 |
|---|---|---|
| `make signoff`, `run.sh` without variables | routed, `build/sbf_top/6_final.v` | RTL |
| `NETLIST=...` | the given netlist, routed or synthesized | RTL |
| `ANTENNA_NETLIST=...` | as above | the given partition netlist |

The partitions stay RTL for two reasons, both measured on final-4 (runs `fs_net_4` and `fs_net_5` below). Icarus needs about 0.33 s per cycle of `clk` with eight routed partitions of 60,077 cells, against 0.02 s with the RTL, so the clamp run would take about 7 minutes instead of 30 s, and each compile takes about a minute instead of 10 s. The routed partition also does not stay known in four states, although the RTL does. On final-4 the chain ends of its scan chains 1 to 3 were flip-flops without reset, so `scan_out[15:0]` was unknown from reset on. Since make_signoff_3 every chain of both levels reaches its `scan_out` port through an AND gate with `test_mode`, which holds the port at 0 in these benches; a run with the routed partition netlist has not been repeated since. Its data path turns `fft_tvalid` unknown 1,107 ns into the run, because bit 0 of the scheduler's decimation counter of subband 3 (`u_filter.u_scheduler/decimation_count[12]_reg`) has no reset and is loaded at the swap through logic that ANDs the bit with its own complement. That term is 0 in hardware and unknown in simulation, so the bit never becomes known. A gate-level four-state run of the partition therefore needs its flip-flops without reset started at random known values, which the sequential models do not offer.

Each netlist is copied to the output folder (`build/fourstate` by default) before it is compiled.

- The LVT and SLVT cells are renamed to RVT, because the PDK has Verilog models for the RVT cells only and the three share their function.
- Filler, tap and decap cells are dropped. They have no ports, and eco-4 of the top holds 778,901 of them against 25,601 logic cells. An instance of one written over several lines is not dropped and fails the compile, since no model defines it.
- The sequential cells (flip-flops, latches and the `ICGx2` clock gate) come from `tests/fourstate/sequential.v`, which implements the functions of the Liberty views. The PDK models them with UDP tables that update in the active region, so in a netlist without delays a flip-flop on a short branch of the clock tree could change before one on a long branch has sampled. The project's models update in the nonblocking region, and a clock edge to or from an unknown keeps the state only where the new value equals it, as the PDK's tables do. Icarus reads the PDK's sequential models too, apart from three `ifnone` paths on clock edges that it skips with a "sorry" message. `SEQUENTIAL=kit` selects them, and on eco-4 they give the same beats as the project's models (`fs_net_3`).
- Icarus cannot elaborate the partition's SystemVerilog, so Yosys writes the partition RTL as plain Verilog after `proc`, with the clock gate cell as a black box. The macro models of `rtl/macros` are written the same way for a partition netlist.

## Clamp bench

`rst_n` and `dfe_rst_n` are held low for 16 cycles of `clk`. `pwr_off_req` is high and `pwr_good` low throughout, so power control stays in `OFF` with the clamps enabled, and every output of `u_ant4` to `u_ant7` is forced to unknown. Every round carries a random sample for each of the eight antennas. Eight cycles after the release of reset, antennas 0 to 3 are configured as below and swapped, because a packet that arrives while the synchronized resets are still asserted is discarded. With packets sent on the first edge after the release, the first coefficient write was lost that way, and the unwritten coefficient word reached `fft_tdata` as unknowns.

| register | value, every subband |
|---|---|
| `TAPS` | 8 |
| `DECIM` | 2 |
| `SHIFT` | 8 |
| `NCO_INC` | (s + 1) x 0x0F5C28F6 |
| `COEF_BASE`, `COEF` | 0, one set of four coefficients shared by all subbands |
| `CP_LEN` | 2 |
| `FFT_LEN` | 4 |
| `ENABLE` | 0xF |
| `SYM_PERIOD` (top) | 12 rounds |
| `SYM_FIRST` (top) | 4 rounds |

A symbol then has 2 prefix outputs and 2 beats, so its first and last beats differ, and its 6 outputs at D = 2 span 12 samples, which is the shortest period the host may keep ((`CP_LEN` + `FFT_LEN`) x D rounds). Symbols of one beat (`FFT_LEN` = 2) would save about 100 of the 1,319 cycles, most of which go to the 37 configuration packets at two words a round. The first strobe comes 4 rounds after the swap, so that the first symbol starts N/2 samples after its strobe and not at the filter's first output (sample N - 1), where the second strobe would cut it short.

From the ninth edge of reset to the end of the run, every `clk` edge must show every top output known (`fft_tdata`, `fft_tuser`, `fft_tlast`, `fft_tvalid`, `pwr_off_ack`, `scan_out`), `pwr_off_ack` high and no beat of antennas 4 to 7. Every beat of antennas 0 to 3 must belong to a whole symbol, which is a beat with `fft_tuser[0]` set, then `FFT_LEN`/2 beats in all, the last with `fft_tlast`. The run ends when each of antennas 0 to 3 has delivered a whole symbol in each of its four subbands (`+symbols=N` asks for N), and fails after 6,000 cycles without that or after 50 errors. It prints the symbols per antenna and subband, the cycles of `clk` from the start, the edges on which each output was unknown and a signature of the beats, by which runs on different netlists are compared.

## Reset bench

The reset bench starts with every flip-flop unknown, asserts `rst_n` and `dfe_rst_n` after three edges, and requires `fft_tvalid`, `fft_tlast`, `fft_tuser` and `pwr_off_ack` to be known from the fourth edge on, through 20 edges of reset and 300 after it, while power returns and partitions 4 to 7 leave reset. It first failed on the design itself, because the payload register of `sbf_stream_slice` had no reset and its clock gate stayed closed until the first beat, so `fft_tuser` and `fft_tlast` were unknown until a beat had passed. That register is now reset, and its clock gate opens in reset.

Both benches test each port with its own `$isunknown`, because Icarus 13.0 can return 1 for a concatenation of known variables.

## Running

| command | what runs |
|---|---|
| `tests/fourstate/run.sh` | both benches |
| `tests/fourstate/faults.sh` | both benches on their bad inputs, with the same variables, and succeeds only when each fails as expected |

| variable | default | meaning |
|---|---|---|
| `NETLIST` | `build/sbf_top/6_final.v` | top netlist |
| `ANTENNA_NETLIST` | empty, partition RTL | partition netlist |
| `OUT` | `build/fourstate` | output folder |
| `BENCHES` | `clamp reset` | benches to run |
| `SEQUENTIAL` | `own` | `kit` for the PDK's sequential models |
| `TIMEOUT` | 900 | seconds per bench |

CI does not run the four-state benches (`ci.mk`), so the default is the routed netlist. `NETLIST=build/sbf_top/1_synth.v` runs the synthesized top as before (`fs_syn_1`).

## Bad inputs

| bad input | expected failure | result, run `fs_net_2` |
|---|---|---|
| `+open_clamps` forces the top's `clamp_enable` net to 0 | clamp bench, `fft_tdata` unknown | fails, `fft_tdata`, `fft_tuser`, `fft_tlast` and `fft_tvalid` unknown on 20 of 33 edges, `scan_out` on all 33, stopped after 53 errors |
| `+keep_rst_n` asserts only `dfe_rst_n` | reset bench, `fft_tvalid` unknown | fails, `fft_tvalid`, `fft_tlast` and `fft_tuser` unknown on all 320 edges |

## Results

Runs on eco-4 of the top (`build/keep_eco4/6_final.v`, identical to `build/sbf_top/6_final.v` at the time) and final-4 of the partition (`build/keep_final4/6_final.v`) with Icarus Verilog 13.0, one core per run, and the runs `own_10b` on final-10b of the top (`build/sbf_top/6_final.v`). The times are those of compile and run per bench.

| run | top | partitions | bench | result | cycles | symbols of antennas 0 to 3, each subband | time |
|---|---|---|---|---|---|---|---|
| `fs_net_1` | eco-4 | RTL | clamp | pass, no output unknown on any of 1,311 edges, 32 beats, signature 4a625977 | 1,319 | 1 in each of the 16 | 10 s, 34 s |
| `fs_net_1` | eco-4 | RTL | reset | pass, all four outputs known on all 320 edges | 327 | | 10 s, 9 s |
| `fs_net_3` | eco-4, `SEQUENTIAL=kit` | RTL | clamp | pass, no output unknown on any of 1,311 edges, 32 beats, signature 4a625977 | 1,319 | 1 in each of the 16 | 12 s, 27 s |
| `fs_net_3` | eco-4, `SEQUENTIAL=kit` | RTL | reset | pass, all four outputs known on all 320 edges | 327 | | 10 s, 8 s |
| `fs_net_6` | eco-4 | RTL | clamp, `+symbols=3` | pass, no output unknown on any of 1,701 edges, 96 beats | 1,709 | 3 in each of the 16 | 13 s, 64 s |
| `fs_syn_1` | synthesized, 14,820 cells | RTL | clamp | pass, no output unknown on any of 1,311 edges, 32 beats, signature 4a625977 | 1,319 | 1 in each of the 16 | 10 s, 26 s |
| `fs_syn_1` | synthesized, 14,820 cells | RTL | reset | pass, all four outputs known on all 320 edges | 327 | | 11 s, 9 s |
| `own_10b` | final-10b (17,105 cells) | RTL | clamp | pass, no output unknown on any of 1,311 edges, 32 beats, signature 4a625977 | 1,319 | 1 in each of the 16 | 10 s, 40 s |
| `own_10b` | final-10b (17,105 cells) | RTL | reset | pass, all four outputs known on all 320 edges | 327 | | 10 s, 14 s |
| `fs_net_4` | eco-4 | final-4 | reset | pass, all four outputs known on all 320 edges | 327 | | 58 s, 128 s |
| `fs_net_4` | eco-4 | final-4 | clamp | fails, bits 1 to 3 of `scan_out` of each of partitions 0 to 3 unknown from the first checked edge, stopped after 51 errors | 59 | none | 56 s, 80 s |
| `fs_net_5` | eco-4 | final-4 | clamp, with `scan_out[15:0]` left out of the check in a copy of the bench | fails, `fft_tvalid`, `fft_tdata`, `fft_tuser` and `fft_tlast` unknown from 1,107.5 ns, stopped after 52 errors | 1,133 | none | 66 s, 372 s |

The clamp runs `fs_net_1`, `fs_net_3` and `fs_syn_1` deliver the same beats, so the routed top, the synthesized top and the PDK's sequential models agree. In `fs_net_5`, `fft_tvalid` was traced back through `u_ant0.out_valid` (unknown from 1,100.5 ns), the pending flag of the output stage, the pointers of the alignment buffer, the symbol marks of post-processing, the lane array and the window, and the job queue of the scheduler to `decimation_count[12]_reg`, which stays unknown through the swap at 969.5 ns as described under Netlists. The trace used value dumps of `u_ant0` from 900 ns on.

## Not covered

The cell models have no delays, so timing is not covered. The partition netlist is covered by the reset bench only (`fs_net_4`), for the reasons given under Netlists, and the beat values are compared only between runs of this bench (the top-level testbench checks them against the reference model). Scan shift, `test_mode`, the inputs of the unpowered partitions and power-up through `WAKE` with a stream running are not checked either.
