T13: notches for the port flops
===============================

The result flops (32 a lane) and the ``hold_req`` flop have one far load, their
pin, and at 88% and 85% the tile keeps only 114 ps and 143 ps for them. T13
reserved notches at the south edge for these flops, so that placement puts
them at their pins. Each notch was a fence reaching into the core.

Global placement stopped. The notches under lanes 0 and 4 cut a band 45 um
deep out of the rows, and the cells of those lanes could not spread around
it. The first attempt ended with an error from global placement, and a second
one at a worst slack of -142 ps. T14 made the notches shallow, a
few rows deep, so that the band of ordinary cells runs over them.

.. list-table::
   :header-rows: 1

   * - Run
     - Notches
     - Result
   * - T13
     - deep, fenced
     - stopped in global placement
   * - T14
     - shallow
     - placed at 63.5%, -94.2 ps, results at -5 to -20 ps

With the flops at their pins the results went from 123 failing ends at -21 ps
to a structural -5 to -20 ps (flop, inverter and port buffer against 84 ps),
which record T16 takes up. Figures at placement on an ideal clock.
