Specification
=============

Tacana-SBF is the subband receive separator of an 8T8R 5G radio unit. Each of the eight receive antennas has its own partition, ``sbf_antenna``, which takes the antenna's 12-bit I/Q samples at 61.44 Msps, mixes each of up to four subbands to baseband with its own NCO, filters and decimates it with a symmetric FIR filter of up to 512 taps, aligns the result to the subband's OFDM symbols and removes the cyclic prefix. The top level, ``sbf_top``, holds the crossing from the DFE clock, the configuration decoder, the broadcast to the partitions, the symbol timing generator, the merge into one AXI4-Stream for the FFT cluster, and the power control of the switched row. Ports, registers and the packet format are given in the Interface chapter.

The design is built in the ASAP7 kit and closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

Data path
---------

Number formats
~~~~~~~~~~~~~~

All samples and coefficients are two's complement integers. An input sample has 12-bit I and Q. A mixed sample and an output sample have 16-bit I and Q, stored as one 32-bit word with I in bits 15:0 and Q in bits 31:16. Coefficients have 16 bits.

Sample index
~~~~~~~~~~~~

Within a partition, the samples of a configuration are numbered n = 0, 1, 2 and so on, from the sample at which the swap took effect (Interface, section Swap). Every subband of the partition uses the same index.

NCO and mixer
~~~~~~~~~~~~~

Subband s has a 32-bit phase P_s(n) = n times ``NCO_INC`` modulo 2^32, so sample 0 is mixed at phase 0. The top ten bits q = P_s(n)[31:22] select the sine and cosine from a quarter-wave table

   S(i) = round(32767 sin(2 pi i / 1024)), for i from 0 to 256,

rounded half away from zero. With quadrant u = q[9:8] and index i = q[7:0]:

.. list-table::
   :header-rows: 1

   * - u
     - sine
     - cosine
   * - 0
     - S(i)
     - S(256 - i)
   * - 1
     - S(256 - i)
     - -S(i)
   * - 2
     - -S(i)
     - -S(256 - i)
   * - 3
     - -S(256 - i)
     - S(i)

The mixer multiplies the input by the conjugate phasor (c - j s), which moves the subband at + ``NCO_INC`` / 2^32 times 61.44 MHz to zero:

   I = floor((x_I c + x_Q s + 2048) / 4096)

   Q = floor((x_Q c - x_I s + 2048) / 4096)

The magnitude of either sum is below 2^26.6, so I and Q fit in 16 bits without saturation.

Filter
~~~~~~

Each enabled subband has a symmetric FIR filter of even length N, given by the N/2 coefficients h[0] to h[N/2 - 1] (h[k] = h[N - 1 - k]). For an output at sample n the filter computes, separately for I and Q,

   A(n) = sum over k from 0 to N/2 - 1 of h[k] (x[n - k] + x[n - N + 1 + k])

exactly, which needs at most 41 bits. The output is

   y(n) = sat16(floor((A(n) + 2^(SHIFT - 1)) / 2^SHIFT)) for SHIFT from 1 to 31, and sat16(A(n)) for SHIFT = 0,

where sat16 limits to the range -32768 to 32767. Subband s gives an output at every n with n mod D = D - 1 and n at least N - 1, so a configuration's first output of a subband uses N valid samples.

Symbols
~~~~~~~

A strobe ``tim_symbol[s]`` marks the partition's sample t0 of its round. The symbol's first output is the first output of subband s at a sample n of at least t0 + N/2, which compensates the filter's group delay of (N - 1)/2 samples. From that output on, ``CP_LEN`` outputs are removed as the cyclic prefix, and the next ``FFT_LEN`` outputs are delivered in pairs, as ``FFT_LEN``/2 beats, the first beat with symbol start and the last with ``out_last``. Outputs outside a symbol are discarded. Each subband holds one strobe that waits for its first output, so a strobe replaces an earlier one whose symbol has not started. The outputs of a sample are taken before the strobe that the sample carries, so a symbol whose first output falls on the sample of the next strobe still starts. Because outputs begin only at n = N - 1, this can happen to strobes in the first N samples after a swap. The host keeps the symbol period at least (``CP_LEN`` + ``FFT_LEN``) times D rounds and at least N/2 + D rounds. The outcome of a shorter period is given in the Interface chapter.

Coefficient sets
~~~~~~~~~~~~~~~~

The reference model computes coefficient sets by the frequency-sampling prototype of "A Flexible 5G Receiver Architecture Adapted to VLSI Implementation" (Berg and Doré), section 2, scaled to 16 bits. Any set of 16-bit coefficients is accepted by the hardware.

