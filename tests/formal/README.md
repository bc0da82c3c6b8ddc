# Mutant proofs

Three mutants that the partition's mutant check draws with the default seed survive every bench run, and the check's own proof, which works on the whole partition with no knowledge of its environment, leaves them undecided. `tests/formal/run.sh` proves each of them harmless at module level with SymbiYosys (k-induction, smtbmc with Yices), in the environment that the rest of the partition gives the module. `tests/formal/mutate.py` writes each mutated module as a renamed copy of its RTL file into the output folder (`build/formal`, or `OUT`), and stops if a replaced line no longer matches the RTL. Every proof has a control task with one environment assumption removed, which must fail, so a proof cannot pass by comparing a module with itself or by assuming too much. `mixer_subband` also has a cover task that reaches a valid sample of subband 2 out of the filter's reset, so its assumptions leave the normal path open. The ASAP7 clock gate is replaced by a latch model (`clock_gate_model.sv`), and `input_waiting` runs with `multiclock on` for the gated clocks of the fifo entries.

| proof | mutant | proved | environment |
|---|---|---|---|
| `scheduler_remaining` | 93: bit 6 of `u_scheduler.current_remaining` stuck at 0 | every output of `sbf_scheduler` equals that of the mutated copy in every cycle, from a start of zeros | the active N of every subband is a multiple of 8 from 8 to 512 |
| `input_waiting` | 28: `waiting` of `sbf_input` reset to 1 | the fifo head of `sbf_input` equals that of the mutated copy in every cycle, from a start of zeros, with the real `sbf_admission`; also that the head stays empty for three cycles after a reset and holds until it is popped | no swap starts in the cycle after a reset, `pop` only with a head, the fifo never full |
| `mixer_subband` | 16: `mix_valid & enable[s]` stuck at 1 in the `sample_valid` of packer 2 | while the filter is out of reset (`rst` and `hold` low), a subband other than 0 on the mixer's output comes only with `mix_valid` and with that subband enabled | a reset first, and the two head properties that `input_waiting` proves |

The environments come from the partition as it stands. Admission lets only N from 8 to 512 in steps of 8 into the active registers, a job is loaded only for an enabled subband, and the active registers change only at a swap, after the drain, so a job never loads any other N. Mutant 93 only differs when a count above 64 is loaded: a 512-tap job loads 64, which the mutant reads as 0, and both are unequal to 1 and both reach 63 on the next array cycle. `SWAP_EN` is cleared by reset and set only by a write, so a swap starts at the earliest in the second cycle after a reset. The mixer pops only after it started on a present head. The fifo holds at most 9 samples (schedule chapter), so it is never full.

For mutant 16 the proof covers the cycles out of the filter's reset, where the original and the mutated `sample_valid` are then equal. While `rst || hold` is high, the mutated packer may take a stale sample of subband 2 from the mixer's pipeline. The registers that it can change there without a reset are the sample words, `fill_address`, `waiting_cycle`, `waiting_none` and `written_slot`. `hold` ends only with the swap's `apply`, which reloads `fill_address`. The gate values and `written_slot` are read only after the completion or grant that writes them, and of the word that is still being filled the operand select takes only the positions already loaded (specification, section Memories), so a stale word position is never used, in the original or in the mutant.

| run | result |
|---|---|
| `scheduler_remaining`, proof | pass, k-induction at depth 2, about 5 s |
| `scheduler_remaining`, control with N up to 1,016 | fail as expected, the outputs differ in step 1, about 1 s |
| `input_waiting`, proof | pass, k-induction at depth 3 (half cycles, as `multiclock` counts them), about 2 s |
| `input_waiting`, control with a swap allowed in the cycle after a reset | fail as expected, the heads differ in step 19 (the swap's admission takes most of it), about 4 minutes |
| `mixer_subband`, proof | pass, k-induction at depth 8, under 1 s |
| `mixer_subband`, cover | reached in step 11 |
| `mixer_subband`, control with any head after a reset | fail as expected in step 3 |

Two more survivors of the same draw cannot be proved harmless, because they change the cycle of a beat, and no test can catch them, because the specification leaves that cycle free. Mutant 94 (`pending` inverted in `held && pending` of `sbf_output`) only stops the read in the cycle in which a held beat leaves, so after each stall of `out_ready` the next beat comes one cycle later. `held` and `pending` are never both set in the original or in the mutant, so no beat is lost or repeated. Mutant 100 (`oldest_jobs == 5'd1` stuck at 0 in the write gate of packer 3) makes subband 3 wait until every older job of the subband has finished instead of until the last reader has passed its word, which is the conservative rule of the schedule chapter. That rule drops no word with a packer of two full words over the model's whole check (longest write wait 116 cycles against about 129), so only the order of writes and array cycles changes, and with it the cycle of the outputs.
