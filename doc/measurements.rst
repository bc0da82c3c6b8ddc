Measurements
============

Tacana-SBF is signed off one level at a time. The partition ``sbf_antenna`` is timed on its own layout, and the top ``sbf_top`` on its layout with the eight partitions ``u_ant0`` to ``u_ant7`` as Liberty views. The top's slack therefore leaves out every path inside a partition, and the clock figures of either level count only that level's own registers. Neither level is checked for its share of SLVT cells or for the free M6 band that the top needs over each partition. The scripts in ``flow/measure`` measure these targets from the layouts of both levels. Each script prints one line per figure, beginning with ``PASS``, ``FAIL`` or ``INFO`` (a figure without a limit), writes a report to ``build/measure`` and exits with an error when a limit is missed, an input is missing or a report cannot be read.

Running
-------

The figures are made by ``make measure``, or by one of its parts. The flat timing and the clock tree read the output folders of ``signoff run`` (the final netlist ``layout/final.v`` and the extracted parasitics ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the slow, typical and fast corners), and the other two read the final databases. Each input is a make variable, so that a trial can point it elsewhere. Every session runs with three threads.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - tool
     - inputs
     - reports
   * - ``measure-flat``
     - ``flat_timing.tcl``
     - ``sta``
     - ``ANT_SIGNOFF`` (``build/so_ant_full``), ``TOP_SIGNOFF`` (``build/so_top_full``)
     - ``flat_slow.txt``, ``flat_typical.txt``, ``flat_fast.txt``
   * - ``measure-clock``
     - ``clock_tree.tcl``
     - ``sta``
     - ``ANT_SIGNOFF``
     - ``clock_slow.txt``, ``clock_typical.txt``, ``clock_fast.txt``
   * - ``measure-vt``
     - ``vt_share.tcl``
     - ``openroad``
     - ``ANT_DB`` (``build/sbf_antenna/6_final.odb``), ``TOP_DB`` (``build/sbf_top/6_final.odb``)
     - ``vt_sbf_antenna.txt``, ``vt_sbf_top.txt``
   * - ``measure-band``
     - ``m6_band.tcl``
     - ``openroad``
     - ``BAND_DB`` (``ANT_DB``)
     - ``band_sbf_antenna.txt``
   * - ``measure-views``
     - ``view_corners.py``
     - ``python3``
     - the partition's views in ``build/sbf_antenna/views`` and the top's in ``build/sbf_top/release``
     - ``views.log``

The scripts take their inputs from the environment, so that one can also be run alone, for example

::

    env CORNER=slow NETLIST=build/so_ant_full/layout/final.v SPEF=build/so_ant_full/parasitics/SS.spef \
        sta -no_splash -exit -threads 3 flow/measure/clock_tree.tcl

Flat timing
-----------

The session reads the kit's LVT and SLVT libraries and the memories' views of one corner, the partition's netlist and the top's netlist, and links ``sbf_top`` with every partition as a netlist. The top's parasitics are read at the top, and the partition's parasitics once for each instance (``read_spef -path u_antN``). The functional constraints of the top are read with the tree marked as built, so that the port delays count from the register nearest the mean clock arrival, as in sign-off. The memories inside the partitions get the partition's derate of 10%, because the top's constraints do not name them. Clocks are propagated. Only one corner is loaded in a session, since the propagated latencies of several corners would mix.

Every path falls into one of four groups:

.. list-table::
   :header-rows: 1

   * - group
     - paths
     - limit
   * - inside
     - from a cell of one partition to a cell of the same partition
     - 0 ps
   * - between
     - through a pin of a partition instance, in either direction
     - 0 ps
   * - top
     - from a top cell to a top cell
     - 0 ps
   * - ports
     - from an input port or to an output port of the top
     - none

The worst setup and hold slack of each group is reported at every corner, with the five worst paths of each group in the report. The limit of 0 ps holds for every check and corner, from the specification (section Clocks, and section Partition budgets for the paths between the levels). The setup check at the slow corner and the hold check at the fast corner are the binding ones.

The port paths have no limit here. In a flat session the constraints take the port reference from the registers of both levels, whose mean is set mostly by the partitions' registers. The top's port delays are then shifted against those of the top's own sign-off, which times them against the top's registers alone, by the offset that the line ``port reference`` shows.

