C2: budgets and the hold fence on the tile stand-in
===================================================

C1 to C3 placed the cluster around a tile stand-in, a black box with the
tile's pins and budgets, before the tile's own views existed. C1 (134 um wide
stand-in, 590.6 um die) read -74.0 ps. C2 moved to a 157.2 um stand-in and a
671.4 um die and took the later tile budgets (``hold`` at 72%, ``result`` at
88%), a column pitch of 163.2 um, the hold OR fenced midway between the outer
tiles' ``hold`` pins, and one pinned placement seed. C3 gave long nets that
are late in timing room on M6 and M7, with the results, import words and link
inputs among them.

.. list-table::
   :header-rows: 1

   * - Run
     - Die um
     - WNS ps
     - TNS ns
     - Cells, SLVT
     - Overflow
   * - C1
     - 590.6 x 262.4
     - -74.0
     - -12.2
     - 53,665, 51%
     - 
   * - C2
     - 671.4 x 263.5
     - -113.8
     - -88.1
     - 52,362, 38%
     - 
   * - C3
     - 671.4 x 263.5
     - -44.4
     - -2.5
     - 53,599, 44%
     - 10%, 0 edges, 140%

The worst path of C3 ran from ``east_rx_valid`` through the receive queue's
empty flags into the cluster's hold flop, -44 ps, and -76 to -111 ps in other
runs. The receive side counted the cycle's arrival, so a 55% input reached the
hold from either die edge to the centre. The specification now counts a beat
that arrives one cycle later for the receive-empty condition, and the
transmit side sees the occupancy before the cycle's departure with a third
entry, so neither link input reaches the hold in its own cycle.

The readings depend on the reader. Timed afresh from the saved checkpoint with
the same settings, C2 reads -320 ps and C3 -189 ps, against -114 and -44 ps in
the placement session. The difference is the coupling part of the layout
tool's own timing settings, and with coupling taken in the fresh reading of
C2 is +2.5 ps. The table keeps the in-session figure. Which reading sign-off
follows stays open until the cluster is routed and extracted. Figures at
placement on an ideal clock, on a stand-in that carried budgets, not the
tile's timing.
