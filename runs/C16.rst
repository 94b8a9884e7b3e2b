C16: the cluster with the T stage and the registered hold
=========================================================

C13o missed by -213.4 ps at placement, on the hold loop and on lane results
that crossed up to 660 um to the exchange in one cycle. With the registered
hold and the T stage of the transfer registers at the spine centre, C16 reads
the tile's T22 clock-tree view. The transfer and head registers are set down
in 32 bit slices on each side of the centre, west tiles on the west, so that
each exchange bit meets its sources in one slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the T stage
     - Placed WNS ps (GR WNS)
     - Overflow
   * - C13o, before
     - no T stage
     - -213.4 (-602)
     - 12%, 250%
   * - C16a
     - bit slices, stand-in tile views
     - -110.1
     - 
   * - C16b
     - slices across one set, T22's view
     - -157.9
     - 
   * - C16
     - two-sided bit slices, T22's view
     - -107.9 (-373.4)
     - 12%, 274%

The hold loop and the exchange's data paths no longer lead. The worst placed
classes of C16 are control paths that fan out across the die in one cycle:

::

   -108  u_control_registers.passes_q -> u_sequencer enable and tile_valid
    -99  load_valid -> u_sequencer write and next-address registers
    -67  u_exchange_select.pop_exchange_q -> u_exchange.vector_head_q
    -47  u_sequencer.pattern_select_q -> SRAM wd_in
    -35  u_exchange_select.select_transfer_q -> hold copies
    -32  transmit entries -> tx_data ports

Each needs a register closer to its loads: the pass compare made a cycle
ahead, the load beat registered at the port, head candidates kept beside the
queues, copies of the MBIST pattern select per SRAM group, and an output
register at the transmit ports (run C17). The global route still overflows
over the exchange on 12% of the die, which the routed timing reflects.
Not run: clock tree, routing and sign-off on C16.
