C7: exchange and reset fences, reverted
=======================================

In C6 the results still miss at the import registers, link queues and observe
unit. A far tile's result crosses up to about 660 um of wire to the
destination multiplexer next to its consumer, about 600 ps after the 115 ps
from the tile, with a 48:1 multiplexer of about 250 ps still to come. C7 drew
the exchange, the link queues and the observe unit into a fence 150 um wide
at the spine centre, to shorten the far half of those paths.

Every one of the 1,280 result bits reaches all 24 destination multiplexers, so
the fence collected all of them at one spot and overfilled the routing ten
times over. C8 put the results back on M6 and M7 and moved the core reset
synchronizer into the hold fence, where it would sit near the centre. C9 kept
only the synchronizer move.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS ps (GR WNS)
     - Cells
     - Overflow
   * - C6
     - 
     - -149.3 (-934)
     - 70,889
     - 10%, 1,118 edges, 157%
   * - C7
     - exchange, link queues, observe fenced at the centre
     - -1,652 (-2,773)
     - 92,601
     - 33%, 261,966 edges, 1073%
   * - C8
     - results on M6 and M7, reset synchronizer in the hold fence
     - -300.7 (-844)
     - 72,376
     - 11%, 9,512 edges, 219%
   * - C9
     - reset synchronizer in the hold fence only
     - -220.3 (-640)
     - 68,352
     - 8%, 4 edges, 146%

All three were reverted. C7 and C8 began with a tile rebuild that the build
started through the abstract, so C7 to C9 do not run on C6's tile views, and
part of their differences is the tile. The reset path also has a cause outside the
placement: ``rst_n`` passes the core
synchronizer's test-mode bypass gates, so timing traces the pin to every
register. The exchange needs a register stage for the lane results at the
spine, which changes the architecture. Figures at placement on an ideal clock.
