Routing of the top
==================

The top was taken from its placement through the clock tree, global and detailed routing, fill and stream-out on views of the placed partition, in the stages ``place``, ``clock``, ``grt``, ``route``, ``final``, ``gds`` and ``image-final`` of the Makefile and ``top.mk``, on four threads. Every stage times the functional mode at the slow corner (SS) for setup and at the fast corner (FF) for hold, with the constraints read again once the tree is built. The partitions enter as their abstract and their Liberty views, so every figure here leaves out the paths inside a partition.

.. image:: images/sbf_top_route.png

Views of the placed partition
-----------------------------

A view written from the placed partition has an ideal clock. Its ``clk`` pin carries the load of every register clock pin of the partition, and its clock-tree path is 0 ps early and several hundred late, which is the delay of the unbuffered net, while its arcs count from the ideal clock:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` capacitance (fF)
     - ``max_clock_tree_path`` (ps)
   * - slow
     - 2,458.2
     - 411.0
   * - typical
     - 2,602.4
     - 284.2
   * - fast
     - 2,837.3
     - 217.6

The first clock-tree run on these views (clock-1) drove the 2.5 pF pins with the tree, inserted 4,229 delay buffers to balance them and started repair at -15,455 ps of setup and -7,985 ps of hold (``u_ant1/cfg_data[13]``). It was stopped. The top's stages now read run-time copies of the Liberty views, written by ``flow/sbf_top/views.py`` into ``build/sbf_top/views``. A view with an early clock-tree path of 0 ps gets the input capacitance of the partition's root clock buffer (``BUFx12``, 1.16 fF at SS) on ``clk`` and no clock-tree path. A view of the routed partition has its tree and is copied unchanged.

The abstract of the placed partition also has no obstruction over its routing layers, since the partition has no wires yet. The global route of the top therefore gets no capacity over a partition on M2 to M4, on M5 except a 2.16 um strip along the pin edge and on M6 except the third nearest the pin edge (``set_global_routing_region_adjustment`` in ``grt.tcl``). The global route then placed no guide over a partition at all.

Constraints in the flow
-----------------------

Without a bound of its own, ``scan_en`` was timed into the ``dfe_clk`` scan flip-flops of the crossing under the 1 ns crossing bound between the clocks, which outranks the ten-cycle multicycle of the scan inputs. The placement of this run missed by 168.7 ps on that path, through a chain of fifteen slew buffers that repair had built across the top's scan flip-flops:

.. code-block:: none

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_crossing.g_entry[2].entry[23]_reg (rising edge-triggered flip-flop clocked by dfe_clk)
   worst slack max -168.7

The flow now gives ``scan_en`` into ``dfe_clk`` ten clk cycles (``read_top_constraints`` in ``flow/sbf_top/setup.tcl``). The functional constraints need no change for this, since they hold ``scan_en`` at 0, and the shift mode at 1.

The reset bound does need a change. Once the tree is built, the input delays of ``rst_n`` and ``dfe_rst_n`` count from a register's clock pin (``at_mean_arrival``), and the 1 ns bound ignores clock latency only at its ends, so the tree's latency of about 970 ps at SS stays in the arrival. At global route the bound missed by 43.5 ps:

.. code-block:: none

   974.0 ^ g_column[3].u_merge/u_output.skid_data[49]_reg/CLK (SDFHx1_ASAP7_75t_L)
   974.0 ^ input external delay
   1023.7 ^ u_main_reset_sync.stage2_n_reg/RESETN (DFFASRHQNx1_ASAP7_75t_L)
   1000.0 max_delay

The flow widens each reset's bound by its clock's mean latency at SS (``bound_resets``), which left the bound at 1,958.5 ps for ``rst_n`` and 1,216.5 ps for ``dfe_rst_n`` at global route. The constraints themselves should give the resets an input delay without a reference pin (``set_input_delay -clock clk 0 [get_ports rst_n]`` and ``-clock dfe_clk`` for ``dfe_rst_n``, in both ``func.sdc`` and ``shift.sdc``), since the bound counts from the port edge.

One tie cell held the constant inputs of the reset synchronizers and of the partitions across the die, with 2.66 ns of slew at the synchronizers' set pins and 92 slew violations after the tree. The placement stage now gives each load a tie cell of its own, as the partition's does (88 ``TIELO`` and 24 ``TIEHI``).

Clock tree
----------

The tree builder puts the 42 clock gates of the merge nodes and the stream register on the macro tree with the partitions' clock pins, and balances the registers' tree against that tree's pins. The registers behind a gate therefore came a gate and a subtree (about 150 ps) after the other registers, and at SS the top's registers spread from 824 to 1,155 ps. Hold repair stopped at its buffer limit (RSZ-0060) after 4,335 buffers with -274.5 ps left. Trials with ``-distance_between_buffers`` of 30, 50 and 100 um, ``-no_insertion_delay`` and ``-no_obstruction_aware`` all left a spread of 300 to 330 ps.

The clock stage now groups the sinks of each clock (the registers behind each gate, the other registers, and each partition's clock pin, which counts with its view's insertion delay) and puts ``BUFx4`` delay buffers ahead of each group until its mean late arrival is within 10 ps of the latest group's. Long clock wires are buffered first (``repair_clock_nets`` at 100 um). On ``clk`` this took 271 buffers. The ``dfe_clk`` groups were within 10 ps and took none.

.. code-block:: none

   clocks: clk free                         1247 sinks  mean 956.4 ps, was 674.7
   clocks: clk u_stream.u_main_gate.u_cell    71 sinks  mean 971.6 ps, was 707.4
   clocks: clk u_ant1                          1 sinks  mean 952.4 ps, was 670.8
   clk at fast (min): 4133 top registers from 498.6 to 628.6 ps, mean 522.4

At FF, 4,082 of the 4,133 registers are clocked within 50 ps, and the partitions' clock pins lie 0.2 to 16.4 ps after the registers' mean (-11.1 to +20.7 ps at SS). The latest ten registers (``slot_word``, in the west block) hang on a leaf that the tree builder drove from 400 um away, 100 ps after the mean at FF. ``report_clock_skew`` gives 267.8 ps at SS, between a register and the clock pin of a gate, which the gates' enable checks absorb. Hold at FF was met at the 10 ps margin with 6,795 hold buffers on 3,366 endpoints, almost all scan shift paths, after the resizer's buffer limit was raised to 40% of the instances.

With views of the routed partition the same grouping brings each partition's clock pin ahead of the registers by the partition's own insertion delay, as its view gives it.

Routing and final database
--------------------------

Global routing left no overflow, and detailed routing (route-1 of the top, four threads) converged from 6,364 markers after the first pass to 852, 620 and then 0. The final stage filled and extracted the top. Its own report, with the partitions by their views of the placed partition, gives +46.6 ps of setup slack at SS and -18.2 ps of hold slack at FF:

.. code-block:: none

   corner: slow and fast, extracted, partitions by their views
   worst slack max 46.6
   cells      23892, 3404.8 um2
   utilization 84.9%

The GDS, the UPF check, the drop analysis and the sign-off of the top were not run on this database, and the views it was built on are those of the placed partition, not of the routed one. The top must be rebuilt from its floorplan on the routed partition's views, so that its tree places the partitions' clock pins ahead of its registers by their insertion delay.
