Integration notes
=================

``sbf_top`` is delivered as a hardened block that contains its eight ``sbf_antenna`` partitions, placed in two rows of four. The chip connects it through the ports of the Interface chapter, the supply rails ``VDD``, ``VDD_SW`` and ``VSS`` on bumps, and the scan ports. Figures are those of the current build unless a row names another run. That build is final-7 of the partition, signed off in so_ant_12 and through the release bars in so_ant_11_release, both SIGNOFF PASS, and final-11 of the top with final-7 inside. The top of final-11 is not signed off: its whole sign-off run so_top_12 gives SIGNOFF OPEN, with every check passing but DRC, which is open on a ``tool:`` item alone. The last top to pass sign-off is eco-4 with final-4 inside (so_top_6).

Views
-----

``make release`` writes the views of both levels to ``build/release/``, one folder for each level and the drop reports in ``ir/``. ``SHA256SUMS`` holds the checksum of every file and ``sources.txt`` the file that each was copied from. The drop per rail is summed first, and the target fails there unless both sign-off runs exist. The partition's GDS and views are then built before the top's, which merge and read them. A file that a sign-off report lists as an input must be byte-identical to the file that sign-off read, or the pack fails. A level whose sign-off says PASS is packed as it is. A level whose sign-off says OPEN is packed only when every open item stands on a pending row whose reason starts with ``tool:``, and the pack then carries an ``open.txt`` that lists those items and is kept outside the manifest. Any other verdict stops the pack. ``make release-check`` holds the folder against its manifest. The current pack is of final-7 and final-11 (run release_3, in make_signoff_5), with the top packed on its OPEN verdict and its ``open.txt``. The pack before it, of final-6 and final-10b (run release_2, commit d3ad69f), was made on the RTL before the changes after the freeze and no longer matches the design.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - file (``<level>/``)
     - how it is made
     - corner
   * - ``<level>.gds``
     - The final database streamed by KLayout (``6_final.gds``), with the kit's cell GDS merged in and, in the top, the partition's GDS. The memories have no layout in the kit and stay empty cells.
     - none
   * - ``<level>.lef``
     - ``write_abstract_lef`` on ``6_final.odb``, after the block's own routing obstructions are removed. They only steer the block's own router, and without them the level above sees the free tracks (the partition's M6 band).
     - none
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - ``write_timing_model``, one OpenROAD session for each corner, on ``6_final.odb`` with the flow's own extraction ``6_final.spef``, propagated clocks and ``func.sdc`` without its ``set_driving_cell`` line and its case analysis on ``test_mode``. The top's session holds the partitions by their views.
     - SS, 0.63 V, 100 C; TT, 0.70 V, 25 C; FF, 0.77 V, 0 C
   * - ``<level>.v``
     - Sign-off's ``layout/final.v``, written without the physical-only cells (cells without signal pins, such as taps and fill).
     - none
   * - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - Sign-off's extraction (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``). ASAP7 has one RC rule set, so the three files are byte-identical in so_ant_12 and in so_top_12.
     - one RC model
   * - ``func.sdc``, ``shift.sdc``, and ``func_off.sdc`` in the top
     - The repository's mode files (``constraints/<level>/``).
     - every corner
   * - ``<level>.upf``
     - ``upf/sbf_antenna.upf`` and ``upf/sbf_top.upf``.
     - none
   * - ``ir/VDD.txt``, ``ir/VDD_SW.txt``, ``ir/VSS.txt``
     - ``make ir-rails``, the drop of both levels summed per rail (see Power).
     - TT, workload

The driving cell is left out of the Liberty sessions because it would count into every arc, and the chip brings its own driver. ``test_mode`` is left free because at 0 it holds every ``scan_out`` at 0 through the gate at the chain's end, and the views would then have no arc to the scan outputs. The views are written from the flow's own extraction, while the released SPEF is sign-off's. The SDC files source ``/opt/signoff/sdc.tcl``, the sign-off command's procedures that set each port budget against the clock's mean arrival, and ``func_off.sdc`` sources ``constraints/sbf_top/func.sdc`` by its path from the repository's root. Where the files are read outside the repository, both must be provided or those lines replaced.

The memories (``fakeram_256x128`` and ``fakeregfile_128x64``) have a typical Liberty view only, which the sessions of every corner read. The slow and fast views of the partition are therefore estimates wherever a path touches a memory.

Clocks
------

.. list-table:: Clock pins, capacitance from the views of final-7 and final-11
   :header-rows: 1

   * - pin
     - level
     - period, func
     - period, shift
     - capacitance at SS, TT, FF
   * - ``clk``
     - ``sbf_antenna``
     - 1.0 ns
     - 10 ns
     - 13.1, 13.3, 13.6 fF
   * - ``clk``
     - ``sbf_top``
     - 1.0 ns
     - 10 ns
     - 2.9, 3.1, 3.4 fF
   * - ``dfe_clk``
     - ``sbf_top``
     - 1.6276 ns (614.4 MHz)
     - 10 ns
     - 3.3, 3.5, 3.7 fF

``clk`` and ``dfe_clk`` are asynchronous. Every path between them is bounded by a maximum delay of 1,000 ps without clock latency and has no hold check, because each is a Gray pointer or a reset into a two-stage synchronizer, or a FIFO word that the synchronized pointer qualifies. The registers take the rising edge, and every clock gate is an ``ICGx2`` with its test enable on ``scan_en``.

Each Liberty view gives the insertion delay of its level's tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` entries of the clock pin, for a rising and a falling edge at the pin. The tables give them as the views of final-7 (``build/sbf_antenna/views/``) and final-11 (``build/sbf_top/release/``) state them, in ps, without on-chip variation. The top's entries end at its own registers and inside the partitions, whose insertion from their own views is added at their clock pins. ``write_timing_model`` picks the latest sink of the top by its latency with the partition's insertion, but writes only the network delay to that partition's clock pin, which put the maximum entries of ``clk`` below the minimum ones (347.7 against 467.9 ps for a rising edge at SS). The view session therefore writes both entries of every clock again from the arrivals at each register and partition clock pin without derating, with the partition's insertion added (``flow/lib/abstract.tcl``). Where no partition is involved the rewritten entries equal the tool's to 0.01 ps, and ``make measure-views`` fails on any view whose minimum entry exceeds its maximum. Flat timing of final-11 with final-7 places every register of both levels 567.2 to 684.3 ps after the ``clk`` pin at SS with 5% OCV, and the top's own registers 567.2 to 653.9 ps (run measure_11, ``make measure-flat`` on so_top_11 and so_ant_11).

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - level and pin
     - min, rise
     - min, fall
     - max, rise
     - max, fall
   * - ``sbf_antenna`` ``clk``
     - 189.5
     - 206.6
     - 263.4
     - 287.8
   * - ``sbf_top`` ``clk``
     - 513.0
     - 551.9
     - 632.0
     - 681.9
   * - ``sbf_top`` ``dfe_clk``
     - 136.8
     - 150.1
     - 155.5
     - 170.6

.. list-table:: TT, 0.70 V, 25 C
   :header-rows: 1

   * - level and pin
     - min, rise
     - min, fall
     - max, rise
     - max, fall
   * - ``sbf_antenna`` ``clk``
     - 145.8
     - 154.0
     - 199.7
     - 211.7
   * - ``sbf_top`` ``clk``
     - 404.5
     - 435.0
     - 503.0
     - 540.6
   * - ``sbf_top`` ``dfe_clk``
     - 106.4
     - 113.5
     - 121.3
     - 129.4

.. list-table:: FF, 0.77 V, 0 C
   :header-rows: 1

   * - level and pin
     - min, rise
     - min, fall
     - max, rise
     - max, fall
   * - ``sbf_antenna`` ``clk``
     - 120.5
     - 124.8
     - 163.0
     - 169.5
   * - ``sbf_top`` ``clk``
     - 341.4
     - 365.9
     - 427.2
     - 457.2
   * - ``sbf_top`` ``dfe_clk``
     - 88.8
     - 93.0
     - 101.4
     - 106.4

The constraints of every mode at both levels apply the same uncertainty and on-chip variation.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clock uncertainty, setup
     - 30 ps, every clock
   * - clock uncertainty, hold
     - 10 ps, every clock
   * - derate on cell and net delays
     - 0.95 early, 1.05 late
   * - derate on the memories' cell delays (partition)
     - 0.90 early, 1.10 late, because they have typical timing only

Port budgets by mode
--------------------

Both levels are timed in the modes below, each at SS, TT and FF, and sign-off runs every mode (``signoff/sbf_antenna.toml`` and ``signoff/sbf_top.toml``).

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - clocks
     - ``scan_en``, ``test_mode``
     - condition
   * - ``func``
     - both
     - ``clk`` 1.0 ns, ``dfe_clk`` 1.6276 ns
     - 0, 0
     - scan ports false-pathed at the top
   * - ``func_off``
     - top
     - as ``func``
     - 0, 0
     - the driver of ``clamp_enable`` held at 1, so every output of partitions 4 to 7 is 0
   * - ``shift``
     - both
     - every clock 10 ns
     - 1, 1
     - scan ports timed, functional ports keep their budgets

A budget is an external delay counted from the clock's mean arrival at the block's own registers. Once the tree is built, the constraints take the register nearest that mean at every corner as the reference pin. An input budget of 500 ps therefore lets the signal reach the pin 500 ps after the clock edge at that register, and an output budget of 500 ps reserves 500 ps of the cycle for the path from the pin to the chip's capturing register. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded with 4 fF.

.. list-table:: Top, ``constraints/sbf_top/``, in ps
   :header-rows: 1

   * - ports
     - clock
     - input max, min
     - output max, min
     - modes
   * - ``dfe_iq``, ``dfe_tag``, ``dfe_valid``
     - ``dfe_clk``
     - 730, 0
     -
     - all
   * - ``fft_tready``
     - ``clk``
     - 500, 0
     -
     - all
   * - ``fft_tdata``, ``fft_tuser``, ``fft_tlast``, ``fft_tvalid``
     - ``clk``
     -
     - 500, 0
     - all
   * - ``pwr_off_req``, ``pwr_good``, ``pwr_off_ack``
     - ``clk``
     - 400, 0
     - 400, 0
     - all
   * - ``scan_en``, ``test_mode``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - ``clk``
     - 500, 0
     - 500, 0
     - ``shift``, while the others false-path the scan data and hold ``scan_en`` and ``test_mode`` at 0
   * - ``scan_in[34]``, ``scan_out[34]``
     - ``dfe_clk``
     - 500, 0
     - 500, 0
     - ``shift``, false-pathed in the others
   * - ``rst_n``, ``dfe_rst_n``
     - ``clk``, ``dfe_clk``
     - 0 from the clock's source, at most 1,000 to the synchronizers
     -
     - all

Every port of the partition gets 500 ps outside and 500 ps inside the cycle, for inputs and outputs alike and with a minimum of 0, in ``func`` and in ``shift`` (``constraints/sbf_antenna/``). The top drives and captures every partition port from a register of its spine. The outside 500 ps hold that register's clock-to-output delay (about 60 ps at SS), the spine wire to the pin (about 100 ps), the skew between the two trees and about 250 ps of margin (Specification, section Partition budgets).

Resets
------

``rst_n`` and ``dfe_rst_n`` are low active and asynchronous to both clocks, and may be asserted at any time and independently. Each is asserted asynchronously and released through a two-stage reset synchronizer in each clock domain. ``rst_n`` is released through ``u_main_reset_sync`` (``clk``) and ``u_main_reset_sync_dfe`` (``dfe_clk``), and ``dfe_rst_n`` through ``u_dfe_reset_sync`` (``dfe_clk``) and ``u_dfe_reset_sync_clk`` (``clk``). Which logic each reset reaches is given in the Interface chapter, section Resets. Both clocks must run while a reset is asserted, because every other flip-flop takes its reset synchronously.

Once asserted, each reset must stay low for at least 8 cycles of ``clk`` (8 ns). The crossing FIFO relies on this width, because a shorter pulse that arrives while the crossing is still leaving an earlier reset can let its read side replay stale slots. The constraints time each reset port from its clock's source and bound the path to the synchronizers to 1,000 ps without clock latency, which brings an assertion to all of them within one cycle of ``clk``.

After either reset the host must configure every antenna and issue a swap, by writing ``START_CONFIG``, then the registers of each partition with ``SWAP_EN``, then ``SWAP`` (Interface, sections Top registers and Swap). A partition discards its samples until its first swap. Power control starts in ``OFF`` after ``rst_n`` and wakes partitions 4 to 7 only as described under Power, and their configuration must follow that sequence.

Power
-----

.. list-table::
   :header-rows: 1

   * - rail
     - feeds
     - state
     - bumps
   * - ``VDD``
     - the top's own cells with the clamps and power control, partitions 0 to 3 (south row)
     - on, 0.70 V nominal (0.63 V at SS, 0.77 V at FF)
     - 21, in the three south rows
   * - ``VDD_SW``
     - partitions 4 to 7 (north row)
     - on at the same voltage, or off
     - 21, in the three north rows
   * - ``VSS``
     - everything
     - ground
     - 42, in every row

``VDD_SW`` is switched by the board regulator. The die has no switch cell, and since both rails have the same voltage no level shifter either. ``pwr_off_req`` and ``pwr_good`` are each captured by a single register on ``clk`` without a synchronizer. They must therefore come from the ``clk`` domain within their 400 ps budget. The sequences below follow the Interface chapter, section Power handshake.

Power-off of ``VDD_SW``:

1. The power controller raises ``pwr_off_req`` and holds it high until ``VDD_SW`` is back and ``pwr_good`` is high again.
2. Power control goes from ``ON`` to ``DRAIN``. The merge discards the beats of every symbol of partitions 4 to 7 that starts after the request and passes those of symbols already started.
3. Once every started symbol of the north row has passed its last beat, power control enters ``OFF``, enables the clamps and holds partitions 4 to 7 in reset.
4. ``pwr_off_ack`` rises once the reset registers of all four partitions are asserted.
5. The regulator may then switch ``VDD_SW`` off, and ``pwr_good`` falls.

Power-on of ``VDD_SW``:

1. The regulator switches ``VDD_SW`` on, and ``pwr_good`` rises once the rail is within its limits.
2. The power controller lowers ``pwr_off_req``.
3. Power control leaves ``OFF`` for ``WAKE`` and ``pwr_off_ack`` falls. The clamps stay enabled, and partitions 4 to 7 leave reset 16 cycles later.
4. 32 cycles after entering ``WAKE``, power control enters ``ON`` and opens the clamps.
5. The host configures partitions 4 to 7, starting at least 32 cycles of ``clk`` after ``pwr_off_ack`` fell, and issues a swap. Until then they hold their data path. A write that reaches a partition while it is still in reset is lost.

``VDD_SW`` must never be switched off while ``pwr_off_ack`` is low. A rail that fails in ``ON`` is not seen, because power control reads ``pwr_good`` only in ``OFF``. A ``pwr_off_req`` that falls during ``DRAIN`` still completes the drain and passes through ``OFF``, and ``rst_n`` returns power control to ``OFF`` with the clamps enabled and ``pwr_off_ack`` high.

Every output of partitions 4 to 7 (``out_data``, ``out_subband``, ``out_symbol_start``, ``out_last``, ``out_valid`` and ``scan_out``, 73 per partition and 292 in all) passes an ``AND2x2_ASAP7_75t_L`` gate on ``VDD`` in the clamp of its column (``g_column[c].u_clamp``), which gives 0 while ``clamp_enable`` is high. ``clamp_enable`` is the clamp register of power control ANDed with NOT ``test_mode``. The flow keeps every buffer off the nets between the partitions and their clamps.

``upf/sbf_top.upf`` puts the top and partitions 0 to 3 in ``PD_TOP`` on ``VDD`` and partitions 4 to 7 in ``PD_SW`` on ``VDD_SW``, both on ``VSS``. Its power states are ``all_on`` and ``north_off``. The isolation strategy ``iso_north`` names the existing AND gates (clamp value 0, ``clamp_enable`` active high, in the parent on ``VDD``) so that no tool inserts more, and no level shifter is allowed. ``upf/sbf_antenna.upf`` has one domain on the partition's own ``VDD`` and ``VSS`` pins, whose ``VDD`` may be off. ``make check-upf`` reads each file into OpenROAD with a database and holds it against the layout. It passed on the final databases of final-11, with 312 isolated outputs, and of final-7 (run own_11), and ``make check-upf-fault`` rejects a partition of the north row left out of ``PD_SW`` and an isolation enable of the wrong sense.

Each partition's supply pins are its own M6 straps, ``VDD`` and ``VSS`` every 5.4 um across its full width. The top lands its M7 straps (every 5.4 um, a macro grid per row) on them with M6-M7 vias, and feeds M7 from its M8 and M9 meshes. The top's own rails and its M5 and M6 straps stop at the partitions' outlines, so the top puts no supply shape on M1 to M6 inside a partition (``flow/sbf_top/pdn.tcl``, from the top of run top_7 on). A partition may therefore use every track of M1 to M6 inside its outline but the M6 band it leaves to the top.

The bumps are 16 um pads at a 50 um pitch in 14 columns by 6 rows, centred on the die. In every row ``VSS`` alternates with the row's supply, which is ``VDD`` in the three south rows and ``VDD_SW`` in the three north rows. The ``VDD_SW`` bumps therefore stand over the north row only. Each pad stands over one group of the M9 mesh, where ``VDD``, ``VSS`` and ``VDD_SW`` straps run side by side every 12.5 um, and feeds only its own net's strap. ``flow/sbf_top/bumps.py`` (``make bumps-sbf_top``) generates the list for the power grid (``flow/sbf_top/bumps.tcl``) and sign-off's feed points (``signoff/sbf_top.power.toml``, five points 4 um apart along each bump's strap). The counts above are read from that file. The committed map was made for final-10b's die (682.56 x 326.70 um) and is kept on final-11's, 0.162 um narrower, where sign-off's grid and drop checks pass on it (so_top_11).

