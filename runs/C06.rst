C6: the M6 obstruction of the tile abstract
===========================================

The tile's abstract obstructs M1 to M6 over the whole tile. On M6 the tile
holds only its supply straps, which are pins of their own, so the obstruction
took every horizontal M6 track over both tile rows. C4 read it as written, and
its global route fell 37,129 gcell edges short of tracks, peak use 329%. C5
took the results and import words off M6 and M7 to relieve the layers and made
it worse (67,243 edges, 346%).

C6 drops the M6 obstruction in the cluster's own copy of the abstract and
keeps the rest. The shortfall fell to 1,118 edges and the worst slack to
-149.3 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - M6 over the tiles
     - Long nets on M6 and M7
     - WNS ps
     - Overflow
   * - C4
     - obstructed
     - results, import words, link inputs
     - -187.8
     - 9%, 37,129 edges, 329%
   * - C5
     - obstructed
     - link inputs only
     - -248.8
     - 11%, 67,243 edges, 346%
   * - C6
     - straps only
     - link inputs only
     - -149.3
     - 10%, 1,118 edges, 157%

The abstract should carry only the straps on M6, so that the cluster can read
it as written. The global route of C6 still reads -934 ps, and whether
detailed routing over the tiles fits between the tile's M6 straps is not
checked until the cluster is routed. C4 to C6 share one abstract, so their
differences are due to the changes named. Figures at placement on an ideal
clock.