Array schedule
--------------

Lane array
~~~~~~~~~~

The filters of all subbands share one array of ``LANES`` complex lanes (4). Each lane has two pre-adders, two 17 by 16 bit multipliers and two 40-bit accumulators, one of each for I and for Q. One array cycle processes one symmetric pair per lane, so a job that computes one output of a subband with N taps takes N/8 array cycles. The lane pipeline has an operand select, the pre-add, two multiply stages and the accumulate stage, whose 40-bit add and its operand select (product, or product plus accumulator) fit in one cycle. Post-processing sums the four lanes, scales, rounds and saturates.

``LANES`` is 4. The RTL has no parameter for it, since the lane array, the operand select of the window, post-processing and the job length of N/8 array cycles are written for four lanes.

The table gives the synthesized standard cells of every unit of both levels in run ``size_1``, which repeats the flow's synthesis with every module boundary kept. It is written by ``make size`` (``flow/measure/size_table.py``) from the synthesis reports. The partition has 54,791 cells and the top without the partitions 14,380, where the flow's synthesis, which keeps the boundaries of modules worth at least 1,000 two-input NAND gates and of a few named ones, gives 54,575 and 14,820 (so_ant_5 and so_top_5). The flip-flop counts agree to one, and the difference lies in the logic mapped across the kept boundaries. The memory wrappers hold only their macros, which are not counted.

.. list-table:: Synthesized cells per unit, run size_1
   :header-rows: 1

   * - level
     - unit
     - instances
     - cells
     - area (um2)
     - share of the level
   * - partition
     - ``sbf_multiplier``
     - 8
     - 12,600
     - 1,537.0
     - 23.0%
   * - partition
     - ``sbf_packer``
     - 4
     - 8,164
     - 1,125.7
     - 14.9%
   * - partition
     - ``sbf_lane``
     - 4
     - 7,720
     - 905.3
     - 14.1%
   * - partition
     - ``sbf_scheduler``
     - 1
     - 5,129
     - 571.1
     - 9.4%
   * - partition
     - ``sbf_mixer``
     - 1
     - 3,629
     - 499.2
     - 6.6%
   * - partition
     - ``sbf_align``
     - 1
     - 3,286
     - 402.9
     - 6.0%
   * - partition
     - ``sbf_window``
     - 1
     - 2,722
     - 315.9
     - 5.0%
   * - partition
     - ``sbf_post``
     - 1
     - 2,209
     - 312.6
     - 4.0%
   * - partition
     - ``sbf_input``
     - 1
     - 1,609
     - 237.8
     - 2.9%
   * - partition
     - ``sbf_nco``
     - 1
     - 1,557
     - 194.1
     - 2.8%
   * - partition
     - ``sbf_admission``
     - 1
     - 1,415
     - 175.9
     - 2.6%
   * - partition
     - ``sbf_nco_table``
     - 2
     - 1,410
     - 142.0
     - 2.6%
   * - partition
     - ``sbf_gated_register``
     - 29
     - 1,098
     - 158.4
     - 2.0%
   * - partition
     - ``sbf_output``
     - 1
     - 893
     - 116.0
     - 1.6%
   * - partition
     - ``sbf_config``
     - 1
     - 866
     - 137.6
     - 1.6%
   * - partition
     - ``sbf_lane_array``
     - 1
     - 197
     - 29.6
     - 0.4%
   * - partition
     - ``sbf_antenna``
     - 1
     - 178
     - 29.8
     - 0.3%
   * - partition
     - ``sbf_clock_gate``
     - 95
     - 95
     - 26.3
     - 0.2%
   * - partition
     - ``sbf_filter``
     - 1
     - 14
     - 1.4
     - 0.0%
   * - partition
     - ``sbf_regfile_128x64``
     - 3
     - 0
     - 0.0
     - 0.0%
   * - partition
     - ``sbf_sram_256x128``
     - 2
     - 0
     - 0.0
     - 0.0%
   * - partition
     - total
     -
     - 54,791
     - 6,918.5
     - 100.0%
   * - top
     - ``sbf_merge_buffer``
     - 8
     - 6,208
     - 1,030.4
     - 43.2%
   * - top
     - ``sbf_stream_slice``
     - 5
     - 2,300
     - 366.3
     - 16.0%
   * - top
     - ``sbf_timing``
     - 1
     - 1,836
     - 229.8
     - 12.8%
   * - top
     - ``sbf_decoder``
     - 1
     - 932
     - 136.1
     - 6.5%
   * - top
     - ``sbf_broadcast``
     - 1
     - 895
     - 150.3
     - 6.2%
   * - top
     - ``sbf_crossing_fifo``
     - 1
     - 808
     - 133.2
     - 5.6%
   * - top
     - ``sbf_merge_node``
     - 4
     - 645
     - 90.1
     - 4.5%
   * - top
     - ``sbf_clamp``
     - 4
     - 296
     - 25.8
     - 2.1%
   * - top
     - ``sbf_crc16``
     - 2
     - 103
     - 16.8
     - 0.7%
   * - top
     - ``sbf_slot_router``
     - 1
     - 85
     - 13.0
     - 0.6%
   * - top
     - ``sbf_power_control``
     - 1
     - 81
     - 10.6
     - 0.6%
   * - top
     - ``sbf_dfe_capture``
     - 1
     - 60
     - 9.9
     - 0.4%
   * - top
     - ``sbf_clock_gate``
     - 50
     - 50
     - 13.9
     - 0.3%
   * - top
     - ``sbf_sync``
     - 4
     - 40
     - 7.3
     - 0.3%
   * - top
     - ``sbf_top``
     - 1
     - 25
     - 3.8
     - 0.2%
   * - top
     - ``sbf_reset_sync``
     - 4
     - 16
     - 3.5
     - 0.1%
   * - top
     - total
     -
     - 14,380
     - 2,240.9
     - 100.0%

