T12: later budgets and an outline for 64%
=========================================

T12 was the first run of the reworked RTL and of three decisions. The tile
takes ``hold`` at 72% and drives ``result`` at 88% (65% and 80% before), from
the cluster's placed timing of the hold loop and the exchange (record C2). The
outline is sized for 64% of the placed tile, not for 71 to 73% of the cells as
before, from the synthesized area and a growth of 1.14 for port buffers,
repair and taps. And one placement seed and four threads replace the best of
several placements, so a run repeats exactly.

The outline came to 175.2 x 70.74 um, and the placed tile filled 67.1% of it,
so the growth was really 1.19 (8,133 um² placed over 6,799 um² of scan
netlist). The stage stopped on its own check with 29.2% SLVT cells, over the
28% limit. The cause was that every scan flop was at its smallest size, since
the scan flops were on the placement's list of cells not to use, so repair
could not size them. The ``port_select`` flops drove their fan-out trees from
x1 outputs and reached 136 to 149 ps at the Q pin, and repair spent SLVT on
everything behind them.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline um
     - Placed
     - WNS ps
     - TNS ns
     - SLVT
   * - T11
     - 157.2 x 69.66
     - 
     - -93.7
     - -22.6
     - within the limit
   * - T12
     - 175.2 x 70.74
     - 67.1%
     - -89.5
     - -23.9
     - 29.2%, stage fails

T13 let repair size the scan flops and set the growth to 1.19 and the width to
180.0 um, which keeps 2.5:1 at the grown area. With the later budget the
``hold`` input meets at the clock gates from T15 on. Figures at placement on
an ideal clock.
