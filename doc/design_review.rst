Design review
=============

The plan was reviewed against the requirements before design work, and a second set of cases was found later by reading the plan. Each row gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``dfe_rst_n`` alone in mid-traffic returns the write pointer to 0 while the read pointer is not, so the read side replays stale slots. ``rst_n`` alone lets the DFE port capture slots while the logic behind it is in reset.
     - serious
     - Each reset is synchronized into the other domain, both pointers clear while either reset is asserted, and the read side stays empty until the write side has left reset.
     - ``dfe_reset``, ``clk_reset``
   * - R2
     - A switched partition held in ``rst`` until a swap drops the configuration writes and the swap that would release it.
     - serious
     - Power control releases ``rst`` 16 cycles into ``WAKE``, the config unit holds only the data path until the first swap, and writes are accepted from the first cycle after ``rst``.
     - ``power``
   * - R3
     - At a sum of N of 1,024 with four outputs due together, a double-buffered packer must write a word before the last job has read the ring word it overwrites.
     - serious
     - The packer holds two full words besides the one it fills, so a write can wait eight samples.
     - cycle model, ``full_taps``
   * - R4
     - The scanned clamp-enable register can shift in a 1 and force the scan outputs of partitions 4 to 7 to 0.
     - serious
     - The clamp enable is the register ANDed with NOT ``test_mode``.
     - scan shift simulation with the clamp register at 1, ``shift`` mode timing
   * - R5
     - The global swap sends partitions that were not reconfigured to a stale shadow bank.
     - serious
     - Each partition has its own ``SWAP_EN`` bit, written under the antenna mask and cleared at the swap.
     - ``reconfig``
   * - R6
     - With the partition's north third of M6 left to the top, the alignment buffer is fed from M5 only and drops 3.4 to 4.2% against a share of 0.6%.
     - serious
     - The partition's M6 supply straps continue across the band, and the free third is counted over the signal tracks between them.
     - partition ``ir`` check, M6 band script
   * - R7
     - An outline sized from the first synthesis ends at 57 to 61% utilization after scan, hold buffers and routing growth.
     - moderate
     - The outline is sized at RTL freeze from the scan netlist plus the macro hold buffers and a 15% allowance.
     - floorplan check in CI, utilization of the routed partition
   * - R8
     - An output at n = 1 mod 4 needs coefficients from two words in one cycle, so a job takes N/4 cycles.
     - serious
     - Each cycle takes four consecutive pairs, so the coefficient word is always aligned, and the sample runs are drawn from two-word windows.
     - cycle model over all phases, ``workload`` with D = 2
   * - R9
     - At even n no word of RAM A pairs fully with one word of RAM B, so a job takes N/4 cycles.
     - serious
     - The A window uses the previous word and the packer's newest word, and the B side's last word of a misaligned job is the word that RAM A reads in that cycle.
     - cycle model with odd D, ``long_filters``
   * - R10
     - Three lanes do not fit the four-sample word, so a job takes N/4 cycles.
     - moderate
     - With two-word windows three lanes take three pairs per cycle and N must be a multiple of 24. ``LANES`` stays 4.
     - cycle model at ``LANES`` 3 and 4, first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A swap or symbol strobe that arrives in the middle of a round reaches some antennas before their sample of that round and others after it, so they switch one sample apart.
     - serious
     - The strobes leave the timing generator with a sample of antenna 0, and each partition applies them to its own sample of the same round, carried through its input FIFO.
     - ``workload``, ``reconfig``
   * - S2
     - A reset of power control while ``VDD_SW`` is off clears the clamp enable, and an exit on the level of ``pwr_good`` opens the clamps as the rail falls.
     - serious
     - Power control resets into ``OFF``, leaves it only while ``pwr_off_req`` is low and ``pwr_good`` is high, and the controller holds the request through power-off.
     - ``power``, four-state simulation
   * - S3
     - ``dfe_rst_n`` alone removes different numbers of samples from different antennas, which then stay one sample apart.
     - serious
     - A reset of either domain resets every partition and the timing generator, and they resume together at the next configuration and swap.
     - ``dfe_reset``
   * - S4
     - A swap at the array limit changes the configuration under outputs that fell due before it.
     - serious
     - The swap is a mark on a sample, and the data path finishes every old output before it applies the new configuration, while new samples wait in the 16-entry input FIFO.
     - ``swap_under_load``, cycle model drain time
   * - S5
     - A configuration packet lost to a CRC error still lets the swap go ahead with a mixed coefficient set.
     - serious
     - A CRC error clears ``SWAP_EN`` in every partition and blocks ``SWAP_EN`` and ``SWAP`` writes until ``START_CONFIG``.
     - ``packets``
   * - S6
     - A power-off cuts open symbols of partitions 4 to 7, so their packets never get ``fft_tlast``.
     - moderate
     - In ``DRAIN`` the merge takes no new symbol from partitions 4 to 7 and waits for the open ones to end before clamping.
     - ``power``
