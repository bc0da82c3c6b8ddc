Integration notes
=================

``sbf_top`` is delivered as a hardened block with its partitions inside. The chip connects it through the ports of the interface chapter, two supplies and the scan ports.

Views
-----

``make`` builds the views of both levels under ``build/``. Each Liberty corner is written in a session of its own, from the routed database with its extracted parasitics and from functional constraints without a driving cell, so that the timing of a block's pins is not shifted by a driver that the level above does not have. The top's views (``make release-sbf_top``) hold the partitions by their own views.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - LEF abstract
     - ``build/sbf_antenna/views/sbf_antenna.lef``
     - ``build/sbf_top/release/sbf_top.lef``
   * - Liberty, slow, typical and fast
     - ``build/sbf_antenna/views/sbf_antenna_{slow,typical,fast}.lib``
     - ``build/sbf_top/release/sbf_top_{slow,typical,fast}.lib``
   * - netlist
     - ``build/sbf_antenna/6_final.v``
     - ``build/sbf_top/6_final.v``
   * - SPEF
     - ``build/sbf_antenna/6_final.spef``
     - ``build/sbf_top/6_final.spef``
   * - GDS
     - ``build/sbf_antenna/6_final.gds``
     - ``build/sbf_top/6_final.gds``, with the partitions and memories merged
   * - SDC
     - ``constraints/sbf_antenna/{func,shift}.sdc``
     - ``constraints/sbf_top/{func,func_off,shift}.sdc``
   * - UPF
     - ``upf/sbf_antenna.upf``
     - ``upf/sbf_top.upf``

The Liberty views are written with propagated clocks, so their arcs include the insertion delay of each level's own tree from the ``clk`` and ``dfe_clk`` pins, and their clock-tree path entries give that delay for the chip's tree.

Supplies
--------

``VDD`` feeds the top and partitions 0 to 3. ``VDD_SW`` feeds partitions 4 to 7, which sit in the north row, and may be switched off by the board regulator while the handshake of the interface chapter holds them isolated. ``VSS`` is common. The top's clamps are ordinary AND gates on ``VDD`` that force every output of partitions 4 to 7 to 0. The ``VDD_SW`` bumps stand over the north row only. Both domains are described in UPF, which ``make check-upf`` checks against the routed databases.

Clocks and resets
-----------------

``clk`` and ``dfe_clk`` are asynchronous. ``rst_n`` and ``dfe_rst_n`` may be asserted at any time and independently, and each is released through synchronizers in both domains. Each assertion must last at least the width that the interface chapter gives (section Resets). After either reset the host must configure every antenna and issue a swap.

Test
----

The top has 35 scan chains: four per partition (``scan_in`` and ``scan_out`` 4k to 4k + 3 for partition k), two on ``clk`` (32 and 33) and one on ``dfe_clk`` (34). ``test_mode`` must be 1 during scan, because it opens the clamps of partitions 4 to 7, whose chains pass through them. ``scan_en`` also drives the test enable of every clock gate. The chains of the top's own flip-flops are stitched by the flow after placement, and in the RTL their scan outputs are tied to 0.
