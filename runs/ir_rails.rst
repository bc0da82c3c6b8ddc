Drop per rail at 1.25 times full load
=====================================

The requirement allows 3% of drop on each rail at 1.25 times the full-load power. Sign-off measures each level's drop on its own, so ``make ir-rails`` (``flow/measure/ir_rails.py``) adds the two levels' figures per rail and scales the sum. Run ir_rails_1 read the top's sign-off so_top_6 (eco-4) and the partition's so_ant_7 (final-4):

.. code-block:: none

   make ir-rails ANT_SIGNOFF=build/so_ant_7 TOP_SIGNOFF=build/so_top_6 IR_RAILS_RUN=ir_rails_1

Both sign-off runs load their cells at the activity of the bench's workload test, which runs all eight antennas with four subbands at 30 taps per lane (the array's limit) on random samples. That power is taken as the full load. Static drop is linear in the load currents, so the figures at 1.25 times are the run figures scaled by 1.25, and no drop run was made at that load.

The top solves each partition as one load at its supply pin, with the 47.9 mW of the partition's own run. The script checks that this load equals the power of so_ant_7 and that the top's feed points are those of ``signoff/sbf_top.power.toml``. The partition solves its grid with ideal supplies at its 87 pin shapes on M6. Partitions 0 to 3 hang on ``VDD`` and 4 to 7 on ``VDD_SW``, so the partition's ``VDD`` drop counts on both supply rails and its ``VSS`` drop on ``VSS``. On every rail the top's worst drop is at a partition's pin, so the sum is reached at that partition's worst cell, the coefficient bank ``u_coef_ram0``.

Results
-------

.. list-table::
   :header-rows: 1

   * - rail
     - power (so_top_6)
     - bumps
     - top (so_top_6)
     - partition (so_ant_7)
     - sum at 1 x
     - sum at 1.25 x
   * - VDD
     - 198.0 mW
     - 21
     - 1.1623% at ``u_ant0``
     - 0.33643%
     - 1.4987%
     - 1.873%
   * - VDD_SW
     - 191.6 mW
     - 21
     - 1.1594% at ``u_ant4``
     - 0.33643%
     - 1.4958%
     - 1.870%
   * - VSS
     - 389.6 mW
     - 42
     - 1.1926% at ``u_ant4``
     - 0.32871%
     - 1.5213%
     - 1.902%

The run figures are those of the sign-off reports and the solver's logs, which the script holds against each other. The sums are added, and the last column is scaled. From the report of ``VSS``:

.. code-block:: none

   top's worst drop        8.35 mV, 1.1926 % at u_ant4 (99.798, 260.307)                           run so_top_6 (share 1.8 %)
   partition's worst drop  2.3 mV, 0.32871 % at u_filter.u_coef_ram0/u_macro (74.498, 18.72)       run so_ant_7 (share 0.6 %)
   sum at 1 x              10.65 mV, 1.5213 %                                                      added
   sum at 1.25 x           13.31 mV, 1.902 %                                                       scaled by 1.25
   limit                   3 % at 1.25 x                                                           requirement

   PASS ir VDD: 1.873 % at 1.25 x full load (at most 3), top 1.1623 % and partition 0.33643 % at 1 x
   PASS ir VDD_SW: 1.870 % at 1.25 x full load (at most 3), top 1.1594 % and partition 0.33643 % at 1 x
   PASS ir VSS: 1.902 % at 1.25 x full load (at most 3), top 1.1926 % and partition 0.32871 % at 1 x

The worst rail, ``VSS``, keeps 1.10% of the 3%. The top's figures are those of so_top_1_ir, so the sum on ``VSS`` is the 1.90% estimated from that run before.

Faults
------

``make ir-rails-fault`` plants four faults on links to the same sign-off folders, and each fails:

.. code-block:: none

   FAIL ir VSS: missing build/h_release/ir_rails_1/cases/partition_no_vss/ir/VSS.log
   FAIL ir VDD: unparsed line 2 of build/h_release/ir_rails_1/cases/top_unknown_line/ir/VDD.log: [WARNING PSM-0000] planted line
   FAIL ir VDD_SW: VDD_SW has no figures in top_no_vdd_sw
   FAIL ir VSS: 3.043 % at 2 x full load (at most 3), top 1.1926 % and partition 0.32871 % at 1 x

Not checked
-----------

