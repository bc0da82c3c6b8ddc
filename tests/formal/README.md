# Mutant proofs

Some mutants that the mutant checks of the partition and the top draw with the default seed survive every bench run, and the check's own proof, which works on the whole design with no knowledge of its environment, leaves them undecided. `tests/formal/run.sh` proves them harmless at module level with SymbiYosys (k-induction, smtbmc with Yices), in the environment that the rest of the design gives the module. `tests/formal/mutate.py` writes each mutated module as a renamed copy of its RTL file into the output folder (`build/formal`, or `OUT`), and stops if a replaced line no longer matches the RTL. Every proof has a control task with one environment assumption removed, which must fail, so a proof cannot pass by comparing a module with itself or by assuming too much. The one proof without an assumption widens the comparison in its control instead. Most proofs also have a cover task that reaches the normal path of the module under the assumptions. The ASAP7 clock gate is replaced by a latch model (`clock_gate_model.sv`), and proofs with gated clocks run with `multiclock on`, where a step is half a cycle of `clk`. Mutant numbers are those of each level's own draw.

| proof | mutant | proved | environment |
|---|---|---|---|
| `scheduler_remaining` | partition 93: bit 6 of `u_scheduler.current_remaining` stuck at 0 | every output of `sbf_scheduler` equals that of the mutated copy in every cycle, from a start of zeros | the active N of every subband is a multiple of 8 from 8 to 512 |
| `input_waiting` | partition 28: `waiting` of `sbf_input` reset to 1 | the fifo head of `sbf_input` equals that of the mutated copy in every cycle, from a start of zeros, with the real `sbf_admission`; also that the head stays empty for three cycles after a reset and holds until it is popped | no swap starts in the cycle after a reset, `pop` only with a head, the fifo never full |
| `mixer_subband` | partition 16: `mix_valid & enable[s]` stuck at 1 in the `sample_valid` of packer 2 | while the filter is out of reset (`rst` and `hold` low), a subband other than 0 on the mixer's output comes only with `mix_valid` and with that subband enabled | a reset first, and the two head properties that `input_waiting` proves |
| `input_full` | top 5: `full` stuck at 0 in `own && !full` of `sbf_input` (`u_ant2`) | the fifo head of `sbf_input` and every register equal those of the mutated copy in every cycle, from a start of zeros | the partition's own sample never finds all 16 entries of the fifo taken |
| `post_sum_gate` | top 19: the test enable of the sum clock gate of `sbf_post` (`u_ant0`) stuck at 1 | `sbf_post` followed by `sbf_align`: the post-processing outputs but `out_iq` in every cycle, `out_iq` in every cycle with `out_valid`, the writes into the alignment buffer and every output of `sbf_align` but the buffer's read data, from a start of zeros | none |
| `broadcast_swap_reset` | top 30: `spine_tim_swap` of `sbf_broadcast` reset to 1 | every column output of `sbf_broadcast` but `column_tim_swap` in every cycle, and every output and register of the real `sbf_config` of partitions 0 and 4 behind their port registers, from a start of zeros | each partition's reset is a register of the broadcast's reset, ORed with power control's reset in the north row |
| `crossing_full` | top 100: `full` stuck at 0 in `sbf_crossing_fifo` | the read side's slot and every register of `sbf_crossing_fifo` equal those of the mutated copy in every step, behind the top's reset synchronizers and `sbf_dfe_capture` | `clk` runs, and `dfe_clk` rises every 1.5 to 2 cycles of `clk`; both resets start asserted and every assertion lasts at least 8 cycles of `clk` |
| `packer_position` | top 106: `fill_position == 2'(p)` stuck at 1 in the load of slot 0, position 3 of `sbf_packer` (packer 2 of `u_ant0`) | every output of `sbf_packer` but `write_word` in every cycle, and `write_word` in the cycle after a grant, when the memories take it, from a start of zeros | a write is granted only to a ready packer, and no sample starts a word while the packer holds two full words besides the one it is filling |
| `crossing_replay` | none | every slot that leaves the read side of `sbf_crossing_fifo` was written after the latest reset and has not left before, and no slot is written over before it is read, behind the top's reset synchronizers and `sbf_dfe_capture` | as for `crossing_full` |

