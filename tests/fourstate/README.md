# Four-state simulations

The top's synthesized netlist (`build/sbf_top/1_synth.v`, made by `make synth-sbf_top`) is simulated in four states with Icarus Verilog, together with the partition RTL of all eight partitions. `tests/fourstate/run.sh` copies the netlist to `build/fourstate/` with the LVT cells renamed to RVT, because the PDK has Verilog models for RVT cells only, and has Yosys write the partition as plain Verilog after `proc`, because Icarus cannot elaborate its SystemVerilog. It runs both benches, passes any plusargs on to them and exits non-zero on any failure. The clamp bench forces every output of `u_ant4` to `u_ant7` to unknown and holds `pwr_off_req` high and `pwr_good` low from reset, so power control stays in `OFF` with the clamps enabled. Antennas 0 to 3 are configured with four subbands of 16 taps at D = 2 and swapped, and until 300 of their beats have arrived, every `clk` edge must show `fft_tvalid`, `pwr_off_ack` and `scan_out` known, `pwr_off_ack` high and no beat of antennas 4 to 7. The payload (`fft_tdata`, `fft_tuser`, `fft_tlast`) must be known on every edge as well. The reset bench starts with every flip-flop unknown, asserts `rst_n` and `dfe_rst_n` after three edges, and requires `fft_tvalid`, `fft_tlast`, `fft_tuser` and `pwr_off_ack` to be known from the fourth edge on, through 20 edges of reset and 300 after it, while power returns and partitions 4 to 7 leave reset.

The cell models have zero delay, and the partitions run as RTL, so timing and the partition netlist are not covered. Scan shift, `test_mode`, the inputs of the unpowered partitions and the beat values (which the top-level testbench compares) are not checked either. Each bench was seen to fail on a bad input: `+open_clamps` forces the clamp enable to 0, and `+keep_rst_n` asserts only `dfe_rst_n`. The reset bench first failed on the design itself, because the payload register of `sbf_stream_slice` had no reset and its clock gate stayed closed until the first beat, so `fft_tuser` and `fft_tlast` were unknown until a beat had passed. That register is now reset, and its clock gate opens in reset.

| run | result |
|---|---|
| clamp | pass, 300 beats of antennas 0 to 3, no unknown output on any edge, about 60 s |
| clamp, `+open_clamps` | fail, `fft_tvalid` and `scan_out[31:16]` unknown from 47 ns, stopped after 51 errors |
| reset, before the stream register was reset | fail, `fft_tlast` and `fft_tuser` unknown on all 320 edges, `fft_tvalid` and `pwr_off_ack` known on all |
| reset | pass, all four outputs known on all 320 edges |
| reset, `+keep_rst_n` | fail, `fft_tvalid` unknown on all 320 edges |
