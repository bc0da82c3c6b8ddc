Drain and admission rebuild
===========================

Two faults of the frozen RTL were mended, and both levels were built again from a clean build folder by one ``make signoff SIGNOFF_FLAGS=--record`` (run make_signoff_4). The same rebuild takes the top's channels a track narrower and the stage inputs that follow nested ``source`` lines. The changes and their reasons are rows F1 and F2 of the Design review, section Changes after the RTL freeze.

Admission at a swap
-------------------

The admission read the live shadow registers over the cycles after ``tim_swap``, and the active load took the live shadow at apply, after the old outputs had drained. A write in between reached the active registers unchecked. ``sbf_config`` now copies ``ENABLE``, ``TAPS`` and ``DECIM`` at the swap (64 flip-flops), checks the copy, and passes an admitted copy to a second register (64 more) that the active load reads. The second copy keeps a later swap that fails its check from reaching the active load of an earlier admitted swap that still drains.

The ``admission`` run of the bench now follows its checks with four late writes behind a swap at the array limit (``TAPS`` of subband 0 to 1016, ``DECIM`` of subband 0 to 1, ``DECIM`` of subband 1 to 17, ``TAPS`` of subband 3 to 264). A second model of each partition gives the outcome of a refused swap, so the bench takes either the checked configuration or an unchanged one. On the RTL before the change the run failed at the first variant:

::

   error at 28846.500 ns: antenna 0 subband 2 beat 4: expected data f7007fff288ce97c start 1 last 0, seen data e3ec7fff3000f3c2 start 1 last 0

Each of the other three variants, run alone on the old RTL, failed the same way (beats of subband 0 or 1 from 28,806.5 ns). On the mended RTL every partition ran the checked set with N = 256 in all four.

Power-off drain
---------------

The merge kept its record of the north partitions' open symbols from the beats that reached it, so a symbol that ended without a last beat at the merge held ``DRAIN``, and a symbol whose first beat was discarded passed as part of the symbol that it cut. The partition now marks the first beat that it keeps of each symbol (``out_head``) and flags each subband with a symbol open or a beat yet to leave (``out_pending[3:0]``), which fall a cycle after the subband's last beat is on the port. The merge node opens a record on a head beat, and closes it on the last beat, on a later head, or on a fall of the pending flag. A swap that disables a subband ends its open symbol in the alignment buffer. The partition has five more output pins on its north edge, and the clamps of each column 78 gates instead of 73.

The ``power`` run now ends with three drain cases, each from its own ``rst_n`` pulse. The failing lines on the old RTL and the results on the new one:

.. list-table::
   :header-rows: 1

   * - case
     - before the change
     - after
   * - a swap disables the subband of an open symbol
     - no ``pwr_off_ack`` 2,000 cycles after the request
     - ack 196 cycles after the request
   * - a full buffer discards the last beat
     - no ``pwr_off_ack`` 2,000 cycles after ``fft_tready`` rose
     - ack 162 cycles after ``fft_tready`` rose, 35 to 37 buffered beats passed per partition
   * - a full buffer discards the first beat of a symbol started after the request
     - a beat of antenna 7 from a symbol that started 5,735 ns after the request was passed
     - ack 214 cycles after ``fft_tready`` rose, no beat of a later symbol passed

The bench's twelve runs took 25.8 s together on a loaded machine (21.5 s before), within the 40 s that the sign-off allows.

Rebuild
-------

make_signoff_4 built both levels from an empty build folder. The partition's route ended 3,791 s after the start and its sign-off at 7,733 s. The run was stopped by hand once the top's detailed route had started, and the top's branch went on in the Makefile's order (top_11), with its ECO beside the partition's sign-off and its sign-off as two runs side by side, drc apart, so that both levels were judged within the working session. The channels came out 11.916 to 11.964 um wide on the track grid, and the die 682.398 x 326.700 um.

