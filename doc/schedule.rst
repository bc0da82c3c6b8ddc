Array schedule results
======================

The cycle model of the reference model, ``model/schedule.py``, runs the array schedule of one partition (packers, scheduler, write gate and lane array) cycle by cycle against the real arrival pattern of the antenna's samples. It shows that the schedule of the specification holds at the admission limit with four lanes, a packer of two full words and the 16-entry input FIFO. All figures in this chapter come from these commands, run from the top of the repository:

.. code-block:: none

   python3 -m model.schedule --check
   python3 -m model.schedule --check --lanes 3
   python3 -m model.coefficients

The first command takes about two and a half minutes on four processes and exits with status 0. The second exits with status 1, because three lanes need a deeper packer (section Three lanes).

Cycle model
-----------

Time is counted in cycles of ``clk``. The model uses the following timing.

.. list-table::
   :header-rows: 1

   * - event
     - cycle in the model
   * - sample n of antenna a reaches the partition
     - floor((f + 625 (10 n + a)) / 384), so consecutive samples are 16 or 17 cycles apart and 192 rounds take exactly 3,125 cycles
   * - the sample enters the packer of the r-th enabled subband
     - 4 + r cycles later, because the subbands share one mixer
   * - a full word may be written
     - from the cycle after its fourth sample entered the packer
   * - a job is queued
     - when the sample of its output (n mod D = D - 1, n >= N - 1) enters the packer
   * - the job's first array cycle
     - at the earliest in the cycle after it was queued
   * - the job's length
     - N/8 array cycles (N/6 with three lanes), interrupted only by writes
   * - the old configuration has drained at a swap
     - 8 cycles after the last array cycle of its last job (lane pipeline and post-processing)

The phase f takes the eight values that the eight antenna slots give within a round. A jitter variant adds 0 or 1 cycle at random to every arrival, which stands for the uncertainty of the clock-domain crossing.

In every cycle the scheduler issues a write of the oldest full word whose gate is open, and otherwise the next array cycle of the job at the head of the queue. Jobs run in the order they were queued. A word that completes while the packer already holds P full words is counted as a drop.

Write gate
~~~~~~~~~~

The write of word j of a subband overwrites ring word j - N/4. The job for output n reads RAM B word w0 + c in its array cycle c, with w0 = floor((n - N + 1)/4), and RAM A word floor((n - 3)/4) - c. The last B word of a misaligned job (n mod 4 not 3) comes from the read of RAM A in cycle N/8 - 1. Because jobs run in order, only the job of the latest output n <= 4j + 2 of the same subband needs to be checked. Two rules were run:

.. list-table::
   :header-rows: 1

   * - rule
     - the write of word j waits until
   * - exact (the rule of the specification)
     - the job of the latest output n <= 4j + 2 has passed the array cycle that reads ring word j - N/4, which is cycle (j - N/4) - w0 for a B-side read
   * - conservative
     - every job of the subband with an output n <= 4j + 2 has finished

The model derives every read cycle from one rule: side A reads a word in the first array cycle that uses it, and side B in the last. For four lanes this gives the cycles above, and three lanes use the same rule.

The part of the model that skips idle and uninterrupted stretches is compared on every ``--check`` run with a plain cycle-by-cycle loop on 24 grid configurations of three and four subbands, for both rules. The deepest packer, the longest write wait and the longest job latency must agree exactly.

Configurations
--------------

Every configuration of the check is admitted (N a multiple of 8 from 8 to 512, D from 2 to 16, a sum of N of at most 1,024 and a sum of N/D of at most 120).

.. list-table::
   :header-rows: 1

   * - set
     - size
     - run
   * - named classes (four subbands of 256/9 with the sum of N at 1,024, 3 x 256/8 + 256/16, 3 x 256/8 + 192/8 with all outputs due together at the limit, 2 x 512/9, 4 x 208/7 and others)
     - 17
     - 6,000 samples, all eight phases, with and without jitter
   * - grid: every multiset of one to four decimations from 2 to 16, each N grown in steps of 8 until no subband can grow, once evenly and once in random order
     - 7,650
     - 1,600 samples, one phase, which changes from configuration to configuration
   * - random admitted configurations with a sum of N/D of at least 108
     - 600
     - as the grid
   * - the eight worst grid cases by write wait, job latency and packer depth
     - up to 24 per rule
     - as the named classes

