C4: the hold loop at the full die width
=======================================

C4 was the first cluster run on the tile's abstract (T15, 180.0 x 71.82 um),
which set the column pitch to 182.4 um and the die to 751.9 x 267.8 um. With
C3's settings it read -187.8 ps, and the worst path is the hold loop: the far
tile's ``hold_req`` leaves at 126 ps, runs about 330 um to the OR, and the
``hold`` branch runs about 330 um back to the far tile's ``hold`` pin, which
requires it at 691 ps.

The OR sits midway between the outer tiles' ``hold`` pins, where the longest
request and the longest branch are both half the span of the pins,
3 x 182.4 / 2 = 273.6 um along x, wherever the pins lie in the tile, so moving
the pins gains nothing. The buffered M6 wire reads about 0.95 ps per um with
coupling, and the loop needs about 880 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile view, die um
     - WNS ps
     - Worst group
   * - C3
     - stand-in 157.2 um, 671.4
     - -44.4
     - ``rx_valid`` to the hold flop
   * - C4
     - abstract 180.0 um, 751.9
     - -187.8
     - hold loop
   * - C10
     - abstract 180.0 um (81.0 tall), 751.9
     - -315 on the loop
     - (record C10)

Each 9.6 um of tile width adds 28.8 um of die width and of loop, about 27 ps,
and the 72% budget alone does not close the loop at a 180 um tile. No fix has
followed. The global route reads the run at -666 ps, with nets that the
router sends round the tiles. Figures at placement on an ideal clock, with the
tile's abstract timed from its placed, not routed, database.