.. list-table:: Before and after the change
   :header-rows: 1

   * - figure
     - final-6 and final-10b
     - final-7 and final-11
   * - partition cells, synthesized
     - 54,575 (so_ant_10)
     - 55,671 (so_ant_11)
   * - partition setup and hold
     - +73.0 and +8.8 ps
     - +71.9 and +9.4 ps
   * - partition power
     - 47.7 mW
     - 48.1 mW
   * - top cells, synthesized
     - 14,820 (so_top_10b)
     - 14,844 (so_top_11)
   * - top setup and hold
     - +13.5 and +9.6 ps
     - +25.9 and +9.2 ps
   * - top power
     - 386.6 mW
     - 389.1 mW
   * - top drc
     - 48 M4.S.2 markers at memory pins
     - 48 M4.S.2 markers at memory pins (so_top_11_drc, drc_pins_5)
   * - hold between the levels at FF, flat
     - +44.3 ps (measure_10b)
     - +21.3 ps (measure_11)
   * - hold buffers, partition and top
     - 1,983 and 1,322
     - 2,424 and 808
   * - drop at 1.25 x, VDD, VDD_SW, VSS
     - 1.819%, 1.773%, 1.847%
     - 1.821%, 1.782%, 1.851% (ir_rails_6)

The partition passed its sign-off (so_ant_11) and its release bars (so_ant_11_release). The top passed every check in so_top_11, which left drc out, and its drc was open on the ``tool:`` row alone in so_top_11_drc. No whole run of the top gave a verdict, so neither the top's release bars nor ``make release`` ran on the rebuild. Scan, UPF, four-state and the mutant proofs passed (own_11).

make_signoff_5 then ran ``make signoff`` to its end on this build, every stage up to date. The partition passed again (so_ant_12, SIGNOFF PASS, the same figures), and the top's whole run gave SIGNOFF OPEN on the ``tool:`` row alone (so_top_12: 28 passed, setup +25.9 ps, hold +9.2 ps, the same 48 M4.S.2 markers). ``make release`` packed both levels (release_3), and the own scripts (own_12) and the measurements (measure_12) passed.

make_signoff_6 ran ``make signoff SIGNOFF_FLAGS=--record`` as one command on a clean clone of commit 1b5bdbb with an empty build folder, and it ended in 15,281 s (4 h 15 min) with 0 parts failed. Its ``6_final.odb`` and ``6_final.v`` of both levels are byte-identical to those of final-7 and final-11, and only the GDS files' time stamps differ. The partition passed (so_ant_13), the top gave SIGNOFF OPEN on the same ``tool:`` row with the same 48 markers (so_top_13), every figure equalled that of so_ant_12 and so_top_12, and the own scripts, release folder and measurements passed again (own_13, release_4, ir_rails_8, measure_13). Each level ran one check fewer than in make_signoff_5, since the lock comparison is not applicable in the clone's folder. The longest path was the partition through its route (3,745 s), the top's route on the routed partition's abstract (ending at 6,786 s), the top's ECO and last fixes (ending at 10,952 s), its GDS and views (11,135 s), its sign-off (13,769 s) and the measurements (15,281 s).

Known limits of the new cases
-----------------------------

* The late-write case cannot see inside the design, so it does not check that the write lands during the drain. It was placed from a probe run of the old RTL (``tim_swap`` at the partition at 24,466 ns, the write at 24,481 ns, the drain done at 24,594 ns), and a change of the pipeline's latency could move it out of the window.
* The refused-swap half of the late-write model was never the outcome of real RTL.
* The bench's model ends a symbol at any swap, while the design carries an open symbol on through a swap that keeps its subband enabled (Interface, section Swap). The bench places its swaps where no symbol is open, so that case is not checked.
* The drain check now lets a symbol end without its last beat when a strobe or a swap cut it, and the check of 32 buffered beats also counts beats waiting in the merge, so both are looser than before.
* In the lost-first-beat case the cut symbol lost only 2 to 6 beats, and on the old RTL the failure came from the second symbol after the request.
