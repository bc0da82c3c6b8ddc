Closure rebuild plan
====================

Both levels are rebuilt once from the frozen RTL with the changes below, and closed again from one ``make signoff``. Figures of the old build are from final-4 of the partition and eco-4 of the top (runs so_ant_5 to so_ant_7 and so_top_6).

Partition outline
-----------------

final-4 routes at 50.3% over a core of 23,469.6 um2 (cells 8,068.0 um2, macros 3,651.6 um2, taps 75.8 um2). The outline is now sized from the routed cell area instead of a synthesis estimate. Of final-4's 8,068.0 um2, the 4,020 hold buffers (``BUFx2``, 0.0729 um2 each) take 293 um2. Three quarters of them are expected to go with the scan order below, which leaves a planned routed cell area of 7,848 um2. At 54% with the macros and taps, the square core is 146.772 x 146.880 um (21,557.9 um2, the height on the 2.16 um period of rows and M4 tracks), and the partition 151.092 x 151.200 um (22,845.1 um2, against the goal of 23,200 um2). With the 70.9 um2 of taps of this core, routed utilization then comes out at 53.7% with three quarters of the hold buffers removed, 54.7% with none removed and 53.3% with all removed.

The macros keep their places by the data flow (sample RAMs in the south corners, coefficient banks back to back at the middle of the south edge, alignment buffer in the north-east corner), the signal pins stay on the north edge, and the M6 band keeps a third of the tracks. The placement density stays at 0.52, which held the lane array's M2 use at 46% of the global router's capacity in grt-3. With 7% less core, the free area between the macros shrinks by about 1,900 um2, and the lane array is judged by its congestion map at placement and at global route before any detailed route. A local density limit over the lane array is the fallback.

Scan chains in tree order
-------------------------

The chains are still stitched by location at placement, because the placer and the timing repair need them. After the tree is built, they are stitched again in the order of the tree. The walk starts at ``scan_in[0]``, goes depth first through the tree's buffers and clock gates, and at each node takes the nearest flip-flop or subtree not yet visited. The walk is cut into four chains of equal length (1,817 to 1,820 flip-flops in the partition). Buffers left without loads by the move (hold buffers of the old order) are removed before timing repair.

On final-4's tree (clock-4) this order puts 87% of the links of each chain inside one leaf net (1,577 to 1,590 of 1,816 to 1,819), and 3,189 buffers of the old order are left without loads. The links between leaves join neighbours in the walk, which are mostly leaves of one parent. No lockup latch is planned. Where hold repair still needs buffers between leaves, they are counted by path class.

The top has two chains on ``clk`` and one on ``dfe_clk`` for its own flip-flops, stitched the same way. No chain crosses a partition, a clock domain or a power domain, and a synchronizer's first stage never ends a chain.

Top clock tree
--------------

The top's ``clk`` today reaches the sinks 1,038.6 to 1,283.3 ps after the pin at SS, through delay-buffer chains that bring each sink group up to the latest one. The new tree is built from the data flow:

- a trunk of placed buffers from the west ``clk`` pin to the middle of the spine
- a balanced distribution along the spine (equal wire from the middle to each tap) to a tap for each of the four columns, each driving the clock pins of its two partitions, whose views give about 300 ps of internal insertion (274.5 to 333.2 ps at SS in final-4)
- local trees from the nearest tap for the top's own registers (about 4,100 flip-flops on the spine and in the end blocks), built by the tree builder on the tap nets only and balanced to the partitions' internal sinks, with clock gates placed by their registers

The target is no delay-buffer chains and the latest sink of the whole design at about 700 ps or less after the ``clk`` pin at SS (``make measure-flat``). ``dfe_clk`` gets the same treatment in the west block. The top's own M5 straps go from 5.4 um to the partition's 2.7 um pitch.

Schedule
--------

The top's stages up to its post-route ECO need only the partition's outline, pins and obstructions, which are fixed at its floorplan, and a timing model of its ports. They start from the partition's abstract and its views at the clock-tree stage, beside the partition's routing, and the routed views enter only the top's ECO, final stage and sign-off.