The lane array (``sbf_lane_array``, four ``sbf_lane`` and their eight ``sbf_multiplier``) holds 20,517 cells, 37.4% of the partition, and the four packers hold 8,164 (14.9%). In the top, the eight merge buffers and five stream slices hold 8,508 cells (59.2%).

Three lanes cannot be synthesized from the RTL, so their size is derived. They need packers of three full words (Array schedule results, section Three lanes). With ``FULL_WORDS`` set to 3 in ``sbf_filter``, the partition has 57,226 cells in run ``size_1``, of which 2,412 more are in the packers and 23 elsewhere. Without the last lane and its two multipliers (5,080 cells) it would have 52,146 cells, 2,645 fewer than with four lanes. An operand select for three lanes, a sum of three lanes in post-processing and the reads of three coefficients per array cycle were neither written nor synthesized, and the three-word packers were synthesized but not simulated. Three lanes would also restrict N to multiples of 24, so the four lanes are kept.

The first estimate was about 26,000 cells for the partition and 14,000 for the top's own logic, about 222,000 placed cells in all. The design as built has 8 x 55,671 + 14,844 = 460,212 synthesized cells and 8 x 57,918 + 16,595 = 479,939 routed cells (final-7 of the partition and final-11 of the top, runs so_ant_11 and so_top_11), 2.16 times the estimate. Routing adds 4% to the partition and 12% to the top. Before the scan chains followed the clock tree, final-4 and eco-4 had 8 x 60,077 + 25,601 = 506,217 routed cells. With three lanes the design would have 8 x 52,146 + 14,380 = 431,548 synthesized cells with every boundary kept, against 452,708 for four lanes, still about twice the estimate.

Memories
~~~~~~~~

The mixed samples of all subbands are held twice, in two 256 by 128 bit single-port memories (RAM A and RAM B), four samples of one subband per word. Subband s has a ring of N/4 words. Sample n is held in word n/4 of the ring at position n mod 4 (bits 32p + 31 to 32p). The rings are placed one after the other in subband order, each starting at the sum of N/4 of the enabled subbands below it. Two 128 by 64 bit memories hold the active and the shadow coefficient banks, four coefficients per word.

In array cycle c of a job for output n, lane l takes the pair k = 4c + l. RAM A delivers the newer samples x[n - 4c - 3] to x[n - 4c] and RAM B the older samples x[n - N + 1 + 4c] to x[n - N + 4 + 4c], and the coefficient bank delivers word c of the subband. Because N is a multiple of 8, the coefficient word is always aligned, and both sample runs are aligned to the RAM words only when n mod 4 = 3. For the other three phases each run spans two words, and the operand select draws the run from a window of two consecutive words. On the A side the window holds the word read in this cycle and the one read in the cycle before. The newest word of an output is still being filled, so it comes from the packer register, not from RAM A. On the B side the last cycle of a misaligned job needs the word that RAM A reads in that cycle, so it is taken from there. Each job thus reads N/8 words from each RAM in all four phases, and no cycle carries fewer than four pairs.

Packer and writes
~~~~~~~~~~~~~~~~~

Each enabled subband has a packer, which collects four mixed samples into a word and then holds the full word until it is written to both RAMs in one cycle. A packer holds the word it is filling and up to two full words. Reads of the array take the words that are still in the packer from the packer. A write of word j overwrites word j - N/4 of the same ring, which the B side of the jobs for outputs up to 4j + 2 still reads, so the write waits until those jobs have read that word. A write never waits for a job that is not yet due, so writes and jobs cannot block each other.