The clock figures are the late arrival of the rising edge of ``clk`` and ``dfe_clk`` at every register clock pin, including the memories' clock pins that OpenSTA counts as registers. The insertion delay is given as minimum, mean and maximum, and the skew as the spread between the earliest and the latest sink. Both are also given by level in the report. These figures have no limit.

Clock tree of the partition
---------------------------

The partition's final netlist is timed alone with its extracted parasitics and its functional constraints, once at each corner. The insertion delay and the skew are measured as in the flat timing. The specification states no skew or insertion delay for either level, so no limit is applied. The skew between the top's tree and the partition's tree is part of the 500 ps that the specification (section Partition budgets) gives to the outside of every port path, and it is judged by the slack of the between group in the flat timing. A limit can be given for a trial as ``SKEW_LIMIT`` or ``INSERTION_LIMIT`` in ps.

SLVT share
----------

The targets of the project (Tacana-SBF, section Targets) allow SLVT cells to be at most 25% of the cells. The share is counted in each level's database by the flow's own cell count, over every standard cell except taps, fill and decap cells. Tie cells and the clock tree count. Hardened partitions and memories are blocks and do not count. Since each level holds to 25%, the whole design does too.

Free M6 band
------------

The top routes the output merge and the strobe broadcast across the partitions on M6, and needs a third of the M6 tracks over every partition for it. The specification (section Partition outline) keeps the partition's own routing off the third of the M6 signal tracks nearest the north edge, counted over the tracks between the M6 supply straps (Design review, case R6). A signal track is a track of the M6 grid on which a wire of minimum width lies inside the partition and keeps the minimum spacing to every strap. A track is free when no wire or via pad of a signal net of the partition touches it anywhere across the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - free
     - at least a third of the signal tracks free
   * - north third
     - no partition wiring on the northmost third (rounded up) of the signal tracks