The memories have no power of their own beyond what their Liberty states (29.3 of the partition's 47.9 mW), so every figure here is an estimate, as sign-off notes. The activity comes from a simulation without cell delays, which leaves glitch power out. The two levels were not solved as one grid, and the top loads each partition at a single point where the partition spreads its current over 87 pin shapes. so_top_6 read the partition report of so_ant_6, which so_ant_7 replaced with the same figures, so only the partition's power was compared between the runs. The requirement is per rail, so the drop of ``VDD`` and the rise of ``VSS`` at the same cell were not added.

Run ir_rails_2 (rebuild)
------------------------

Run ir_rails_2 read the checks of sign-off on the rebuilt top finished without its ECO (sbf_top_6b, final-6b of make_signoff_3, on the rebuild's outline with the top's M5 at 2.7 um) and the partition's so_ant_10 (final-6). The top's run is not a sign-off: its routing, LVS, slack, clocks and electrical checks failed (Closure rebuild record, section make signoff (make_signoff_3)), but its grid and loads are those of the rebuild, and the ECO that it lacks adds only buffers.

.. code-block:: none

   make ir-rails TOP_SIGNOFF=build/signoff/sbf_top_6b ANT_SIGNOFF=build/signoff/sbf_antenna IR_RAILS_RUN=ir_rails_2

.. list-table:: ir_rails_2, worst drop per rail (limit 3% at 1.25 times full load)
   :header-rows: 1

   * - rail
     - power on the rail
     - top at 1 x
     - partition at 1 x
     - sum at 1.25 x
   * - ``VDD``
     - 195.6 mW
     - 1.039%, at ``u_ant2``
     - 0.343%
     - 1.727%
   * - ``VDD_SW``
     - 190.9 mW
     - 1.009%, at ``u_ant5``
     - 0.343%
     - 1.690%
   * - ``VSS``
     - 386.5 mW
     - 1.074%, at ``u_ant1``
     - 0.336%
     - 1.763%

The report of ``VDD`` as the script wrote it:

.. code-block:: none

   ir VDD: static drop of the rail with its partitions, run ir_rails_2
   sign-off runs sbf_top_6b (sbf_top, ir pass) and sbf_antenna (sbf_antenna, ir pass)
   
   figure                  value                                                               source
   power on the rail       195.6 mW                                                            run sbf_top_6b
   partitions on it        4 at 47.7 mW (u_ant0 u_ant1 u_ant2 u_ant3)                          run sbf_top_6b, power of sbf_antenna
   top's own cells         4.7 mW                                                              run sbf_top_6b
   activity                test=workload, mode func, corner TT                                 run sbf_top_6b
   bumps                   21 on M9, fed at 105 points                                         signoff/sbf_top.power.toml
   partition's feed        VDD at its 84 pin shapes on M6, ideal                               run sbf_antenna
   top's worst drop        7.27 mV, 1.0387 % at u_ant2 (422.826, 77.037)                       run sbf_top_6b (share 1.8 %)
   partition's worst drop  2.4 mV, 0.34257 % at u_filter.u_coef_ram1/u_macro (79.726, 19.104)  run sbf_antenna (share 0.6 %)
   sum at 1 x              9.67 mV, 1.3813 %                                                   added
   sum at 1.25 x           12.09 mV, 1.727 %                                                   scaled by 1.25
   limit                   3 % at 1.25 x                                                       requirement
   
   The sum adds the partition's worst drop to the top's, at the worst cell of u_ant2, where the top's
   worst drop is. Static drop is linear in the load currents, so the scaled figures are exact for the
   same activity. No drop run was made at 1.25 x.
   
   PASS ir VDD: 1.727 % at 1.25 x full load (at most 3), top 1.0387 % and partition 0.34257 % at 1 x

Run ir_rails_3 (top_7)
----------------------

``make ir-rails TOP_SIGNOFF=build/signoff/sbf_top ANT_SIGNOFF=build/signoff/sbf_antenna IR_RAILS_RUN=ir_rails_3`` on so_top_7 (final-7) and so_ant_10 (final-6), drops scaled from sign-off's static analysis at the workload:

.. code-block:: text

   PASS ir VDD: 1.819 % at 1.25 x full load (at most 3), top 1.1127 % and partition 0.34257 % at 1 x
   PASS ir VDD_SW: 1.773 % at 1.25 x full load (at most 3), top 1.0756 % and partition 0.34257 % at 1 x
   PASS ir VSS: 1.847 % at 1.25 x full load (at most 3), top 1.1416 % and partition 0.33614 % at 1 x

The top's drops are 0.07 points above ir_rails_2's on final-6b, whose M6 straps still crossed the partitions and carried current between the channels; since top_7 the top's own M5 and M6 straps stop at the partitions' outlines.

Run ir_rails_4 (top_9)
----------------------

``make ir-rails TOP_SIGNOFF=build/signoff/sbf_top ANT_SIGNOFF=build/signoff/sbf_antenna IR_RAILS_RUN=ir_rails_4`` on so_top_9 (final-9) and so_ant_10 (final-6) gave the figures of ir_rails_3 to the last digit: VDD 1.819%, VDD_SW 1.773% and VSS 1.847% at 1.25 times full load, top 1.1127%, 1.0756% and 1.1416% at 1 x. final-9 has the grid and the placement of final-7, and so_top_9 the same power (386.56 mW).

``make ir-rails-fault`` on so_top_9 and so_ant_10 (run ir_rails_fault_4) did not fail its last case: twice the full load gave VSS 2.955%, under the 3% limit, since the drop at 1 x fell from the build on which that case was written (3.043% at twice the load there). The case now takes three times the full load, and failed as planted (VSS 4.433%); the other three planted faults failed as before.
