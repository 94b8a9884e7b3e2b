C12: exchange registers at the spine centre
===========================================

C11 repeated on the same tile views read -253.6 ps, with the MBIST compare,
the ripple counters, the register payload, ``rst_n`` through the reset bypass
and the exchange as its failing classes. C12 moves the exchange's destination
registers to the spine centre and takes the late hold through clock gates.

The import and observe registers, the E-stage selects and the cycle counters
are fixed in the band between the SRAM rows within 100 um of the centre
through global placement and then released. The multiplexers gather between
x = 250 and 500 um, and the short gcell edges fell from 8,700 to 7,783. The
MBIST compare has a copy of its controls per SRAM group, the counters step
their upper halves on a registered flag (synthesis had made a 28-level
ripple of about 1,050 ps), and the register payload is bounded at two core
periods less 104 ps. Those classes no longer fail.

Placement diverged in five of eleven runs, each time after a small change to
the netlist or to fences (the wirelength grew from 2.5 to 15 to 30 m near
iteration 280), and unchanged inputs repeat exactly. Differences under about
40 ps at placement are noise here.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps (GR WNS)
     - TNS ns
     - Overflow
     - Cells, SLVT
   * - C11 repeated
     - -253.6 (-1,069)
     - -141.4
     - 12%, 8,700, 206%
     - 74,141, 44.7%
   * - C12
     - -191.7 (-750)
     - -136.1
     - 10%, 7,783, 194%
     - 73,086, 51.7%

What still fails is distance. Far results cross about 400 um to the centre
and the import words about 340 um back, at 1.0 to 1.4 ps per um as placement
reads the repeated wires, and the hold loop is about 600 um (tile 7's
``hold_req`` reaches the OR at 381 ps, the OR and buffers take it to 510, and
the branch to tile 3 arrives at 811 against 712). Result, import word and
operand span two cycles over up to 740 um, which closes only at about 0.8 ps
per um. Holding all 1,792 result and import wires to M6 and M7 (C12i)
overfilled the routing and read 22 ps worse. Closing the exchange needs
faster long wires than placement reads, or a register stage, which changes
the architecture. Not run: clock tree, routing, early sign-off. Figures at
placement on an ideal clock.
