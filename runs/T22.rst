T22: the tile with the D stage and the registered hold
======================================================

Before this run the tile's worst ends were the 52 clock gate enables that
take ``hold``. The gates are clocked about 130 ps ahead of the registers'
mean, so a ``hold`` that arrives at 80% of the period could not reach them,
and the tile routed at -247.7 ps (T21). The architecture now decides the
passes of a word in F and D, and the cluster's ``hold`` is a register at the
spine centre that picks between two requests that the tile prepares a cycle
ahead (specification, section Exchange). The tile's ``hold`` budget moved to
50% in and its requests to 80% out.

The tile placed at +1.8 ps with 50,809 cells at 51.7% and 9.5% SLVT, and
read -39.6 ps at SS after the clock tree, on the result port class, with hold
at +6.2 ps at FF. The same RTL and flow from a clean checkout (the CI run of
d20b83f, listed as T23) routed with no router violation:

::

   func  SS  setup    -23.4 ps  TNS    -2157.7 ps  hold      1.3 ps
   func  FF  setup     16.6 ps  TNS        0.0 ps  hold      4.3 ps
   shift SS  setup   4367.7 ps  TNS        0.0 ps  hold    -37.4 ps
   shift FF  setup   4606.2 ps  TNS        0.0 ps  hold    -24.4 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ps
     - Routed WNS ps
     - Hold ps (shift)
     - Cells
   * - T21, before
     - 
     - -247.7
     - +3.2 (-25.3)
     - 50,714 routed
   * - T22 and T23
     - +1.8
     - -23.4
     - +1.3 (-37.4)
     - 50,809 placed, 54,197 routed

The functional setup miss is now on the result ports and is within the
placed target, but not closed. Shift-mode hold misses by up to 37.4 ps on
the scan paths, which the flow's hold repair does not see with the scan
enable left free. Not run on T22: routing, sign-off. T23's figures are the
flow's own summary, not the sign-off command's.
