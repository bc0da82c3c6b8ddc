Integration notes
=================

``sbf_top`` is delivered as a hardened block with its partitions inside. The chip connects it through the ports of the interface chapter, two supplies and the scan ports.

Views
-----

``make`` builds the views of both levels under ``build/``. The partition's views are written from its database, each Liberty corner in a session of its own and from constraints without a driving cell, so that the top's timing of the partition's pins is not shifted by a driver that the top does not have.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - ``build/sbf_antenna/views/sbf_antenna.lef``
     - open
   * - Liberty, slow, typical and fast
     - ``build/sbf_antenna/views/sbf_antenna_{slow,typical,fast}.lib``
     - open
   * - netlist, SPEF, SDC, GDS
     - open
     - open

Views marked open are not built yet, because neither level has been routed to sign-off.

Supplies
--------

``VDD`` feeds the top and partitions 0 to 3. ``VDD_SW`` feeds partitions 4 to 7, which sit in the north row, and may be switched off by the board regulator while the handshake of the interface chapter holds them isolated. ``VSS`` is common. The top's clamps are ordinary AND gates on ``VDD`` that force every output of partitions 4 to 7 to 0. The ``VDD_SW`` bumps stand over the north row only. The UPF description of the two domains is open.

Clocks and resets
-----------------

``clk`` and ``dfe_clk`` are asynchronous. ``rst_n`` and ``dfe_rst_n`` may be asserted at any time and independently, and each is released through synchronizers in both domains. After either reset the host must configure every antenna and issue a swap.

Test
----

The top has 35 scan chains: four per partition (``scan_in`` and ``scan_out`` 4k to 4k + 3 for partition k), two on ``clk`` (32 and 33) and one on ``dfe_clk`` (34). ``test_mode`` must be 1 during scan, because it opens the clamps of partitions 4 to 7, whose chains pass through them. ``scan_en`` also drives the test enable of every clock gate. The chains of the top's own flip-flops are stitched by the flow after placement, and in the RTL their scan outputs are tied to 0.
