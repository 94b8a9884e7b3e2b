T20: the tile routed at 53%
===========================

The tile of T19 was taken through the clock tree to global routing on its
own outline (180.0 x 67.5 um, 62.0%). Global routing overflowed on 1,745
gcell edges, peak 209%, 98% of them horizontal and all between x = 70 and
100 um, the arbiter's 22.6 um block. Every instruction bit, present bit and
slot register left that block sideways on M2 and M4, across the crossbar's
wires between the halves.

We laid the arbiter in a shallow band over the middle three lanes' banks,
so that its wires cross the band's long sides on the vertical layers. This
cleared global routing at 62.5% (T20k, placed WNS -30.5 ps), but detailed
routing left 194,843 violations, most of them where the crossbar gathered
in the middle. Left free, lanes 0 and 1 drifted to the left edge and lanes 3
and 4 to the right, so their results, bank writes and bypass crossed the
tile, and fencing each lane's crossbar cone in its own column (T20j) crowded
the lane band with the 800-signal broadcast. Fencing each lane and its
operand registers at the top of its column, padding the crossbar and
port-address cells by a site each side and lowering the placement density
to 0.6 spread the crossbar over the width. At 53% this routed with no
violation (T20q). Every run at 57% and above failed. The wires ask for about
800,000 um on M2 to M5, with M4 the limiting layer, so 64% needs a change of
the crossbar's structure or more layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Overflow
     - Router DRC
     - Placed
     - After tree
     - Routed SS
   * - T20 (T19)
     - 62.0%
     - 1,745 edges
     - 
     - -41.6 ps
     - -163.3 ps
     - 
   * - T20k
     - 62.5%
     - 0
     - 194,843
     - -30.5 ps
     - -215.2 ps
     - 
   * - T20r
     - 57.3%
     - 0
     - 179,392
     - -51.9 ps
     - -187.1 ps
     - 
   * - T20q
     - 53.0%
     - 0
     - 0
     - -47.9 ps
     - -243.5 ps
     - -233.2 ps

Sign-off on T20q (slack, electrical, structure): setup -223.8 ps at SS,
with 52 clock gate enables from ``hold`` the worst, because the gates' clock
comes 167 ps before the registers' (review finding R28). The F path into the
bank port selects misses by 165 ps and ``hold_req`` by 158 ps after the tree,
the operand registers by 60 ps. Result ports miss by 32.3 ps, hold meets by
0.8 ps, and two pins exceed the slew limit by up to 6.6 ps. T20q's tree and
route read the flow SDC of before the tile's earliest input arrivals were
set, so they carry more hold padding than the committed flow gives. The
specified 64% and 2.5:1 are not met.