Scheduler
~~~~~~~~~

A job is queued when the sample of an output arrives in the packer. Jobs run in the order they were queued, and at the same sample subband 0 is queued first. In each cycle the scheduler issues, in this order of priority:

1. a write of a full word whose old ring word is no longer needed,
2. the next array cycle of the job at the head of the queue.

A write cycle takes both RAMs, so the array gets a bubble and the job continues in the next cycle.

Cycle budget
~~~~~~~~~~~~

The input gives one sample every 16.276 cycles. Each enabled subband costs (N/8)/D array cycles per sample and one write every four samples, so at the admission limit of a sum of N/D of 120 the array needs 15.0 cycles per sample and the writes up to 1.0, which leaves 0.276 cycles (1.7%). The reference model's cycle model runs this schedule on every configuration class at the limit (D from 2 to 16, odd D included, N from 8 to 512, the sum of N at 1,024 with four outputs due on one sample, one to four subbands) and reports the deepest packer, the longest wait of a write and the input FIFO depth that a swap needs.

Admission
~~~~~~~~~

The admission rule is given in the Interface chapter, section Swap. The sum of N/D is checked as the sum of (N/8) times ceil(2^32/D), which must be at most 15 times 2^32 plus 127. The rounding error of this sum is below 128 units, and a configuration above the limit exceeds it by at least 2^32/720720 units (720720 is the least common multiple of 2 to 16), so the check is exact.

Swap and reset
~~~~~~~~~~~~~~

A swap is carried by a mark on the partition's sample of the swap round, which travels through the 16-entry input FIFO. The mixer stops at the marked sample until every job of the old configuration has left the lane array and post-processing. Only then are the active registers loaded, ``ENABLE``, ``TAPS`` and ``DECIM`` from the copy that the admission checked at ``tim_swap`` and the others from the shadow ones, the coefficient banks exchanged, the NCO phases and the sample index cleared, and the rings restarted. The outputs that fell due before the swap therefore use the old configuration, and the samples that arrive meanwhile wait in the FIFO. At the array limit the old jobs take at most about 130 cycles (eight samples) to drain.

After ``rst`` the data path is held and discards samples until the first admitted swap.

Top level
---------

Crossing and slot router
~~~~~~~~~~~~~~~~~~~~~~~~

``dfe_iq``, ``dfe_tag`` and ``dfe_valid`` are registered on ``dfe_clk`` and written into an 8-entry FIFO with Gray-coded pointers, whose read side runs on ``clk``. Each pointer is synchronized into the other domain by two flip-flops. At 614.4 million slots per second against 1.0 GHz reads, the FIFO never holds more than two slots. The slot router reads one slot per cycle and passes samples to the broadcast and configuration words to the decoder. Every sample of antenna 0 opens a round.

Decoder
~~~~~~~

The decoder collects the three words of a packet, computes the CRC over them as they arrive, and on a match issues one write, either to the top's registers or, with its antenna mask, to the partitions. The CRC error flag and its effect are given in the Interface chapter.

Broadcast and strobes
~~~~~~~~~~~~~~~~~~~~~

Samples, configuration writes and strobes leave the west block along the spine through the same number of registers to every column. The strobes leave the timing generator's register together with a sample of antenna 0 and reach every partition's port register two cycles later, so every partition acts on them in the same cycle, three cycles after the generator.

Merge
~~~~~

The spine holds one merge node per column, which takes the beats of its south and north partitions and the stream from the west with a round-robin choice, and the east block drives the AXI4-Stream register slice. Each node has a two-entry skid buffer on its output. For the drain, each node keeps one flag per subband of its north partition for a symbol that has started. A beat with the partition's ``out_head`` (the first beat of a symbol that the partition kept) sets it outside ``DRAIN``, and the symbol's last beat, the head of a later symbol, or a fall of the partition's ``out_pending`` for that subband clears it. Power control leaves ``DRAIN`` when no flag is set. At the array limit every antenna delivers at most 61.44 million beats per second, and all eight together less than half the stream's capacity.

Power and reset
~~~~~~~~~~~~~~~

Power control and the clamps follow the Interface chapter, section Power handshake. Each reset is synchronized into the other clock domain. All flip-flops but those of the reset synchronizers use synchronous reset or none, because the ASAP7 scan flip-flop has no asynchronous reset.

Floorplan and clocking
----------------------

Partition outline
~~~~~~~~~~~~~~~~~

