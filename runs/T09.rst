T9: the tile's M5 straps
========================

The first tile grid had M5 straps 0.12 um wide every 10.8 um per net, to leave
the M5 tracks to the bank read ports and the crossbar. Its static drop at the
peak bound (every net toggling at half the clock rate, 49 mW) was 15.0 mV on
VDD, 2.4% against the tile's 0.8%. The drop collected in the followpins
between the M5 straps.

T8 halved the pitch to 5.4 um, and T9 and T10 widened the straps to 0.216 um.
Both changes cost the placement nothing that the run-to-run spread would show.

.. list-table::
   :header-rows: 1

   * - M5 straps per net
     - M6 straps per net
     - Worst VDD mV
     - Worst VSS mV
   * - 0.12 um every 10.8 um
     - 0.576 um every 5.4 um
     - 15.0
     - 10.8
   * - 0.12 um every 5.4 um (T8)
     - 0.576 um
     - 5.75
     - 6.17
   * - 0.12 um every 5.4 um
     - 1.152 um
     - 5.17
     - 5.63
   * - 0.216 um every 5.4 um (T10, 157.2 um tile)
     - 0.576 um
     - 5.39 (0.86%)
     - 4.35 (0.69%)

Wider M6 straps gained little, so they stayed at 0.576 um. On the 180 um tile
of T15 the same grid reads 8.52 mV at one spot (record T15). The activity is an
upper bound with placement parasitics and no clock tree, and the limit has not
yet been checked against the bench's peak activity.
