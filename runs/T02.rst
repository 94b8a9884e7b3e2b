T2: first placement at four lanes
=================================

T1 placed the first four-lane tile, 25,215 cells in a 134.0 x 54.5 um outline
at 69%. It missed by 59.9 ps with 1,371 ps in all. Most failing ends stopped
at the operand registers, and the worst end was ``hold_req``: its flop had been
placed by timing inside the arbiter, so the 85% output budget had to carry the
wire from there to the south edge as well.

T2 raised the price of area in repair, ran a second repair after the first,
and kept the ``hold_req`` flop next to its pin, so that its only far load is
the port. Everything but that one end then met, and the next RTL (T3) left
a single end at -25.5 ps. The flop at its pin has stayed in the flow since.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps
     - TNS ps
     - Failing ends
   * - T1
     - -59.9
     - -1,371
     - many
   * - T2
     - -40.0
     - -40.0
     - 1
   * - T3
     - -25.5
     - -25.5
     - 1

Figures at placement on an ideal clock. These runs were superseded by the move
to five lanes, and the remaining ``instr`` to ``hold_req`` end was not fixed at
four lanes.