## Partition

The environments come from the partition as it stands. Admission lets only N from 8 to 512 in steps of 8 into the active registers, a job is loaded only for an enabled subband, and the active registers change only at a swap, after the drain, so a job never loads any other N. Mutant 93 only differs when a count above 64 is loaded: a 512-tap job loads 64, which the mutant reads as 0, and both are unequal to 1 and both reach 63 on the next array cycle. `SWAP_EN` is cleared by reset and set only by a write, so a swap starts at the earliest in the second cycle after a reset. The mixer pops only after it started on a present head. The fifo holds at most 9 samples (schedule chapter), so it is never full.

For mutant 16 the proof covers the cycles out of the filter's reset, where the original and the mutated `sample_valid` are then equal. While `rst || hold` is high, the mutated packer may take a stale sample of subband 2 from the mixer's pipeline. The registers that it can change there without a reset are the sample words, `fill_address`, `waiting_cycle`, `waiting_none` and `written_slot`. `hold` ends only with the swap's `apply`, which reloads `fill_address`. The gate values and `written_slot` are read only after the completion or grant that writes them, and of the word that is still being filled the operand select takes only the positions already loaded (specification, section Memories), so a stale word position is never used, in the original or in the mutant.

## Top level

The top's mutant check (run mut_top_1, `signoff run signoff/sbf_top.toml --only mutants`, default seed, two jobs, 1,904 s) passes with 26 of 30 and 18 of 20 in control logic. Of the mutants it draws, two are proved equivalent by the check and one (the enable of sample RAM B of `u_ant6` stuck at 1, an extra read in an idle cycle) is set aside by its rule, all three are redrawn, and six survive.

| mutant | module | change | outcome |
|---|---|---|---|
| 5 | `sbf_input` of `u_ant2` | a sample is written into a full fifo | proved harmless, `input_full` |
| 19 | `sbf_post` of `u_ant0` | the sum registers are clocked in every cycle | proved harmless, `post_sum_gate` |
| 21 | `sbf_merge_node` of column 0 | the side granted last keeps priority | not testable and not provable, see below |
| 30 | `sbf_broadcast` | `tim_swap` leaves the spine in the cycle after a reset | proved harmless, `broadcast_swap_reset` |
| 100 | `sbf_crossing_fifo` | a slot is written into a full crossing | proved harmless for resets of at least 8 cycles, `crossing_full` |
| 106 | `sbf_packer` of `u_ant0`, packer 2 | every sample of slot 0 is also loaded into its position 3 | proved harmless, `packer_position` |

Mutant 5 differs from the RTL only when the partition's own sample finds the input fifo full, so its proof assumes exactly that this does not happen. The bound comes from the cycle model, not from the proof: the fifo holds at most 9 samples, the swap sample included, and 16 entries leave at least seven to spare (Array schedule results, section Swap drain and input FIFO). Samples pile up in the fifo only while the old configuration drains at a swap (Specification, section Swap and reset). The cover fills the fifo to 15 samples after a reset and an admitted swap.

Mutant 19 needs no environment assumption. The sum registers change outside a result only in cycles whose total and output the valid flags leave unused, and `sbf_align` registers `result_iq` in every cycle but writes it into the buffer only for a valid result. Its control also compares `out_iq` of `sbf_post` in every cycle, and fails.

Mutant 30 sends `tim_swap` down the columns in the second cycle after the broadcast's reset falls. Each partition's `rst` is a register of the same reset (`sbf_top`, and Interface, section Resets, for both `rst_n` and `dfe_rst_n`), so the partition's own reset is still high in that cycle and clears `SWAP_EN` before the strobe reaches `sbf_config`, where `tim_swap` acts only with `SWAP_EN` set (Interface, section Where requests meet). Power control's reset of the north row only adds reset cycles. The proof carries the real `sbf_config` of partitions 0 and 4, the two partitions of column 0, in two copies each; with all eight partitions the induction gave no answer in 25 minutes. The broadcast's outputs are compared for all four columns, and the other columns' registers and partitions are copies of the same RTL. The control gives each partition a reset of its own, and fails.

