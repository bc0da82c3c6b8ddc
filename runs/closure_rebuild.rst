Closure rebuild
===============

Both levels were rebuilt from the frozen RTL with the changes of the Closure rebuild plan: the partition on a core sized from final-4's routed cells at 54%, the scan chains stitched again in the order of the built tree, and at the top a clock tree designed from the data flow, M5 straps every 2.7 um and a bump map for the smaller die. The top's stages up to its detailed route read the partition's views at its clock-tree stage (``make clock-views-sbf_antenna``), so the two levels were built side by side, the partition on eight threads and the top on seven.

Partition
---------

The floorplan made a core of 146.772 x 146.880 um and a partition of 151.092 x 151.200 um (22,845.1 um2, against the goal of 23,200 um2). Placement, the tree and the global route ran with the settings of final-4. The walk through the tree put 1,574 to 1,591 of the 1,816 to 1,819 links of each chain inside one leaf net, and the tree stage's hold repair then needed 1,187 buffers, where clock-4 needed 4,773 (``make measure-holds`` on both databases):

.. list-table:: Hold buffers of the partition by path class
   :header-rows: 1

   * - path class
     - clock-4 (final-4's tree stage)
     - final-4 (routed)
     - clock-5 (tree stage of the rebuild)
   * - scan shift
     - 3,457
     - 3,549
     - 74
   * - memory inputs
     - 165
     - 293
     - 125
   * - ports
     - 264
     - 264
     - 264
   * - other functional paths
     - 887
     - 1,549
     - 724
   * - total
     - 4,773
     - 5,655
     - 1,187

The flow repairs hold in one session with the functional constraints and ``scan_en`` and ``test_mode`` left free, so shift paths and functional paths are repaired together and the classes above are told apart by the pin that each string of buffers drives (a scan-in pin, a memory pin, a port) and not by mode.

The global route (grt-5) had no overflow, with M2 at 46.8% of its capacity (46% in grt-3 on the larger core), and setup at +51.4 ps at SS after its repair, which added 754 hold buffers with the margins of grt-4 (25 ps of hold uncertainty at the memories' clock pins, 10 ps of hold margin). Utilization rose from 51.7% after placement to 53.2% after the tree and 53.4% after the global route (cells 7,795.2 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - place-6
     - clock-5
     - grt-5
   * - setup WNS, SS (ps)
     - not timed
     - +79.0
     - +51.4
   * - hold buffers added
     -
     - 1,187
     - 754
   * - cell area (um2)
     - 7,414.6
     - 7,739.3
     - 7,795.2
   * - utilization
     - 51.7%
     - 53.2%
     - 53.4%
