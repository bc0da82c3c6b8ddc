Clock tree of the top
=====================

The top's ``clk`` enters at the west edge and reaches eight partition clock pins and about 4,100 registers of its own, most of them on the spine. The clock stage (``flow/sbf_top/clock.tcl``) now builds the upper part of the tree by script and leaves only the local trees to the tree builder. The old stage ran the tree builder over every sink and then brought each sink group to the latest one with chains of delay buffers.

Structure
---------

Every position is computed from the placement and the partitions' clock pins, so the script follows a change of the partition outline.

.. list-table::
   :header-rows: 1

   * - level
     - placed at
     - cells (``BUFx16f``)
   * - trunk
     - at the ``clk`` pin, then at equal steps of at most 130 um up to the spine's centre line and along it to the middle of the taps (about 110 um here)
     - 4
   * - distribution
     - from the middle to each half's centre in two equal steps, and from there to the two taps of the half, so that every tap has 254 um of wire and three buffers behind the middle
     - 4
   * - tap
     - on the spine's centre line, midway between the clock pins of a column's two partitions, and driving those pins
     - 4
   * - local root
     - beside each tap, driving the clock gates nearest to that tap
     - 4
   * - register root
     - beside each local root, driving the ungated registers nearest to that tap
     - 4
   * - ``dfe_clk``
     - at the ``dfe_clk`` pin and at the middle of its sinks, which drives the crossing's eight clock gates, with a root beside it for the 54 ungated registers
     - 3

The clock gates are first moved to the middle of their registers. Below the roots, the tree builder runs with ``-clk_nets`` on the root nets and the gated nets only, with ``-no_insertion_delay``. The trunk cells are FIRM and dont_touch, and so are their nets, except the root nets, whose loads the tree builder moves.

The ungated registers hang one root lower than the gates. With both on one root (run tclk_2), the gated registers came a gate and a subtree after the others, and the ungated ones were 85 ps early against the gated ones and 115 ps early against the partitions' internal sinks. The extra root brings them level, and the repair after the tree then needs half the hold buffers.

Results
-------

The runs start from the same placed database (eco-4's ``4_place.odb``, with final-4's views). Run tclk_0 is eco-4's clock-stage database, measured again, tclk_2 the new stage with one root a tap, and tclk_4 the new stage as committed, on four threads (90 s). Arrivals are late arrivals at SS from the ``clk`` pin with placement parasitics. A partition counts with its slow view's ``max_clock_tree_path`` of 271.6 ps added to the arrival at its pin.

.. list-table::
   :header-rows: 1

   * - figure (ps at SS, late)
     - tclk_0
     - tclk_2
     - tclk_4
   * - partition clock pins
     - 868.7 to 881.9
     - 380.3 to 382.4
     - 380.5 to 382.9
   * - partitions, pin and view (min / mean / max)
     - 1,140.3 / 1,145.1 / 1,153.5
     - 651.9 / 653.0 / 654.0
     - 652.1 / 653.3 / 654.5
   * - top's registers behind gates (2,886)
     - 1,096.0 / 1,109.8 / 1,126.2
     - 596.9 / 621.5 / 712.2
     - 567.9 / 590.3 / 664.2
   * - top's ungated registers (1,247)
     - 1,077.8 / 1,106.5 / 1,291.8
     - 505.9 / 537.4 / 568.4
     - 553.9 / 586.6 / 686.1
   * - ``clk``, every sink, spread
     - 214.0
     - 206.3
     - 132.2
   * - ``dfe_clk`` registers (278)
     - 220.8 / 228.9 / 232.5
     - 191.1 / 195.2 / 206.6
     - 191.1 / 195.2 / 206.6
   * - clock buffers on both clocks
     - 948, of them 203 delay buffers
     - 598
     - 603, of them 23 placed by script
   * - hold buffers of the stage's repair
     - 7,221
     - 828
     - 427
   * - setup WNS after the stage's repair (SS)
     - +6.7
     - +69.1
     - +13.4
   * - cells after the stage
     - 23,417 (3,373.5 um2)
     - 16,514 (2,831.9 um2)
     - 16,119 (2,804.4 um2)
   * - clock power at TT, default activity
     - 4.21 mW
     - 2.45 mW
     - 2.58 mW

The flow's own report (``clock_timing.txt`` of tclk_4) puts each partition's internal sinks, with the midpoint of its view's early and late paths, 30.4 to 32.8 ps after the mean of the top's registers at SS:

.. code-block:: none

   clk at slow (max): 4133 top registers from 553.9 to 686.1 ps, mean 589.2
     u_ant0/clk 382.5 ps, with the view's 239.1 ps inside 621.6 ps, +32.4 ps from the registers' mean

By the path they sit on (``flow/measure/hold_buffers.tcl``), the hold buffers are:

.. list-table::
   :header-rows: 1

   * - path
     - tclk_0
     - tclk_4
   * - scan shift
     - 6,064
     - 71
   * - into partition pins
     - 338
     - 2
   * - at ports
     - 58
     - 72
   * - functional
     - 761
     - 282

The estimate of the worst clock-pin slew at TT is 70.3 ps (``fft_tvalid_reg``, in the east block), against 73.1 ps in tclk_0. The global-route stage upsizes the drivers of such pins, and eco-4 routed at 35.1 ps.

Global route
------------

