Interface
=========

Tacana-SBF receives the time-multiplexed I/Q stream of eight antennas from the digital front end (DFE), separates up to four subbands per antenna and delivers them to the FFT cluster as one AXI4-Stream. The top level ``sbf_top`` holds one partition ``sbf_antenna`` per antenna, and every case in which two requests meet on one address or resource has a defined outcome (section Where requests meet). The arithmetic behind the data path is given in the Specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - reset of the ``clk`` domain, low active
   * - ``dfe_clk``
     - in
     -
     - DFE clock, 614.4 MHz, asynchronous to ``clk``
   * - ``dfe_rst_n``
     - in
     - async
     - reset of the ``dfe_clk`` domain, low active
   * - ``dfe_iq[23:0]``
     - in
     - ``dfe_clk``
     - slot word, either a sample (I in bits 23 to 12, Q in bits 11 to 0, two's complement) or a configuration word
   * - ``dfe_tag[3:0]``
     - in
     - ``dfe_clk``
     - slot kind (see below)
   * - ``dfe_valid``
     - in
     - ``dfe_clk``
     - the slot carries a word
   * - ``fft_tdata[63:0]``
     - out
     - ``clk``
     - one beat of two output samples
   * - ``fft_tuser[5:0]``
     - out
     - ``clk``
     - antenna (bits 5 to 3), subband (bits 2 and 1), symbol start (bit 0)
   * - ``fft_tlast``
     - out
     - ``clk``
     - last beat of a symbol
   * - ``fft_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid
   * - ``fft_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``pwr_off_req``
     - in
     - ``clk``
     - request to power down partitions 4 to 7
   * - ``pwr_good``
     - in
     - ``clk``
     - ``VDD_SW`` is within its limits
   * - ``pwr_off_ack``
     - out
     - ``clk``
     - partitions 4 to 7 are isolated and held in reset
   * - ``scan_en``
     - in
     - shift clock
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - test mode, opens the clamps for scan
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - in, out
     - shift clock
     - chains 0 to 31 are four per partition (partition k uses 4k to 4k+3), 32 and 33 are the top's ``clk`` chains, 34 its ``dfe_clk`` chain

Time is counted in slots and rounds. ``dfe_clk`` carries one slot per cycle, and ten slots form a round of 16.276 ns, so each antenna gives one sample per round (61.44 Msps). A round holds the samples of antennas 0 to 7 in that order, then two configuration slots. A slot with ``dfe_valid`` low is idle.

.. list-table::
   :header-rows: 1

   * - ``dfe_tag``
     - slot kind
   * - 0 to 7
     - sample of the antenna with that number (the sample of antenna 0 opens a round)
   * - 8
     - configuration header word
   * - 9
     - configuration payload word
   * - 10 to 15
     - reserved, abort an open packet and are otherwise ignored

Configuration packets
---------------------

A packet is one write of 32 bits, carried by three configuration words: a header and two payload words.

.. list-table::
   :header-rows: 1

   * - word
     - tag
     - bits 23 to 16
     - bits 15 to 12
     - bits 11 to 0
   * - header
     - 8
     - antenna mask
     - format, must be 0101
     - address
   * - payload 0
     - 9
     - data[31:24]
     - data[23:20]
     - data[19:8]
   * - payload 1
     - 9
     - data[7:0]
     - CRC[15:12]
     - CRC[11:0]

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final inversion) over the 56 bits of header[23:0], payload 0[23:0] and payload 1[23:16], most significant bit first.

The decoder discards a packet in these cases, and writes nothing for it:

* a header whose format field is not 0101 (the decoder then waits for the next header),
* a payload word with no open packet,
* a header or a reserved tag while a packet is open (a header then opens a new packet),
* a CRC mismatch.

A CRC mismatch also sets the CRC error flag. While the flag is set, writes to ``SWAP_EN`` and ``SWAP`` are discarded, and in the cycle the flag is set the decoder clears ``SWAP_EN`` in all eight partitions, so a partly loaded configuration is not swapped in when the error comes before the configuration slot just ahead of the swap round. A write to ``START_CONFIG`` clears the flag, and the host sends it before every complete reload. The flag is clear after reset.