The partition's outline is derived from the routed cell area of final-4 by ``flow/sbf_antenna/floorplan.tcl`` (``routed_cell_area`` in ``flow/sbf_antenna/setup.tcl``). final-4 routed 8,068.0 um2 of standard cells, of which its 4,020 ``BUFx2`` hold buffers took 293 um2. Scan chains stitched in the order of the clock tree remove about three quarters of those buffers, which leaves a planned routed cell area of 7,848 um2. With 3,651.6 um2 of macros and the taps at 54% utilization, the core needs about 21,550 um2. It is made square, rounded up to the 2.16 um period at which rows and M4 tracks coincide (so that macros flush with an edge have their pins on track) and to the 0.054 um site in x, and surrounded by a 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 146.772 x 146.880 um (21,557.9 um2)
   * - partition
     - 151.092 x 151.200 um (22,845.1 um2, goal at most 23,200 um2)
   * - routed utilization, planned (cells, taps, macros over the core)
     - 53.7%, or 54.7% with no hold buffer removed and 53.3% with all removed

The outline of final-4 (core 153.036 x 153.360 um, partition 157.356 x 157.680 um) was derived from a synthesis estimate with a 15% allowance for the clock tree and repair (8,831 um2), and routed at 50.3%.

The first estimate of 119 x 119 um assumed 4,000 um2 of cells. The synthesized partition is 1.86 times that, mostly in the eight 17 by 16 bit multipliers of the lanes, the packers and the 16-entry input FIFO.

The sample RAMs stand flush with the south corners with their pins turned inward (``u_sample_ram_b`` at the west edge, mirrored), the coefficient banks stand back to back at the middle of the south edge between the lane pairs, and the alignment buffer sits in the north-east corner by the output pins. Every signal pin is on the north edge on M5, in the order of the data flow from west to east: scan inputs, control and samples, configuration, output, scan outputs. The third of the M6 signal tracks nearest the north edge is blocked to the partition's own routing, counted over the tracks between the M6 supply straps, which run through the band at their normal pitch of 5.4 um.

The RTL was frozen before this derivation, and the outline follows from the routed figures of the frozen RTL (section RTL freeze).

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and the top drives and captures the ports from registers of its spine. A port path between the two levels therefore has one register at each end and one cycle of 1.0 ns. It is shared as 500 ps outside and 500 ps inside the partition, for inputs and outputs alike. The outside part holds the spine register's clock-to-output delay (about 60 ps at SS), the buffered spine wire to the pin (at most about 80 um, about 100 ps), and the skew between the top's tree and the partition's tree, so it keeps a margin of about 250 ps. The inside part is the pin's buffer and wire to the port register.

Top outline
~~~~~~~~~~~

The top places the partitions in two rows of four with channels of at most 12 um between them and a 22 um spine between the rows. Partitions 0 to 3 form the south row, and partitions 4 to 7 the north row, mirrored about the x axis so that both rows face the spine. The west and east blocks are 20 um wide. The channels are drawn 11.952 um wide, one M4 track below the limit, because each column is placed on the routing tracks and can move by up to a track, and the floorplan stage fails on a channel wider than 12.0 um. The rebuilt top's channels are 11.916 to 11.964 um (make_signoff_4). With the partition above, this gives a die of 682.398 x 326.700 um (222,939 um2, goal at most 228,000 um2), larger than the first estimate of 552 x 260 um because the partition is larger. The die of eco-4 was 707.616 x 339.660 um, on final-4's outline.

Clocks
~~~~~~

``clk`` at 1.0 ns reaches every register of both levels except the DFE capture and the write side of the crossing FIFO, which run on ``dfe_clk`` at 1.6276 ns. The two clocks are asynchronous. Every path between them is a Gray-coded pointer or a reset through a two-stage synchronizer, or a FIFO word that the synchronized pointer qualifies, and each is bounded by a maximum delay of 1.0 ns without clock latency. In scan shift both clocks run at 10 ns. Clock gates are ASAP7 ``ICGx2`` cells with their test enable on ``scan_en``. Uncertainty is 30 ps for setup and 10 ps for hold, and every timing run applies 5% OCV derates and 10% on the memories, which have typical timing only.

RTL freeze
----------

The RTL of both levels is frozen, and the outline and die above are derived from the frozen RTL's scan netlist. Coverage at both levels is part of every landing check. It is 100% of lines and branches at the partition (run ``cov_ant``) and 100% of lines and 99.5% of branches at the top (run ``cov_top``). After the freeze an RTL change needs a reason from a report, a review or a failing test, and the change and its reason are recorded in a table of the Design review.