The top's global-route stage (``flow/sbf_top/grt.tcl``) ran on tclk_4's database (run tclk_4_grt, 236 s). It routed without overflow, upsized five clock drivers of the local trees and inserted 390 hold buffers, against 1,105 in eco-4's global-route stage. With the global-route parasitics the partition pins are at 416.5 to 426.1 ps and the top's registers at 599.5 to 724.6 ps (mean 637.7 ps) at SS. Setup ends at -0.1 ps (eco-4's stage: +14.4 ps) on a clock-gating check, from ``u_power/clamp_reg`` in the east block, at the late end of the tree, across the die to the enable of a gate in column 0, whose clock pin is early on its local root:

.. code-block:: none

   Endpoint: g_column[0].u_merge/u_north_buffer.g_entry[3].u_gate.u_cell (clock gating)
     714.3 ^ u_power/clamp_reg/CLK
                            1416.3   data required time
                           -1416.4   data arrival time
                              -0.1   slack (VIOLATED)

A trial that hangs registers more than 130 um from their tap on the local root instead (run tclk_5, two registers of the east block) ended the global route at +7.4 ps with 365 hold buffers there, but needed 528 in the clock stage instead of 427. It was not kept.

Trunk
-----

With the partitions alone on the taps (run tclk_trunk), the trunk's cell and step set the arrival at the partition pins:

.. list-table::
   :header-rows: 1

   * - trunk
     - partition pins (ps at SS)
   * - ``BUFx12`` every 90 um at most
     - 437.8 to 439.2
   * - ``BUFx12`` every 170 um
     - 429.4 to 430.8
   * - ``BUFx24`` every 170 um
     - 408.0 to 410.4
   * - ``BUFx16f`` every 170 um
     - 385.8 to 387.8
   * - ``BUFx16f`` every 130 um
     - 379.4 to 381.4

Each step costs about 50 ps at SS, most of it the buffer's own delay. The distribution from the middle is fixed by the columns, so the 330 um from the pin to the middle and the 254 um from there to each tap set the 380 ps.

Runs that were not kept
-----------------------

In tclk_1 the tap nets themselves were given to the tree builder. It put each tap's two partition pins on one macro tree with the clock gates, two or three buffers behind the tap, and the pins spread from 482.8 to 585.5 ps.

In tclk_3 the clock gates within 130 um of a tap were hung on the tap net. The gated registers came earlier (mean 552.2 ps) but further from the partitions, and the repair inserted 1,211 hold buffers. Its ``dfe_clk`` arrangement was kept. With the crossing's gates behind the root, the ``dfe_clk`` registers spread over 88.2 ps (173.3 to 261.5 ps), and with the gates at the trunk's end over 15.5 ps.

The tree builder's own long-wire repair (``-repair_clock_nets``) left the resizer with drivers that the scan order's removal of unloaded buffers then destroyed, and ``repair_design`` stopped on signal 11. The command for all clock nets (``repair_clock_nets``) buffers the trunk again, and stops with RSZ-3006 on its dont_touch nets. Neither is used.

``global_connect`` skips dont_touch cells, so the trunk's supplies are joined before the cells are marked.

Scan order
----------

The chains are stitched again in the order of the tree right after it is built, and 158 buffers of the old order are removed. Of the links, 1,835 of 2,064 and 1,828 of 2,063 on the two ``clk`` chains and 254 of 273 on the ``dfe_clk`` chain stay within one leaf net. A trace of tclk_4's chains from each scan input, through the hold buffers, found 2,065, 2,064 and 274 flip-flops ending at their scan-out buffers, every one of the 4,403 scan flip-flops once. The shift simulation was not run on it.

What limits the target
----------------------

The target was no delay-buffer chains and the latest sink at about 700 ps at SS. In tclk_4 the latest sinks are at 686.1 ps, the ungated registers of column 3 and the east block (658.0 to 686.1 ps) and the stream output's main gate (652.1 to 664.2 ps), whose 71 registers run 170 um along the east edge. The global route's parasitics add about 40 ps (724.6 ps). The partitions' internal sinks reach 654.5 ps by their slow view, and 380 ps of that is the trunk and distribution, which the die's width and the buffer's delay at SS set. Flat timing has put the partition's own insertion at up to 333.2 ps, which would take the latest partition sink to about 716 ps at the clock stage. The target is met at the clock stage and missed by about 25 ps with the global route's parasitics or with the partition's flat insertion. No chain of delay buffers remains, and the extra register root is one buffer per tap.

Power grid
----------

The top's M5 straps now run at 2.7 um (``m5_pitch`` in ``setup.tcl``), half the M6 pitch, as in the partition. ``flow/sbf_top/pdn.tcl`` was run on a copy of eco-4's floorplan database (run pdn_top_m5, 241 s). It built the grid with 262 M5 strap positions on each net where the old grid had 131, placed the 84 bumps (42 on VSS, 21 on VDD, 21 on VDD_SW), found every shape of the three nets connected, and gave the same 33 PDN-0110 warnings (vias left out between M5 and M6, and between M6 and M7 beside the partitions) as the old grid's stage.

Not checked
-----------

The figures are placement and global-route estimates with the partitions' views. Flat timing (``make measure-flat``), detailed routing, extraction and sign-off were not run on the new tree, so the clock slew and the latest sink after routing are not known. The drop on the new grid was not solved, and no placement ran on it. The partition's smaller outline was not tried. The trunk nets carry no non-default rule, while the tree builder's root nets do.