Address bit 11 selects the top's registers. With bit 11 clear and bits 10 and 9 clear, the write goes to every partition whose bit is set in the antenna mask, at the partition address bits 8 to 0. Any other address is discarded.

Top registers
-------------

The mask is ignored for these.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - function
   * - 0x800 + s
     - ``SYM_PERIOD`` of subband s
     - 16:0
     - rounds per symbol, 0 stops the strobes of subband s
   * - 0x804 + s
     - ``SYM_FIRST`` of subband s
     - 16:0
     - rounds from the swap round to the first strobe
   * - 0x808
     - ``SWAP``
     - none
     - issue ``tim_swap`` two rounds later
   * - 0x809
     - ``START_CONFIG``
     - none
     - clear the CRC error flag

All top registers are 0 after reset. The symbol timing generator keeps one round counter per subband. ``SYM_PERIOD`` and ``SYM_FIRST`` are shadow registers, and writing either marks the subband as changed. A ``SWAP`` packet whose last word arrives in round r (the round opened by the latest sample of antenna 0 before that word) issues ``tim_swap`` in the cycle that carries the sample of antenna 0 that opens round r + 2, whatever the slot of that word, and in that round every changed subband takes its new period and restarts with its first strobe ``SYM_FIRST`` rounds later (in the swap round itself for 0). Subbands that did not change keep their strobes, so antennas that are not reconfigured see no change. A strobe ``tim_symbol[s]`` is issued in the cycle that carries a sample of antenna 0, then every ``SYM_PERIOD`` rounds.

The strobes leave the timing generator together with that sample of antenna 0 and reach every partition's port registers in the same cycle. Each partition applies a strobe to its own antenna's sample of the same round, so all antennas switch and start symbols at the same sample number. If that slot is idle, the partition applies the strobe or swap to its next sample.

Output stream
-------------

Each beat carries two consecutive output samples of one antenna and subband.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - I of the earlier sample
   * - 31:16
     - Q of the earlier sample
   * - 47:32
     - I of the later sample
   * - 63:48
     - Q of the later sample

``fft_tuser[0]`` is set on the first beat of a symbol and ``fft_tlast`` on its last. The beats of one antenna and subband come in order. Beats of different antennas and subbands interleave, and their order is free. The stream keeps the AXI4-Stream rules. Once ``fft_tvalid`` is high, the beat and ``fft_tvalid`` hold until ``fft_tready`` is high. ``fft_tready`` may be low for any time, but each partition buffers 32 beats per subband. A beat is discarded if its buffer holds 32 beats when its earlier output is computed. At the array limit with four subbands of D = 2 in all eight antennas, the stream needs about half of the cycles.

Power handshake
---------------

Power control has four states.

.. list-table::
   :header-rows: 1

   * - state
     - partitions 4 to 7
     - ``pwr_off_ack``
     - leaves when
   * - ``OFF``
     - clamped and in reset
     - 1
     - ``pwr_off_req`` is low and ``pwr_good`` is high, to ``WAKE``
   * - ``WAKE``
     - clamped, released from reset after 16 cycles
     - 0
     - 32 cycles after entry, to ``ON``
   * - ``ON``
     - running, clamps open
     - 0
     - ``pwr_off_req`` is high, to ``DRAIN``
   * - ``DRAIN``
     - running, no new symbol is taken from them
     - 0
     - every symbol that they had started has passed its last beat, to ``OFF``

``pwr_off_ack`` falls 2 cycles of ``clk`` after the edge in ``OFF`` that first samples ``pwr_off_req`` low and ``pwr_good`` high, so after a request that falls in ``DRAIN`` it is high for one cycle. Right after a reset with both already so, it falls at the fifth rising edge after ``rst_n`` rises, or the sixth if the reset synchronizer sees the release one edge late. It rises at the latest of 4 cycles after the edge that first samples the request, 35 cycles after it fell, and, if a symbol of partitions 4 to 7 has started, 3 cycles after the edge at which the merge ends the last started symbol. The beats of that symbol may then still be on their way to ``fft_tdata``.