Mutant 100 differs only when the write side pushes into a full crossing. The proof reproduces the top's reset network, four `sbf_reset_sync` and the capture and stream reset registers, and lets `rst_n` and `dfe_rst_n` fall at any step, asynchronously. `clk` at 1.0 ns and `dfe_clk` at 1.6276 ns run continuously (Specification, sections Clocks and Crossing and slot router), which the proof takes as `clk` toggling in every step and `dfe_clk` rising every three or four steps. `read_slang` has no global clock, so the registers that compare a clock with its value in the step before are written in `clock_steps.v` and read with `read_verilog -formal`. The assumption that every reset lasts at least 8 cycles of `clk` is the minimum assertion width that the interface sets (Interface, section Resets). Without it the control fails, and its trace shows the original crossing itself replaying stale slots, which the interface rules out in the same section. A pulse of `dfe_rst_n` shorter than a cycle of `clk`, while the crossing is still leaving the previous reset, lets the read side leave its wait on the flag of the earlier reset and read the stale entries around the ring, and the copies then differ. The second control lets `clk` stall, so that `dfe_clk` outruns it, fills the crossing and makes the copies differ. The reset network, the clocks and the reset assumption are in `crossing_environment.sv`, and the state invariants that the induction needs in `crossing_state.svh`, which both crossing proofs share.

`crossing_replay` proves in the same environment that the crossing replays no slot after a reset, as long as the resets keep the minimum assertion width of 8 cycles of `clk` (Interface, section Resets). Its assumption is weaker than the documented rule, because a reset input may rise again early while the other one is still asserted. A live flag for each of the eight entries is set by a push, cleared by a pop and cleared while `rst_n` or `dfe_rst_n` is asserted. Every pop must take a live entry, and no push may land on one. The flags are updated in every step on the global clock in `crossing_ghost.v`, because pushes on `dfe_clk`, pops on `clk` and the asynchronous resets all change them, and a register on either clock would miss the other clock's edges. A reset input reaches the read side through `stream_rst` only at the next edge of `clk`, so the pop at that edge may still take an entry that was live when the input was asserted. Its slot leaves while `stream_rst` is high, and the slot router drops it. The control drops the minimum width, and the read side then takes an entry that was never written. A copy of the harness whose invariants for the reset state wait for 31 cycles of reset passed with a width of 3 cycles (k-induction at depth 56) and failed with 2, where a slot is written over before it is read, so the documented width keeps a margin.

Mutant 106 changes position 3 of slot 0 only while slot 0 holds no full word, and the memories take a word only in the cycle after its grant. The scheduler grants a write only to a packer with a full word whose gate is open (Specification, section Scheduler), and no admitted configuration starts a word while the packer holds two full words (Array schedule results, sections Results with four lanes and Packer depth), so a granted slot 0 is never loaded before the memories take it. Each assumption has its own control. The control that drops the second one runs `abc bmc3`, because smtbmc had not reached its failing step after 30 minutes.

## Results

