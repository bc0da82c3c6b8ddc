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

Closure rebuild review
----------------------

The Closure rebuild plan was reviewed in its sections Partition outline, Scan chains in tree order and Top clock tree. The cases were worked on final-4's placement and clock-4 databases, on the rebuild's placement of the partition, and on eco-4's placement with the top's new clock stage run up to its local trees (run ``rev_clk_1``). Timing is at SS and FF with the flow's libraries and constraints on placement parasitics. Routing congestion at the new core and extracted timing were not worked and rest with the rebuild.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - At the rebuild's placement the lane array (2,501 um2 of cells) fills 0.448 of the free area of the 10.8 um bins in which it holds most of the cells, against 0.439 in final-4 (densest bin 0.550 against 0.536). Over the whole core outside the macros and their halos, cells and taps rise from 0.391 to 0.434, because that area drops by 1,912 um2 (10%) to 17,232 um2.
     - none
     - The placement density of 0.52 still bounds the lane array.
     - ``rev_area_1``, ``rev_area_2``, global route of the rebuild
   * - C2
     - With the rebuild's 70.9 um2 of taps, the plan's own figures give 53.7% with three quarters of the hold buffers removed, but 54.7% with none and 53.3% with all removed, not 55.0% and 53.4%. The 53 to 55% window of the outline measurement admits 7,703 to 8,134 um2 of routed cells, so the planned 7,848 um2 has 145 um2 of room below and 286 um2 above. The new order takes 3,189 buffers (232.5 um2) off clock-4, as planned.
     - low
     - The range in the plan is corrected to 53.3 to 54.7%.
     - ``rev_scan_1``, outline measurement of the routed partition
   * - C3
     - RAM A (84.0 um) and the alignment buffer (33.6 um) with their 2.0 um halos take 121.6 um of the 146.88 um core height. The rebuild's floorplan leaves 25.3 um between their halos, and 48.3 um between RAM B and the coefficient banks for the west lanes.
     - none
     - The macros fit.
     - floorplan stage of the rebuild
   * - C4
     - On clock-4 the walk gives chains of 1,820, 1,820, 1,820 and 1,817 flip-flops with 1,577 to 1,590 links inside a leaf net, which hold with 13.1 to 72.5 ps at both corners. The 937 links between leaf nets see 5.3 to 51.1 ps of clock skew at FF. Six of them fail hold (worst -12.0 ps) and 75 are under the 10 ps repair margin.
     - none
     - About 75 hold buffers return, and no link needs a lockup latch.
     - ``rev_scan_1``, hold buffers by path class at the clock stage of the rebuild
   * - C5
     - On the new top tree the walk gives 2,065 and 2,064 flip-flops on ``clk`` and 274 on ``dfe_clk``, each chain cut from one clock's tree, so none crosses a domain. The 484 links between leaf nets see 8.1 to 95.5 ps of skew at FF. Seven fail hold (worst -22.5 ps) and 47 are under the margin.
     - none
     - Hold repair covers them.
     - ``rev_scan_2``, clock stage of the top's rebuild
   * - C6
     - The top's pattern ``*_sync*stage1_reg*`` matches the first stages of the two single-bit synchronizers but none of the eight Gray-pointer first stages (``u_crossing.u_write_gray_sync.stage1[0]_reg`` and the like), whose names carry the bit index before ``_reg``. A chain that ends on one of them is left as it is. In ``rev_scan_2`` the chains end on other registers by chance.
     - moderate
     - The pattern becomes ``*_sync.stage1*``, which matches all ten first stages and no other register.
     - ``rev_scan_3``, clock stage of the top's rebuild
   * - C7
     - On the new die the trunk runs 318.8 um from the west ``clk`` pin to the middle of the spine and 244.6 um on to each tap, 563.4 um in all against 584.1 um on eco-4's die. There the flow's trunk reaches the taps at 391.3 to 392.6 ps at SS (about 50 ps per 85 um stage), which scales to about 380 ps. With 333.2 ps inside the partitions, the latest sink is at least 710 ps even with their pins directly on the taps. The tree builder also puts the pins on a tree with the 42 clock gates, so they arrive at 454.0 ps in column 0 and 543.3 to 556.1 ps in columns 1 to 3, and the latest sink at 889 ps.
     - serious
     - The partitions' pins stay on the tap nets without buffers, and the registers move to nets of their own for the tree builder. The target of about 700 ps stays, and the trunk's delay at the rebuild's clock stage shows by how much it is missed.
     - ``rev_clk_1``, clock stage of the top's rebuild, flat timing
   * - C8
     - The taps carry 874, 1,434, 721 and 1,104 of the top's 4,133 registers (the west block's 67 on column 0, the east block's 112 on column 3, 2,886 behind clock gates in columns 1 to 3) and two partition pins each. Their trees reach the registers 127 to 296 ps after the tap, while the partitions' internal sinks come 336 to 497 ps after it, and the tree builder inserts no delay buffers. Before repair, hold into the partitions fails at 655 of 680 inputs, worst -118.3 ps at SS (``ant_rst[1]_reg`` to ``u_ant1/rst``).
     - serious
     - The registers cannot be balanced to the partitions without delay cells in this structure. Each tap's register tree gets a delay at its root (about 150 ps at SS with the pins on the taps), and the clock gates' subtrees are balanced with the ungated registers of their tap.
     - ``rev_clk_1``, ``rev_clk_2``, clock stage of the top's rebuild

Changes after the RTL freeze
----------------------------

Each row gives an RTL change made after the freeze, the failing case that is its reason, and the bench run that fails without it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - change
     - failing case
     - change made
     - covered by
   * - F1
     - A configuration write that reaches the partitions after an admitted ``tim_swap``, while the old outputs still drain, was loaded into the active registers unchecked, because the admission read the live shadow registers and the active load took them at apply. With ``TAPS`` of subband 0 written to 1016 behind a swap at the array limit, the sum of N became 1,720, the sample rings overlapped and the outputs of subband 2 were wrong from the first. ``DECIM`` of 1 or 17 and ``TAPS`` of 520 or 264 failed the same way.
     - ``sbf_config`` copies ``ENABLE``, ``TAPS`` and ``DECIM`` at the swap, the admission checks the copy, and an admitted check passes the copy on to the active load. A later write stays in the shadow for the next swap.
     - ``admission`` (four late writes: ``TAPS`` 1016, ``DECIM`` 1, ``DECIM`` 17, ``TAPS`` 264 of subband 3)
   * - F2
     - The merge kept its record of open symbols from the beats that reached it. A symbol whose subband a swap disabled, or whose last beat a full buffer discarded, stayed open and held ``DRAIN`` for good, and a symbol that started after the request and lost its first beat passed as part of the symbol that it cut.
     - The partition marks the first beat that it keeps of each symbol (``out_head``) and flags each subband that has a symbol open or a beat left (``out_pending``). The merge opens a record on a head beat, and closes it on the last beat, on a later head, or when the subband's pending flag falls. A swap that disables a subband ends its open symbol.
     - ``power`` (three drain cases: a swap that disables the subband of an open symbol, a last beat and a first beat lost to a full buffer)