The drop limit of 3% per rail at 1.25 times full load is 2.4% at the workload, which sign-off shares as 0.6% for the partition and 1.8% for the top (``signoff/sbf_antenna.limits.toml`` and ``signoff/sbf_top.limits.toml``). ``make ir-rails`` adds the worst drop of both levels on each rail and scales the sum, since static drop is linear in the load currents. The top loads each partition at its supply pin with the partition's own 48.1 mW (so_ant_11). All figures are estimates, because 29.2 mW of that power is the memories' Liberty power (so_ant_11).

.. list-table:: Static drop at the workload, run ir_rails_6 on so_top_11 and so_ant_11 (estimates)
   :header-rows: 1

   * - rail
     - power
     - top
     - partition
     - sum at 1 x
     - sum at 1.25 x
   * - ``VDD``
     - 196.9 mW
     - 1.11% at ``u_ant2``
     - 0.34%
     - 1.46%
     - 1.821%
   * - ``VDD_SW``
     - 192.3 mW
     - 1.08% at ``u_ant5``
     - 0.34%
     - 1.43%
     - 1.782%
   * - ``VSS``
     - 389.1 mW
     - 1.14% at ``u_ant1``
     - 0.34%
     - 1.48%
     - 1.851%

Test
----

The top has 35 scan chains built from ``SDFH`` scan flip-flops, whose ``QN`` drives the next stage. A chain of N flip-flops therefore returns its input N shift cycles later, inverted when N is odd. The lengths are those of final-7 and final-11, whose routed netlists shift every chain in the 71 checks of ``make scan-sim-sbf_top SCAN_STAGE=6_final`` (run own_12). The shift sequence is given in Scan shift simulation.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops of
     - clock
     - flip-flops each
   * - 4k to 4k + 3 (``scan_in`` and ``scan_out``), k from 0 to 3
     - partition ``u_antk``, south row
     - ``clk``
     - 1,887, 1,887 and 1,887 (each inverted), 1,884
   * - 4k to 4k + 3, k from 4 to 7
     - partition ``u_antk``, north row, through the clamps
     - ``clk``
     - 1,887, 1,887 and 1,887 (each inverted), 1,884
   * - 32
     - top
     - ``clk``
     - 2,065 (inverted)
   * - 33
     - top
     - ``clk``
     - 2,064
   * - 34
     - top
     - ``dfe_clk``
     - 274

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. ``test_mode`` must be 1 throughout scan because it opens the clamps of partitions 4 to 7, whose chains pass through them, and ``VDD_SW`` must be on during scan. ``scan_en`` also drives the test enable of every clock gate. The last flip-flop of each chain reaches its ``scan_out`` port through an ``AND2x2_ASAP7_75t_L`` gate with ``test_mode``, so every ``scan_out`` of both levels holds 0 in the functional mode (builds from make_signoff_3 on). The eight flip-flops of the reset synchronizers have an asynchronous reset and are on no chain. Capture was not simulated.

The chains are stitched in the order of the built clock tree, right after the tree stage (Closure rebuild plan, section Scan chains in tree order). No chain crosses a partition, a clock domain or a power domain. Test patterns must be generated from the netlists of final-7 and final-11, because the order within each chain follows the clock tree of each build.

What rests on estimates
-----------------------

* The memories have typical timing only. The slow and fast views of the partition are estimates wherever a path touches a memory, and so are sign-off's setup at SS and hold at FF on memory paths, which carry a 10% derate in place of a view of their own.
* 29.2 of the partition's 48.1 mW is the memories' Liberty power (so_ant_11), so the power of both levels (389.1 mW for the top, so_top_11) and every drop figure are estimates. The activity comes from the workload in a simulation without delays, which leaves glitches out.
* The drop of the two levels is added, not solved as one grid, with each partition loaded at a single point of the top's grid, and the figures at 1.25 times full load are scaled, not solved (ir_rails_6).
