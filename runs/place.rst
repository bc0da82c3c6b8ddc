Placement of both levels
========================

The partition's first placement (place-1) missed by 1,205 ps, and the worst path was not logic. It ran from the ``scan_en`` port through a buffer tree of some 25 stages into the scan input of every ``SDFH`` flip-flop, because the flow's constraints gave ``scan_en`` the functional 500 ps input budget. The scan enable only switches in shift, whose clock is 10 ns.

.. code-block:: none

   worst slack max -1204.9
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_filter.u_window/window_newer[59]_reg

The functional constraints now hold ``scan_en`` and ``test_mode`` where the mode fixes them, and the shift constraints time the scan enable against the shift clock. The second placement (place-2) met with 98 ps to spare, on a path from a packer's oldest-slot register through the write gate into the scheduler's job queue. After the clock tree and repair the same kind of path kept 80 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
     - clock-1
   * - WNS (ps)
     - -1,205
     - +98
     - +80
   * - cells
     - 51,298
     - 52,859
     - 59,100
   * - utilization
     - 47.5%
     - 47.4%
     -

The top's placement (place-1) with the eight partitions by their placed slow view missed by 1,076 ps. Its failing endpoints are test paths only: ``test_mode`` through the clamp enable to the scan outputs of partitions 4 to 7 at the east edge, the partitions' scan outputs through the clamps, and ``scan_en`` into the scan inputs of the crossing's synchronizer flip-flops, all timed against the functional 500 ps port budgets across a 700 um die. The functional paths of the top met. The top's functional constraints now give the scan ports false paths with their reasons (they carry shift data only, which the shift mode times) and hold ``test_mode`` by case analysis, and the second placement (place-2, in a clean copy) met with 9.7 ps to spare. Its worst path is ``scan_en`` into a ``dfe_clk`` register of the crossing, which falls under the 1 ns crossing bound and needs a budget of its own. The worst ``clk`` path has 69.8 ps (``pwr_off_ack``) and the worst ``dfe_clk`` path 691.9 ps.

Routing of either level, hold at the fast corner after routing, and the sign-off of layout, timing and decks were not run.