Power control resets into ``OFF``. The controller must hold ``pwr_off_req`` high from the request until power is back and ``pwr_good`` is high again. In ``DRAIN`` the merge discards the beats of every symbol of partitions 4 to 7 that starts after the request, and passes the beats of symbols already started. A symbol of partitions 4 to 7 counts as started once one of its beats has reached the merge, so a symbol that is still in its cyclic prefix at the request, or whose beats were all discarded until then, is discarded whole. A started symbol counts as ended when its last beat has passed. One that ends without ``fft_tlast`` (cut by a later strobe, its last beat discarded, or its subband disabled by a swap) counts as ended once its partition has no symbol open and no beat left on that subband, or once a beat of a later symbol of that subband reaches the merge. The clamps force every output of partitions 4 to 7 to 0. Their enable is the power-control register ANDed with NOT ``test_mode``. After ``WAKE`` the partitions hold their data path until they are configured and swapped.

Resets
------

``rst_n`` resets the whole ``clk`` domain and, through a synchronizer, the DFE capture and the write side of the crossing FIFO. ``dfe_rst_n`` resets the ``dfe_clk`` domain and, through a synchronizer, the ``clk``-domain logic that follows the sample stream: the read side of the crossing, the slot router, the decoder with its top registers, the timing generator and all eight partitions. Power control, the output merge and the stream register are reset only by ``rst_n``. Both pointers of the crossing FIFO are cleared while either reset is asserted, and its read side stays empty until the write side has left reset, so no slot is replayed. Once asserted, ``rst_n`` and ``dfe_rst_n`` must each stay low for at least 8 cycles of ``clk`` (8 ns). The crossing relies on it, because a shorter pulse that arrives while the crossing is still leaving an earlier reset can let its read side replay stale slots. Slots that arrive while either reset is asserted are discarded, and so are the slots taken at the first four rising edges of ``dfe_clk`` after either reset is released, or at the first five if the release falls so near an edge that the reset synchronizer sees it one edge late. Every later slot is kept. After either reset every partition must be configured and swapped again, and all antennas then start at the same sample. Symbols that were open at the reset end without ``fft_tlast``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``clk``, ``rst``
     - in
     - clock, synchronous reset (high)
   * - ``ant_id[2:0]``
     - in
     - antenna number, a strap
   * - ``in_iq[23:0]``, ``in_antenna[2:0]``, ``in_valid``
     - in
     - broadcast sample and its antenna number
   * - ``cfg_valid``, ``cfg_mask[7:0]``, ``cfg_addr[8:0]``, ``cfg_data[31:0]``
     - in
     - broadcast configuration write
   * - ``tim_symbol[3:0]``, ``tim_swap``
     - in
     - strobes, high for one cycle together with a sample of antenna 0
   * - ``out_data[63:0]``, ``out_subband[1:0]``, ``out_symbol_start``, ``out_last``
     - out
     - output beat, as on the top's stream
   * - ``out_valid``, ``out_ready``
     - out, in
     - beat valid, and flow control from the top
   * - ``out_head``
     - out
     - set on the first beat of a symbol that the partition keeps, for the merge's drain alone
   * - ``out_pending[3:0]``
     - out
     - per subband, a symbol is open or a beat of the subband has yet to leave
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

Every port is registered inside the partition. A partition takes a sample when ``in_valid`` is high and ``in_antenna`` equals ``ant_id``, and a configuration write when ``cfg_valid`` is high and ``cfg_mask[ant_id]`` is set. While ``rst`` is high, and for its port registers one cycle after, nothing is taken and ``out_valid`` is low. Configuration writes are accepted from the first cycle after ``rst`` ends.

Because ``out_ready`` is registered inside the partition like every other port, the partition's output is not an AXI4-Stream handshake. A beat is transferred in every cycle in which ``out_valid`` is high, and the partition starts a beat only in a cycle in which its registered copy of ``out_ready`` is high. A beat can therefore still arrive one cycle after ``out_ready`` has fallen, and the top's merge node lowers ``out_ready`` while fewer than three entries of its four-entry input buffer are free.