A configuration grown until no subband can grow is at the admission limit through either the sum of N/D or the sum of N. Odd D moves the outputs through all four phases n mod 4. In this notation 256/9 is a subband with N = 256 and D = 9.

Results with four lanes
-----------------------

No admitted configuration drops a word with a packer of two full words, under either rule. The figures per class are the worst over the grid and random sets (1,600 samples), and the notes below the tables give the worst figure after the rerun on every phase with jitter.

.. list-table:: Four lanes, exact rule
   :header-rows: 1

   * - class
     - configurations
     - deepest packer (full words)
     - longest write wait (cycles)
     - output due to job finished (cycles)
     - swap drain, upper bound (cycles)
     - samples in the FIFO, upper bound
   * - 1 subband, even D
     - 56
     - 1
     - 0
     - 66
     - 62
     - 4
   * - 1 subband, odd D
     - 32
     - 1
     - 0
     - 66
     - 62
     - 4
   * - 2 subbands, even D
     - 102
     - 1
     - 33
     - 134
     - 131
     - 9
   * - 2 subbands, odd D
     - 234
     - 1
     - 49
     - 134
     - 131
     - 9
   * - 3 subbands, even D
     - 275
     - 2
     - 79
     - 136
     - 134
     - 9
   * - 3 subbands, odd D
     - 1,283
     - 2
     - 87
     - 136
     - 134
     - 9
   * - 4 subbands, even D
     - 671
     - 2
     - 77
     - 138
     - 137
     - 9
   * - 4 subbands, odd D
     - 5,597
     - 2
     - 95
     - 138
     - 137
     - 9

With every phase and jitter the longest write wait under the exact rule is 96 cycles (232/14, 504/7, 32/5, 240/13), and the longest time from an output falling due to its job finishing is 138 cycles (four subbands of 256/9, and 232/9, 304/9, 296/11, 192/13).

.. list-table:: Four lanes, both rules
   :header-rows: 1

   * - figure
     - exact rule
     - conservative rule
   * - deepest packer (full words)
     - 2
     - 2
   * - longest write wait (cycles)
     - 96
     - 116
   * - output due to job finished (cycles)
     - 138
     - 136
   * - configurations that drop with P = 1
     - 722
     - 4,014
   * - configurations that drop with P = 2 or 3
     - 0
     - 0

The array is busy in 92.2% of the cycles at a sum of N/D of 120 (15.0 of 16.276 cycles per sample), and writes take up to another 6%.

Packer depth
~~~~~~~~~~~~

A subband completes a word every four samples, 65.1 cycles on average. With P full words, the write of word j must be issued before word j + P completes, so a write may wait at most about 64 cycles with P = 1, 129 cycles with P = 2 and 194 cycles with P = 3. The longest waits of 96 cycles (exact) and 116 cycles (conservative) both fit P = 2, with margins of about 33 and 13 cycles. P = 1 is not enough under either rule (four subbands of 256/9 drop words). The packer therefore holds its filling word and two full words, and the exact rule of the specification is kept because of its larger margin.

Swap drain and input FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The drain is the time from the arrival of the swap sample until every job of an earlier output has left post-processing. The model takes the worst swap sample of each run from the unswapped schedule, which is an upper bound, because the words and jobs after the swap still compete for the array there. It then runs the worst point again with the mixer stopped at the swap sample.

.. list-table::
   :header-rows: 1

   * - figure
     - upper bound
     - mixer stopped at the swap
   * - longest drain (cycles)
     - 138
     - 129
   * - samples held in the input FIFO, the swap sample included
     - 9
     - 8

The worst drains come from configurations whose sum of N is near 1,024 with all outputs due on one sample, where about 128 array cycles fall due together. The 16-entry input FIFO holds the samples that arrive meanwhile with at least seven entries to spare.

Three lanes
-----------

With three lanes, N is a multiple of 24, a job takes N/6 array cycles and the limit of the sum of N/D is 90. The array load per sample is then the same as with four lanes, but a burst of jobs due together is a third longer, and the rules of four lanes no longer hold.

