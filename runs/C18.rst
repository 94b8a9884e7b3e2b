C18 to C22: a taller band, a two-step clock tree and a grid off the tiles
========================================================================

C17c placed within the target but its global route overflowed on 11% of the
die around the exchange (up to 263%), and the detailed route could not
close. These runs take the cluster through routing on the tile's T22
clock-tree view.

Band
----

The congestion map of C17c was red over the SRAM columns next to the centre
and over the 18.5 um band between the SRAM rows. Over an SRAM only M5 to M7
are free, so the exchange's 1,280 source bits and 768 destination bits had
about 1,700 horizontal tracks across a vertical cut near the centre. A taller
band adds M2, M4 and M6 tracks and room for the exchange's cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Band um
     - Placed WNS ps (GR WNS)
     - Overflow
   * - C17c, before
     - 18.5
     - -33.0 (-726.1)
     - 11%, 263%
   * - C18a
     - 40
     - +3.7 (-777.0)
     - 8%, 151%
   * - C18b
     - 55
     - +11.7 (-178.0)
     - none

The die grows from 294.8 to 331.6 um in height.

Clock tree
----------

C18b's tree, built in one call over the root net and the 36 nets behind the
cluster's clock gates, read 255 ps of skew: the gated trees (the transfer
registers' gate alone drives 1,280 flops) ended up to 620 ps after the tiles'
clock pins, and -418 ps after the tree's repair. The trees behind the gates
are now built first, and the root tree after them, which then counts the
time behind each gate like a sink's insertion delay.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Estimated skew ps
     - WNS ps after the tree's repair
   * - C18b
     - one call
     - 255
     - -418.4
   * - C18c
     - gated nets first, SRAMs hung on register leaves afterwards
     - 188
     - -395.4
   * - C18d
     - as C18c, SRAMs on the root tree
     - 70
     - -371.6
   * - C18e
     - as C18d, up to 150 ps of useful skew on the root tree
     - 125
     - -310.0

In C18c the re-hung SRAMs came 705 to 883 ps after the root, 40 to 200 ps
after the registers. On the root tree (C18d) they sit at 666 to 693 ps and
the registers at 650 to 690 ps. With useful skew the tree clocks the SRAMs
about 50 ps ahead of the registers, which their read paths to the tiles'
``instr`` pins need, since the SRAM's clock-to-output (218 ps in its
typical-only model, 391 ps with the derate and coupling that the repair
foresees) takes most of the 35% budget.

Every variant inserted 16,500 to 20,200 hold buffers in the tree step, and
most hit the repair's buffer limit. Many pad short paths from input ports whose
minimum delay is 0, against registers clocked about 620 ps after the clock
port, where the 5% derates on the uncommon clock path make up to 60 ps. On
the ports' longer paths the padding costs setup.

RTL and repair
--------------

C18 adds two changes. The test pattern, its select and the load port's write
words get one copy per SRAM group (the write words without reset, since they
reach the SRAMs only with a write strobe). The route step repairs setup and
hold once more on the global route's parasitics, and once more on the
extracted routes if the detailed route is clean.

C18 placed at +9.2 ps with 20.1% SLVT cells and reached the detailed route
with the global route 6% over 115% around the centre after the tree's hold
buffers. After 30.6 minutes the router stopped with 10,252 violations, 10,032
of them V6 cut spacing on VDD at the M7 straps over the tiles. The cluster
grid's M6 straps ran over the tiles, across the tiles' own M6 supply pins,
and each crossing got two overlapping via arrays. Its extraction read -418.3
ps at SS (transfer registers to the transmit queues and import registers,
the per-group pattern select to the SRAM write data, and the link and load
ports), hold -0.0 ps at FF, shift setup -658.8 ps and shift hold -2.2 ps.

C19 placed the scan ports of the upper tiles' chains and of the register
clock's chain on the north edge, next to their flops, and read -126.7 ps at
placement. C20 adds obstructions on M6 over the tiles while the grid is
built, so the cluster's M6 straps stop at the tiles. C21 is C20 with the
scan ports all on the south edge, as a check of the placement's spread.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS ps (GR WNS)
     - After the tree ps (hold)
     - Routed
   * - C18
     - +9.2 (-197.4)
     - -307.1 (-4.0)
     - -418.3 at SS, 10,252 router violations
   * - C19
     - -126.7 (-286.1)
     - -374.7 (-46.9)
     - stopped
   * - C20
     - +3.4 (-96.2)
     - -250.2 (-132.5)
     - stopped at 14,144 violations after 27 minutes
   * - C21
     - -5.6 (-225.8)
     - -355.1 (-75.0)
     - -403.5 at SS, hold met, 523 router violations

C20's global route after the tree was 7% over 115% (up to 143%) around the
centre and its detailed route was stopped. C21 went through: the router
stopped after 26 minutes with 523 violations, most of them in the exchange
between x = 300 and 450 um (shorts and end-of-line rules on M2 to M6), 19
where west link pins on M6 lie on the grid's M6 straps, and 12 where south
and north pins on M5 lie on M5 straps. C18's 10,032 V6 faults are gone. The
flow's extraction reads::

   func   slow  setup  WNS  -403.5 ps  TNS  -548830.7 ps  3654 failing ends
   func   fast  hold   WNS     0.0 ps
   shift  slow  setup  WNS  -723.0 ps  (register-port crossings under their
                                        maximum delays)
   shift  fast  hold   WNS    -3.2 ps

The worst classes are those of C18: the transfer registers into the transmit
queues, the import registers and the observe unit (-404 to -330 ps), the link
and load ports into their queues, whose hold padding of about 115 ps at SS
sits on the port side of their logic, and the per-group pattern select and
the write word enable into the copies. The routed cluster has 133,503 cells,
38.6% SLVT, against 85,394 placed: about 31,000 are hold buffers.

The repair on the global route's parasitics made setup worse in every run,
since its hold pass padded paths that setup needs: C18 -512.8 to -499.6 ps,
C20 -297.9 to -525.3 ps, C21 -332.6 to -465.8 ps. C22 put the ports on M4
and M3, away from the straps, and gave the exchange multiplexers two sites
of padding. It placed at -2.7 ps, but the repair on the global route
overfilled the second global route (14% of the die, up to 462%, -5330.8 ps)
and the router stopped with 611,206 violations. C22 was not adopted. The
route step keeps that repair for now, as an open item.

C21 is the cluster of the commit 997d645 (with the bump feeds of db9d8ef).
Its sign-off read the tile views and GDS of T24 (record T24), the tile
change that was taken back afterwards. Not run on C21: the flat timing with
the tiles' parasitics and the grid note.