Partition registers
-------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - function
   * - 0x000 to 0x0FF
     - ``COEF``
     - 31:0
     - coefficients 2a and 2a+1 of the shadow bank in bits 15:0 and 31:16
   * - 0x100 + 8s
     - ``TAPS`` of subband s
     - 9:0
     - filter length N
   * - 0x101 + 8s
     - ``DECIM``
     - 4:0
     - decimation D
   * - 0x102 + 8s
     - ``SHIFT``
     - 4:0
     - output scaling
   * - 0x103 + 8s
     - ``NCO_INC``
     - 31:0
     - phase increment per input sample
   * - 0x104 + 8s
     - ``COEF_BASE``
     - 6:0
     - coefficient word of h[0]
   * - 0x105 + 8s
     - ``CP_LEN``
     - 11:0
     - output samples removed at the start of a symbol
   * - 0x106 + 8s
     - ``FFT_LEN``
     - 12:0
     - output samples delivered per symbol, even, at least 2
   * - 0x120
     - ``ENABLE``
     - 3:0
     - subbands in use
   * - 0x121
     - ``SWAP_EN``
     - 0
     - act on the next ``tim_swap``

Every register but ``SWAP_EN`` and ``COEF`` is a shadow copy, 0 after ``rst``, and writes to other addresses are ignored. The coefficient banks are not cleared, so every coefficient that a configuration uses must be written. Coefficient a of the bank is held in word a/4 of the coefficient memory, lane a mod 4. Subband s uses the coefficients from ``COEF_BASE`` times 4 to ``COEF_BASE`` times 4 plus N/2 minus 1 (addresses wrap at 512), and subbands may share coefficients.

Swap
----

``tim_swap`` is acted on only while ``SWAP_EN`` is set, and it clears ``SWAP_EN``. The shadow configuration is then checked, and it is admitted if every enabled subband has N a multiple of 8 from 8 to 512 and D from 2 to 16, the sum of N over enabled subbands is at most 1,024, and the sum of N/D is at most 120. A configuration with no subband enabled is admitted. A configuration that is not admitted leaves the partition as it was.

An admitted swap takes effect at the partition's sample of the strobe's round. That sample and the later ones belong to the new configuration. The data path finishes every output of the old configuration with the old coefficients and registers first, while the new samples wait in the input FIFO, and then loads the active registers, exchanges the coefficient banks, clears the NCO phases and restarts the filters with empty sample rings. ``ENABLE``, ``TAPS`` and ``DECIM`` are loaded as they were checked at ``tim_swap``, so a later write to them waits in the shadow copy for the next swap, and the other registers from their shadow copies. A symbol that is open at the swap goes on in the new configuration, counted with the ``CP_LEN`` and ``FFT_LEN`` that it started with, unless the swap disables its subband, which ends the symbol there without ``out_last``. A strobe whose symbol still waits for its first output is dropped. The first swap after ``rst`` also ends the data-path hold. Until then the partition discards its samples.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write to a partition in the 256 cycles after an admitted ``tim_swap``
     - the order is free, and the write may or may not be part of the new configuration
   * - a coefficient write in the same cycle as ``tim_swap``
     - as the row above
   * - a write to a register of a subband that is running
     - changes the shadow copy only, the running subband is unaffected
   * - two writes to one address
     - the later one wins
   * - ``tim_swap`` while ``SWAP_EN`` is clear
     - ignored by that partition
   * - ``tim_symbol[s]`` for a subband that is not enabled, or before the first swap
     - ignored
   * - a symbol strobe while the previous symbol of the subband is still open
     - the new symbol starts at its first output, and the previous one ends there without ``out_last``
   * - a second strobe of a subband before the symbol of the first has started (its first output has not come)
     - the later strobe replaces the earlier one, which happens in normal operation only in the first N samples of a configuration
   * - a packet that arrives during either reset
     - discarded
   * - ``pwr_off_req`` that falls in ``DRAIN``
     - the drain completes and the handshake goes through ``OFF``
   * - ``rst_n`` while ``VDD_SW`` is off
     - power control returns to ``OFF`` and keeps the clamps enabled
   * - ``fft_tready`` low while the buffers of a subband are full
     - the newest beats of that subband are discarded
   * - a ``SYM_PERIOD`` or ``SYM_FIRST`` write whose last word is in the configuration slot just before a swap round
     - takes effect at the next swap
   * - a CRC error in the configuration slot just before a swap round
     - the swap goes ahead