| run | result |
|---|---|
| `scheduler_remaining`, proof | pass, k-induction at depth 2, about 5 s |
| `scheduler_remaining`, control with N up to 1,016 | fail as expected, the outputs differ in step 1, about 1 s |
| `input_waiting`, proof | pass, k-induction at depth 3 (half cycles, as `multiclock` counts them), about 2 s |
| `input_waiting`, control with a swap allowed in the cycle after a reset | fail as expected, the heads differ in step 19 (the swap's admission takes most of it), about 4 minutes |
| `mixer_subband`, proof | pass, k-induction at depth 8, under 1 s |
| `mixer_subband`, cover | reached in step 11 |
| `mixer_subband`, control with any head after a reset | fail as expected in step 3 |
| `input_full`, proof | pass, k-induction at depth 2 (half cycles), 2 s |
| `input_full`, cover | 15 samples held after a reset and an admitted swap, reached in step 33, 8 s |
| `input_full`, control with the fifo allowed to fill | fail as expected, the heads differ in step 33, when a 17th sample arrives, 159 s |
| `post_sum_gate`, proof | pass, k-induction at depth 2 (half cycles), 7 s |
| `post_sum_gate`, cover | a result written into the buffer after a reset, reached in step 11, 3 s |
| `post_sum_gate`, control comparing `out_iq` in every cycle | fail as expected, `out_iq` differs in step 5, 5 s |
| `broadcast_swap_reset`, proof | pass, k-induction at depth 2 (half cycles), 100 s |
| `broadcast_swap_reset`, cover | the mutant's strobe at a partition's port reached in step 5, a swap start after a reset in step 9, 12 s |
| `broadcast_swap_reset`, control with a reset of its own for each partition | fail as expected, the outputs of `sbf_config` differ in step 9, 20 s |
| `crossing_full`, proof | pass, k-induction at depth 36 (18 cycles of `clk`), 27 s |
| `crossing_full`, cover | a slot read 16 cycles after the first release, reached in step 48, 6 s |
| `crossing_full`, control with `clk` allowed to stall | fail as expected, the write pointers differ in step 57, 52 s |
| `crossing_full`, control with resets of any length, `abc bmc3` | fail as expected, the write pointers differ in step 49, after the original has read stale slots, 12 s |
| `crossing_replay`, proof | pass, k-induction at depth 36 (18 cycles of `clk`), 14 s |
| `crossing_replay`, cover | a live slot taken after a slot has crossed, a second reset and 16 cycles of settling, reached in step 98, 10 s |
| `crossing_replay`, control with resets of any length | fail as expected, the replay assertion in step 30, when the read side takes entry 1, never written, 2 s |
| `packer_position`, proof | pass, k-induction at depth 2 (half cycles), 3 s |
| `packer_position`, cover | a word of slot 0 taken by the memories after a reset in step 11, the copies' `write_word` apart outside a write in step 1, 2 s |
| `packer_position`, control with a sample starting a word in a full packer, `abc bmc3` | fail as expected, `write_word` differs in the write cycle in step 25, 89 s |
| `packer_position`, control with a grant to a packer that is not ready | fail as expected, `write_word` differs in the write cycle in step 1, 2 s |

`make formal` passes all nine in 1,088 s on one core of a loaded machine (`formal: 9 passed, 0 failed`), with the crossing proofs on their shared environment.

## Survivors that no test or proof can settle

Two survivors of the partition's draw cannot be proved harmless, because they change the cycle of a beat, and no test can catch them, because the specification leaves that cycle free. Mutant 94 (`pending` inverted in `held && pending` of `sbf_output`) only stops the read in the cycle in which a held beat leaves, so after each stall of `out_ready` the next beat comes one cycle later. `held` and `pending` are never both set in the original or in the mutant, so no beat is lost or repeated. Mutant 100 (`oldest_jobs == 5'd1` stuck at 0 in the write gate of packer 3) makes subband 3 wait until every older job of the subband has finished instead of until the last reader has passed its word, which is the conservative rule of the schedule chapter. That rule drops no word with a packer of two full words over the model's whole check (longest write wait 116 cycles against about 129), so only the order of writes and array cycles changes, and with it the cycle of the outputs.

Mutant 21 of the top's draw inverts the match of `favoured == 0` in the grant of the merge node of column 0, whose west input is tied off. A node that last granted south then grants south first again, and one that last granted north grants north first again, so the side granted last keeps priority while it has a beat, where the RTL alternates. Each partition's beats still leave in their order, and none is lost in the node, whose buffers never meet a beat while full (Interface, section Partition ports). What changes is how the beats of antennas 0 and 4 interleave on the stream. The specification describes the node's choice as round robin (Specification, section Merge), but at the ports the interface leaves the order of beats of different antennas free (Interface, section Output stream), so no test written from the documents can catch the mutant, and since the order at the port does change, no proof of equivalence exists. After a long stall of `fft_tready`, the mutant can drain one antenna of the column before the other and so change which beats meet a full 32-beat buffer, and the interface only says that such beats are discarded.
