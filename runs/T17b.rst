T17b: the tile's first global route
===================================

T17b takes the tile of 3f7d2b4 (run T17) on through the scan stitch, the
clock tree and global routing. The stitch builds four chains of 2,012 and
2,013 flops with a ten-level buffer tree on ``scan_en``, and the tree has 148
gate copies, 238.6 to 280.6 ps of insertion and 42 ps of skew. Global routing
then stops:

::

   [WARNING GRT-9012] 60% of the die asks for more than detailed routing can
   fill, up to 257% near (103.7, 65.0) um ... 14024 gcell edges short
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion is already there at placement, where 62% of the die is over
capacity with a peak of 189%. Of the short gcell edges 81% are horizontal and
99.7% lie between x = 60 and 120 um, which is the arbiter region (45.9 um
wide at density 0.7). It gathers the specifier bits of all five lanes and
fans out to the ten banks and the crossbar, and only M2 to M5 carry signals.
Layer adjustments of 0.1 and 0.25 changed nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Arbiter region
     - Die over 100%
     - Peak
     - Result
   * - T17 placement
     - 63.2%
     - 0.7
     - 62%
     - 189%
     - overflow
   * - T17b after the tree
     - 65.4%
     - 0.7
     - 60%
     - 257%
     - overflow
   * - T17c
     - 50.6% (180.0 x 91.26 um)
     - none
     - 30%
     - 120%
     - routes, no violation

The trial T17c shows that the flow after placement works end to end. It
routed with no router violation, and in sign-off groups its DRC (36 of 180
windows), LVS, placement, grid, routing, clocks, parasitics, equivalence and
size passed. Setup failed at -152.8 ps (``instr`` to ``hold_req``), the result
ports at -36.9 ps, and the slew at five copied clock gate enables read 330 ps
against 320. The structure check reported bits 7:0 of each lane's ``instr``
unread, which the cluster reads by design.

The fix is in the tile's floorplan and placement, not in the late stages.
T17c is a trial at the wrong utilization and is not the tile.