In a database without signal wiring the free tracks cannot be counted, so the free figure fails, and the north third is checked against the routing obstructions of the band instead. Wire patches (the router's rectangles) are not seen by the database's wire iterator. They lie along wires that are already counted.

The partition has 2,116 M6 signal tracks. A third is 705.3, so the grid stage reserves 706, rounding up.

Liberty views
-------------

Each level's Liberty views must follow their corners, because a view written in a session with several corners loaded carries the slow corner's clock-to-output delay into the fast view and hides hold misses at the level above. For every clock-tree path and clock-to-output arc of the slow view, the first entry of its table must be smaller at typical than at slow, and smaller at fast than at typical. The line gives the arc whose ratio comes nearest to 1. Within each view, no ``min_clock_tree_path`` entry may exceed the ``max_clock_tree_path`` entry of the same pin and edge. On final-4's views and eco-4's release views, the largest ratio of fast to typical is 0.840 in the partition (its clock-tree path, 177.6 against 211.6 ps) and 0.871 in the top (``scan_out[34]`` from ``dfe_clk``, 568.3 against 652.8 ps).

Seen-to-fail cases
------------------

Each measurement is run once on a planted fault, and the make target passes only when the script fails with the expected line. The flat timing must also list the planted path among the five worst paths between the levels, so that a design that fails there already does not pass for it.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - expected line
   * - ``measure-flat-fault``
     - 60 buffers in series behind the partition's ``in_valid`` port (``tests/cases/measure_slow_port.tcl``)
     - ``FAIL flat slow setup between``
   * - ``measure-clock-fault``
     - a skew limit of 1 ps
     - ``FAIL clock slow skew``
   * - ``measure-vt-fault``
     - every third logic cell swapped to its SLVT equivalent (``tests/cases/measure_slvt_swap.tcl``)
     - ``FAIL vt sbf_antenna SLVT share``
   * - ``measure-band-fault``
     - a signal net on every track of the north third, as wire or via pad (``tests/cases/measure_band_wired.tcl``)
     - ``FAIL band sbf_antenna north third``
   * - ``measure-views-fault``
     - the top's slow view given as its fast view
     - ``FAIL views sbf_top fast against typical``

Runs
----

The partition was measured from its third routing run: ``measure-clock`` from the sign-off folder ``build/so_ant_3`` (final-3), ``measure-vt`` and ``measure-band`` from final-3's database, and ``measure-vt`` of the top from route-2's database. The flat timing joins the top's sign-off folder ``so_top_1`` (route-2) with the partition's ``so_ant_full2`` (final-2), since route-2 was built on final-2's views.

.. list-table:: ``measure-clock`` on ``build/so_ant_3``, in ps
   :header-rows: 1

   * - corner
     - sinks
     - min
     - mean
     - max
     - skew
   * - slow
     - 7,282
     - 274.1
     - 297.7
     - 349.2
     - 75.2
   * - typical
     - 7,282
     - 200.7
     - 220.0
     - 257.1
     - 56.3
   * - fast
     - 7,282
     - 159.1
     - 176.2
     - 205.6
     - 46.5

``measure-vt`` found no SLVT cell in the routed partition (59,344 cells) and 4 in the routed top (23,831 cells). ``measure-band`` found 1,684 of the 2,116 M6 signal tracks of the routed partition free (79.6%) and none of the 706 northmost tracks wired, the third that the grid stage now reserves.

.. list-table:: ``measure-flat`` on ``so_top_1`` and ``so_ant_full2``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +48.7
     - +241.3
     - +7.5
     - +52.9
   * - slow
     - hold
     - +17.7
     - +15.2
     - -9.3
     - -1.2
   * - typical
     - setup
     - +291.0
     - +420.9
     - +225.6
     - +162.3
   * - typical
     - hold
     - +8.3
     - +6.1
     - -4.9
     - +4.5
   * - fast
     - setup
     - +411.1
     - +525.4
     - +344.7
     - +217.2
   * - fast
     - hold
     - -7.5
     - -3.8
     - -10.8
     - +5.6

The top's tree now reaches the partitions' registers at nearly the same time as its own (means of 1,089.7 to 1,120.7 ps against 1,087.5 ps at the slow corner, 666.5 to 698.8 ps against 662.2 ps at the fast corner), so the hold paths between the levels, which the trial had at -225 ps, are within 4 ps of zero. The inside figures are final-2's own sign-off figures (hold -7.5 ps at the fast corner), and the top figures are the top's own misses in ``so_top_1``. Between the levels the only miss is at the fast corner, -3.8 ps from ``u_ant2/out_data[50]_reg`` into the south merge buffer. Whether the top's own run, which times the partition by its view, lists that path was not looked up.

All four fault targets were run and caught their fault, the clock, SLVT and band faults on final-2 and the flat fault against the trial inputs of an earlier build, where it failed the between group at -567.7 ps with the planted path (``column_in_valid[2]_reg`` to ``u_ant6/in_valid_q_reg``). ``make measure`` has not been run as one target on the folders above.

After the top's ECO
~~~~~~~~~~~~~~~~~~~

``make measure-flat TOP_SIGNOFF=build/so_top_2 ANT_SIGNOFF=build/so_ant_3`` joins the top after its ECO (eco-1, whose sign-off run so_top_2 had extracted its parasitics before it was killed) with final-3, whose views that ECO used:

.. list-table:: ``measure-flat`` on ``so_top_2`` and ``so_ant_3``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +53.7
     - +219.5
     - +23.1
     - +7.7
   * - slow
     - hold
     - +19.5
     - +20.9
     - +22.1
     - +32.2
   * - typical
     - setup
     - +317.7
     - +404.3
     - +228.1
     - +131.7
   * - typical
     - hold
     - +11.3
     - +11.4
     - +15.3
     - +19.6
   * - fast
     - setup
     - +441.9
     - +511.3
     - +347.5
     - +197.2
   * - fast
     - hold
     - -4.5
     - -7.1
     - +2.2
     - +11.5

The top's own hold misses are gone. The miss between the levels at the fast corner is the path that the top's sign-off, timing the partition by its view, gives -0.4 ps:

.. code-block:: none

   FAIL flat fast hold between: worst -7.1 ps, column_cfg_data[118]_reg/QN to u_ant7/cfg_data_q[22]_reg/D
   FAIL flat fast hold inside: worst -4.5 ps, u_ant0/u_config/coef_address[6]_reg/QN to u_ant0/u_filter.u_coef_ram1/u_macro/waddr_in[6]

The partition's fast view thus gives that input 6.7 ps more hold slack than the flat netlist does, so a top repaired to the view's zero misses flat. The inside miss is final-3's own (so_ant_3). The clock means are 664.9 ps for the top's registers and 674.5 to 706.0 ps for the partitions' at the fast corner.

Route-4 of the top with final-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-flat TOP_SIGNOFF=build/so_top_4 ANT_SIGNOFF=build/so_ant_6`` joins the top's route-4 with final-4, whose abstract and views it was built on:

.. list-table:: ``measure-flat`` on ``so_top_4`` and ``so_ant_6``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +51.3
     - +282.2
     - +47.9
     - +15.6
   * - slow
     - hold
     - +20.9
     - -2.1
     - +8.8
     - +25.7
   * - typical
     - setup
     - +317.2
     - +475.4
     - +275.3
     - +132.4
   * - typical
     - hold
     - +12.9
     - -3.2
     - +4.9
     - +25.1
   * - fast
     - setup
     - +447.3
     - +577.7
     - +390.0
     - +197.8
   * - fast
     - hold
     - +5.6
     - -13.1
     - -7.0
     - +16.8

The partition's own hold holds flat at every corner. Between the levels, flat timing misses where the top's sign-off, timing the partitions by their views, passes at SS and TT: an output of ``u_ant2`` into the merge buffer of column 2, -2.1 ps at SS and -3.2 ps at TT. At FF the worst is the input that sign-off gives -7.1 ps, here -13.1 ps (``column_cfg_addr[28]_reg`` to ``u_ant3/cfg_addr_q[1]_reg``), so the views still give the partitions' inputs about 6 ps more hold slack than the flat netlist does. The top's own miss at FF (-7.0 ps, a scan input of the merge buffer) is one of the 40 that its sign-off lists. The clock means at the slow corner are 1,088.8 ps for the top's registers and 1,105.8 to 1,142.4 ps for the partitions'; at the fast corner 668.1 ps and 685.8 to 720.8 ps.

Eco-4 of the top with final-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure-flat TOP_SIGNOFF=build/so_top_5 ANT_SIGNOFF=build/so_ant_6`` joins the top after its post-route ECO (eco-4) with final-4. The ECO kept 20 ps of hold uncertainty at the partitions' clock pins and 18 ps at the registers fed by their outputs, against the constraints' 10 ps. Every path class passes at every corner:

.. list-table:: ``measure-flat`` on ``so_top_5`` and ``so_ant_6``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +51.3
     - +281.5
     - +65.1
     - -3.0
   * - slow
     - hold
     - +20.9
     - +21.0
     - +16.4
     - +38.8
   * - typical
     - setup
     - +317.2
     - +474.7
     - +291.1
     - +120.3
   * - typical
     - hold
     - +12.9
     - +13.3
     - +12.6
     - +25.5
   * - fast
     - setup
     - +447.3
     - +578.1
     - +389.2
     - +189.0
   * - fast
     - hold
     - +5.6
     - +3.5
     - +1.8
     - +17.0

The worst hold between the levels is now an output of ``u_ant2`` into the merge buffer of column 2 at every corner, +3.5 ps at FF. The top's own worst (+1.8 ps at FF) is the scan input that its sign-off reports with the same figure. The port column has no limit here, since the script measures a port path from the flat mean of the partitions' clock pins, while sign-off starts the budget at the register nearest the mean: ``fft_tready`` into the stream's clock gate reads -3.0 ps at SS here and +20.5 ps in so_top_5. The clock means at the slow corner are 1,088.9 ps for the top's registers and 1,105.7 to 1,141.1 ps for the partitions'; at the fast corner 668.3 ps and 686.0 to 720.1 ps.

Final-10b of the top with final-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make measure ANT_SIGNOFF=build/signoff/sbf_antenna TOP_SIGNOFF=build/signoff/sbf_top`` (run measure_10b) joins the top of the closure rebuild after its last-fix stage (final-10b, so_top_10b) with the partition's final-6 (so_ant_10). Every part of ``make measure`` passed, and every path class passes at every corner:

.. list-table:: ``measure-flat`` on ``so_top_10b`` and ``so_ant_10``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +73.0
     - +299.3
     - +99.6
     - -31.8
   * - slow
     - hold
     - +24.8
     - +92.9
     - +32.4
     - +43.7
   * - typical
     - setup
     - +331.4
     - +467.9
     - +318.8
     - +96.9
   * - typical
     - hold
     - +17.5
     - +62.6
     - +17.9
     - +30.6
   * - fast
     - setup
     - +458.4
     - +556.7
     - +437.1
     - +170.6
   * - fast
     - hold
     - +9.6
     - +44.3
     - +9.6
     - +21.1

The designed top tree brings every ``clk`` sink of the flat design 519.0 to 678.1 ps after the pin at SS (mean 616.8 ps, 62,389 sinks), where eco-4 with final-4 had them 1,038.6 to 1,283.3 ps after it. The top's registers have a mean of 569.7 ps and the partitions' means lie 33 to 68 ps later, which puts 44.3 ps of hold slack between the levels at FF (3.5 ps on eco-4). The port column has no limit here (see Flat timing): ``fft_tready`` into the stream's clock gate reads -31.8 ps at SS against the flat mean, while so_top_10b passes it from the register nearest the top's own mean. The other parts gave: partition insertion 252.8 to 338.0 ps at SS with 85.1 ps from the earliest to the latest sink, 1 SLVT cell of 56,440 in the partition and 64 of 17,105 in the top, 1,702 of 2,027 M6 signal tracks free with none of the 676 northmost used, 53.4% utilization at 1.00:1, 1,983 hold buffers in the partition and 1,322 in the top, and all 48 DRC markers of so_top_10b at a memory's signal pin beside its rail.

The views check then gained the order of each view's clock-tree entries (Liberty views) and failed on final-10b's top views, whose ``max_clock_tree_path`` of ``clk`` lay below its ``min_clock_tree_path``. With the entries written again (Integration notes, section Clocks) the check passes on both levels, with the largest ratio of fast to typical 0.825 in the partition and 0.846 in the top.

Final-11 of the top with final-7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild on the mended RTL (Drain and admission rebuild record) was measured in run measure_11, ``make measure`` on so_top_11 and so_ant_11 without ``measure-drc-pins``, which ran on so_top_11_drc. Every part that ran passed, and every path class passes at every corner. Run measure_12, the whole ``make measure`` in make_signoff_5 on so_top_12 and so_ant_12, gave the same figures, and its ``measure-drc-pins`` placed all 48 markers of so_top_12. The tables give the figures of measure_11:

.. list-table:: ``measure-flat`` on ``so_top_11`` and ``so_ant_11``, worst slack in ps
   :header-rows: 1

   * - corner
     - check
     - inside
     - between
     - top
     - ports
   * - slow
     - setup
     - +71.9
     - +313.0
     - +71.8
     - -23.4
   * - slow
     - hold
     - +26.7
     - +67.8
     - +32.0
     - +35.3
   * - typical
     - setup
     - +332.2
     - +495.7
     - +263.6
     - +93.8
   * - typical
     - hold
     - +17.2
     - +40.2
     - +17.2
     - +20.5
   * - fast
     - setup
     - +467.4
     - +600.0
     - +366.4
     - +161.4
   * - fast
     - hold
     - +9.5
     - +21.3
     - +9.2
     - +12.2

Every ``clk`` sink of the flat design lies 567.2 to 684.3 ps after the pin at SS (mean 642.1 ps, 64,533 sinks). The top's registers have a mean of 588.8 ps and the partitions' means lie 45 to 65 ps later, which leaves 21.3 ps of hold slack between the levels at FF, against 44.3 ps on final-10b. The port column has no limit. The partition holds 0 SLVT cells of 57,918 and the top 55 of 16,595, the partition leaves 1,695 of its 2,027 M6 tracks and all of the 676 northmost ones free, and its core is 54.5% full at 1.00:1. Hold buffers are 2,424 in the partition, 441 more than on final-6, almost all on functional paths (1,811), and 808 in the top.
