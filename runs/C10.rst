C10: the state before the exchange moved
========================================

C10 is the cluster from a clean build with C6's settings. Make rebuilt the tile
through the abstract first, and the tile views it read were 180.0 x 81.0 um
from an intermediate tile RTL that itself missed by 159 ps inside, so the die
came to 751.9 x 286.2 um. It read -496.6 ps, -405.6 ns in all, with 74,927
cells of the cluster's own (46% SLVT), 14.7% of the free rows.

.. list-table::
   :header-rows: 1

   * - Start to end
     - Worst ps
     - Cause
   * - ``u_vector_queue.entries_q`` to itself (one end)
     - -497
     - a feedback path that repair strung with 25 buffers across the spine
   * - ``rst_n`` to ``u_vector_queue``
     - -416
     - the pin traced through the synchronizer's test-mode bypass
   * - tile ``hold_req`` to ``u_exchange_select``
     - -413
     - hold loop length
   * - tile ``hold_req`` to tile ``hold``
     - -315
     - hold loop length (record C4)
   * - results to link queues and import registers (477 ends at the imports)
     - -300 to -321
     - exchange wire and multiplexer (record C7)
   * - SRAM read data to tile ``instr`` (1,360 ends)
     - -140
     - the tile view's own misses, over a single 20 um wire

``u_core_reset.reset_q`` to the tiles' ``rst_n`` misses by 115 to 250 ps at
this width. With the eight tiles at about 25% the whole design is at about
27.8% SLVT, just under the 28% limit, so the cluster has no SLVT left to
spend. The global route reads -927 ps with 15,113 edges short (10%, peak
206%).

The early sign-off passed its lock, tap, constraint, exception and SDC checks.
The floorplan check passed all 11 checks (channels 2.400 um, 625 ports), and
on the planted faulty floorplan it failed all seven faults as it must. From an
empty build folder the placement, early sign-off and both checks took
8 min 58 s, about 2 minutes of it the tile rebuild.

Not run: clock tree, detailed routing, the cluster's drop analysis (the grid
and bump feeds are built), the clock-domain crossings and the rest of a full
sign-off. The cluster's own scan chains are not stitched. Figures at placement
on an ideal clock, and since the tile view is not the planned tile, the slacks
say more about the structure than about the margins.
