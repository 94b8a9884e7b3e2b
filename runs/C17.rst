C17: registers ahead of the cluster's control fan-out
=====================================================

C16's placed classes were control paths that reach the whole die in one
cycle. C17 placed the change that registers them a stage ahead (the pass
compare, the SRAM groups' step flags, the queue-use flags, the queue head
candidates and the load beat) on T22's clock-tree view.

::

   -99.0   tile_reset_q -> u_tile_*/rst_n
   -90.5   lane 0's SRAM rd_out -> u_sequencer.next_advanced_q
   -77.7   lane 0's SRAM rd_out -> u_sequencer.step_q
   -68.8   u_core_reset.reset_q -> u_sequencer.next_held_q
   -58.8   u_exchange.transfer_q -> u_exchange.import_q
   -43.1   u_west_transmit.entries_q -> west_tx_data
   -23.5   u_sequencer.pattern_select_q -> SRAM wd_in

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ps (GR WNS)
     - Overflow
     - Cells, SLVT
   * - C16, before
     - -107.9 (-373.4)
     - 12%, 274%
     - 
   * - C17
     - -99.0 (-785.1)
     - 12%, 271%
     - 84,120, 34.9%
   * - C17c
     - -33.0 (-726.1)
     - 11%, 263%
     - 85,527, 31.4%

The C16 classes are gone. The first class came from the change itself: in
test mode the tiles' reset took the ``rst_n`` pin, which drew its
multiplexers towards the north edge. C17b took the synchronized reset again
and added a copy of the MBIST pattern and its select per SRAM group. Its
placement diverged (22.5 m of wire near iteration 480, a miss of about 3.5 ns
in repair) and was stopped. C17c has the synchronized reset and no
pattern copies, and placed at -33.0 ps, within the -48 ps target:

::

   -33.0   lane 0's SRAM rd_out -> u_sequencer.next_advanced_q
   -31.9   u_hold_control.tile_hold_q -> u_tile_*/hold
   -31.6   u_exchange.transfer_q -> u_east_transmit.entries_q
   -28.5   u_sequencer.pattern_select_q -> SRAM wd_in
   -26.4   u_exchange.transfer_q -> u_exchange.import_q

Its global route still overflows on 11% of the die, up to 263%, and reads
-726.1 ps with the route's parasitics. The run-to-run noise of placement here
is about 40 ps (record C12), so C17c's figure is one sample, not a margin.

The worst class is lane 0's op field from the SRAM output, which decides
the drain in F and reaches every group's next address in the same cycle; a
register between them would close it. The transmit words leave from a
register whose only load is the port, so the miss into the transmit queue is
the distance from the centre to the east and west edges.

C17 (not C17c) went on through the clock tree and 12 minutes of routing:
-990.3 ps at SS and -241.2 ps hold at FF with the flow's extraction, and the router
stopped with 548,825 violations over the overflowing exchange. Not run:
sign-off.

A run of ``.ci/run`` on a clean clone of a966215 repeated C17c's placement
exactly. After its 12 minutes of routing it read -942.1 ps at SS and hold
-261.5 ps at FF in the flow's extraction, with 508,612 router violations.