.. list-table:: Three lanes, 8,173 configurations
   :header-rows: 1

   * - figure
     - exact rule
     - conservative rule
   * - deepest packer (full words)
     - 3
     - 3
   * - longest write wait (cycles)
     - 140
     - 159
   * - output due to job finished (cycles)
     - 178
     - 176
   * - configurations that drop with P = 2
     - 3
     - 381
   * - configurations that drop with P = 3
     - 0
     - 0
   * - longest swap drain, mixer stopped at the swap (cycles)
     - 169
     - 169
   * - samples held in the input FIFO
     - 11
     - 11

The three configurations that drop with the exact rule have four subbands with D near 11 and a sum of N from 984 to 1,008 (144/11, 360/11, 336/11, 144/11, then 288/11, 216/11, 384/11, 120/13 and 384/11, 240/10, 336/14, 48/11). Three lanes would need a packer of three full words, and the 16-entry FIFO would still be enough.

Limits of the model
-------------------

The following are not modelled:

* the mixer, NCO and input FIFO beyond a fixed latency of 4 + r cycles (no stall of the mixer except at a swap),
* the contents of the samples and coefficients (the data path is in ``model/sbf_model.py``),
* the coefficient memories, which are assumed to deliver one word in every array cycle,
* the output side (alignment buffer, merge and ``out_ready``), which does not feed back into the array,
* the time from the end of the drain to the first sample of the new configuration, and the catch-up of the FIFO afterwards,
* a frequency offset between ``dfe_clk`` and ``clk`` beyond the eight phases and the one-cycle jitter,
* configurations that are not admitted, which the model runs only with ``--force``.

The lane pipeline and post-processing enter only as the 8 cycles added to the drain.

Failing runs
------------

A check that finds a drop or a FIFO overflow exits with status 1 and lists the cases. These runs show it:

.. list-table::
   :header-rows: 1

   * - command
     - outcome
   * - ``python3 -m model.schedule --config 256/9,256/9,256/9,256/9 --packer 1``
     - status 1, words dropped with a packer of one word under both rules
   * - ``python3 -m model.schedule --config 256/8,256/8,256/8,256/8 --force``
     - status 1, a sum of N/D of 128 is over the limit, the queue grows without bound, words are dropped and a swap needs 253 FIFO entries
   * - ``python3 -m model.schedule --check --lanes 3``
     - status 1, the drops of the section Three lanes
   * - ``python3 -m model.schedule --check --lanes 3 --packer 3``
     - status 0

Coefficient sets
----------------

``model/coefficients.py`` designs the lowpass prototype by frequency sampling after "A Flexible 5G Receiver Architecture Adapted to VLSI Implementation" (Berg and Doré), section 2. The frequency samples are 1 on the bins that cover the subband's half bandwidth and then take the three transition values of the overlapping factor K = 4 (0.97195983, 1/sqrt(2) and sqrt(1 - 0.97195983^2)), and the length N is the smallest multiple of 8 whose transition ends before the first alias of the band, fs/D minus half the bandwidth, unless N is given. The coefficients are scaled to unity gain at DC and rounded to 16 bits with the largest SHIFT that keeps every coefficient in range, so a full-scale mixed sample in the passband (23,170) stays 3 dB below the output limit. The bound is the largest output a full-scale input of the worst sign pattern could give before saturation.

.. list-table::
   :header-rows: 1

   * - bandwidth (MHz)
     - D
     - N
     - SHIFT
     - passband ripple (dB)
     - stopband attenuation (dB)
     - stopband from (MHz)
     - bound
   * - 5.0
     - 8
     - 96
     - 17
     - 0.013
     - 39.9
     - 5.18
     - 36,713
   * - 10.0
     - 4
     - 48
     - 16
     - 0.012
     - 39.9
     - 10.36
     - 36,699
   * - 20.0
     - 2
     - 24
     - 16
     - 0.012
     - 39.8
     - 20.72
     - 37,161
   * - 1.4
     - 16
     - 120
     - 18
     - 0.008
     - 39.9
     - 3.14
     - 33,271
   * - 10.0
     - 4
     - 64
     - 16
     - 0.009
     - 48.5
     - 10.36
     - 39,346
   * - 20.0
     - 2
     - 240
     - 16
     - 0.007
     - 78.8
     - 20.72
     - 54,504
   * - 3.0
     - 9
     - 256
     - 18
     - 0.010
     - 86.0
     - 5.33
     - 40,405

At the shortest length the attenuation is set by the prototype's first sidelobe, about 40 dB. Longer filters move the transition away from the stopband edge and reach 50 to 86 dB.
