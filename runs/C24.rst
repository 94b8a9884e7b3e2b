C24: room for the repair buffers, and the first clean route of the cluster
=========================================================================

C23's router stopped at 151 violations, all in the exchange at the spine
centre. At the two places with most of them (x 418 to 434 um, y 118 to
162 um, and x 355 to 372 um, y 145 to 172 um) repair buffers made up two
thirds of the cells: 747 rebuffer and 625 hold cells against 788 cells of
the exchange and its select, and 740 and 428 against 693. Cell area there
was 38% and 55% of the window, so the cells had room but their pins had too
few tracks (the router's own words: "more nets than tracks"). A second
call of the router on C23's wires took it from 151 to 105 violations in
3.5 minutes, and then stopped falling.

C24 is commit e3cb66c on T23's views: the flow of C23 with two changes,
and the functional SDC of f411dc6 (chain 39's scan ports timed against
reg_clk), which C23 predates.

Changes
-------

- Every repair buffer (``rebuffer*``, ``hold*``, ``max_length*``,
  ``load_slew*``) gets a site of room on either side when the clock-tree
  step legalizes it (66,066 cells) and again after the route step's hold
  repair.
- The router is called up to twice more while its count of violations
  falls by a tenth or more.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - C23
     - C24
   * - placed WNS ps (global-route estimate)
     - -19.2 (-292.1)
     - -7.0 (-253.6)
   * - after the tree: setup, hold ps
     - -357.1, -99.4
     - -297.2, -87.2
   * - global route: setup, hold ps
     - -361.4, -95.4; -383.7, -4.8 after the hold repair
     - -370.4, -92.5; -424.7, -16.2 after the hold repair
   * - router violations
     - 151 (one call)
     - 58, then 0 after the second call
   * - repair on the extracted routes
     - not run (route not clean)
     - -427.6 ps read under the layout tool's crosstalk allowance, -436.7 ps
       after its rounds (about 45 minutes)
   * - routed, flow's figures: func SS setup, FF hold ps
     - -354.2 (4,345 ends), -11.8
     - -408.4 (3,832 ends), met
   * - routed, flow's figures: shift SS setup, FF hold ps
     - -584.8, -30.7
     - -794.4, met
   * - sign-off slack: func SS, TT, shift SS setup ps
     - -190.8 (1,843 ends), -8.1, -81.9
     - -212.8 (1,896 ends), -27.5, -257.6 (20 ends)
   * - sign-off hold, clocks
     - met; 21 reg_clk pins over 60 ps at TT
     - met (+7.9 ps); 16 reg_clk pins over 60 ps at TT (76.8 ps)
   * - standard cells, SLVT, hold buffers
     - 118,434, 26.5%, 29,124
     - 124,717, 25.4%, 34,195

The flow's figures of both runs are read by ``flow/cluster/timing.tcl``
under the layout tool's crosstalk allowance, which the routed database
keeps; sign-off reads by tables, and its figures come from
``signoff run --only slack,clocks,electrical`` on C24. The router's own
check of the filled C24 finds no violation.

The repair on the extracted routes, run on the cluster for the first time,
worked on the allowance's figure and left sign-off's setup worse than C23's
without it: -212.8 against -190.8 ps at SS, and -257.6 against -81.9 ps in
shift mode, where the register port's address into the sequencer's
final-pass flag is the worst path of both. Hold is met in both readings.

C25: the same flow on T26e's views
----------------------------------

C25 is the same flow on the views of the tile T26e (same LEF as T23,
Liberty changed by the tile's repairs), with the repair on the extracted
routes reading timing without the crosstalk allowance (a trial of
``tools/cluster_route.tcl``, not committed). Its placement and tree moved
with the views (after the tree -314.6 and -86.4 ps), and the router left
315 violations, then 108 and 80 after its further calls; two more calls on
its wires (C25r, by hand) stayed at 80: 57 shorts on M6 and end-of-line
faults on M4 and M6 at x 380 to 430 um, y 120 to 150 um, where the long
nets kept on M6 and M7 cross the spine centre. With the route not clean no
repair ran, so the trial of the repair without the allowance is undecided.
C25 has 116,544 standard cells (26.1% SLVT, 28,207 hold buffers); the
flow's figures read -444.8 ps setup at SS and -7.9 ps hold at FF.

The cluster's sign-off of this pass is C24's layout with T26e's views and
GDS (C24s): the tile abstract's LEF is the same file for T23 and T26e, so
the layout stands as routed, and the sign-off times the tiles by T26e's
Liberty and merges T26e's GDS. A build of the committed flow from a clean
tree lays the cluster out on T26e's views, which is C25, not C24.

Sign-off of C24 (C24s and C24t)
-------------------------------

C24s (T26e's views and GDS, configuration of b7dbc40): every check but the
bench's, coverage, mutants, gatesim, power and ir ran, with ``--record``;
routing, lvs and drc (517 of 2,584 windows) pass, as do size, design,
structure, equiv, rtl, placement, grid, macros, electrical, parasitics,
corners, sdc, constrained and exceptions. Open: slack (above), clocks (16
reg_clk pins over 60 ps at TT), crossings (the register port's synchronizer
first stages), levels (T26e's run failed drc). C24t (T27's views and GDS):
lvs passes, and levels passes on the T27 tile's passing whole run.
Excerpts: ``runs/signoff/cluster_C24s.txt``.
