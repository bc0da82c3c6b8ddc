Power grids of both levels
==========================

Both grids were changed after the first sign-off of the partition (run so_ant_full2) and the drop estimate of the top, since neither met its share of the IR limit. The requirement of 3% per rail at 1.25 times the full-load power is 2.4% at the workload's power, shared as 0.6% inside a partition and 1.8% in the top.

Partition
---------

Sign-off put the partition's worst drop at the coefficient bank ``u_coef_ram1`` (0.72% of VDD, 0.68% of VSS). The currents showed two causes. The bank's 6.5 mW entered the grid through the few M5 straps that cross it, and the followpin rows that start beside the bank's halo ran up to 5 um of rail to their first strap. The rails are 18 nm wide, so M2 has about 46 ohm per um, and those rows held the next worst cells (0.51% before, 0.61% of VSS once the bank was fed better):

.. code-block:: none

   Instance,Terminal,Layer,X location,Y location,Voltage
   u_filter.u_coef_ram1/u_macro,VDD,M1,82.8580,19.1040,0.694962
   u_filter.u_lane_array.g_lane[3].u_lane/_2672_,VSS,M1,89.6400,34.0200,0.004245

The row at x = 89.1 um starts 0.2 um to the right of the nearest VSS strap (88.80 to 88.92 um), and the next one stands at 94.26 um.

Each variant was tried by rebuilding the grid on the signed-off layout of so_ant_full2 and solving it with the same loads and feed points as sign-off's drop check:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as signed off (M5 every 5.4 um)
     - 0.72%
     - 0.68%
   * - M5 every 1.08 um over the coefficient banks, halo 2 um
     - 0.63%
     - 0.61%
   * - the same with halo 0
     - 0.39%
     - 0.61%
   * - the same with halo 3 um and M2 joined to it
     - 0.86%
     - 0.95%
   * - M5 every 2.7 um
     - 0.34%
     - 0.33%
   * - M5 every 2.7 um and every 1.08 um over the banks
     - 0.18%
     - 0.21%

The grid stage now puts the M5 straps at half the M6 pitch (2.7 um). The global route had used 5% of M5, so the straps cost no routing room, and the grid keeps a single pattern. The denser grid over the banks was left out, because it needs a macro grid without a halo beside the core's straps, which the trial did not check for spacing. The same stage now rounds the top's M6 band up, to 706 of 2,116 tracks.

The rebuilt partition's own sign-off figure is given in Routing of the partition, section Third routing run.

Top
---

``make ir-sbf_top`` solves each rail from its own bumps. With each partition at its sign-off power (47.8 mW in so_ant_full2) instead of the earlier guess, the old grid was far over the top's share. Each variant was built on the top's floorplan and solved the same way:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VDD_SW
     - VSS
   * - M7 every 10.8 um, M8 and M9 1.6 um wide every 25 um
     - 5.89%
     - 8.49%
     - 7.32%
   * - M8 and M9 2 um wide every 12.5 um
     - 1.56%
     - 2.11%
     - 1.71%
   * - the same with M7 every 5.4 um
     - 1.42%
     - 1.96%
     - 1.58%
   * - M8 every 9 um, M9 every 12.5 um
     - 1.40%
     - 1.40%
     - 1.47%
   * - M8 every 9 um, M9 every 12.5 um, M7 every 5.4 um
     - 1.27%
     - 1.29%
     - 1.37%

M8 and M9 have 0.4 ohm a square, and every bump of a rail carries about 13 mA, so the width of those straps decides the drop. The deck allows 2 um at most on both layers and wants 1 um between wide wires, so three nets fit every 9 um. M9 stays at 12.5 um, a quarter of the bump pitch, so that every pad stands over one group of straps. The last row is the grid that was built. The bump generator and the sign-off's feed points were written again for it.

Not checked
-----------

The trials solved the grid only. None was routed or run through DRC. The estimate of the top loads its own cells at default activity, not at the workload's, and feeds each bump as a square where sign-off feeds five points along the strap.
