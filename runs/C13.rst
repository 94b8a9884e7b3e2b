C13: the late hold in few places, and a placer that buffers late
=================================================================

C13 is the cluster on the tile views of T18 (180.0 x 67.5 um, die 751.9 x
259.2 um), taken from the tile's placement. C13a is C12's code on these
views, and C13o is the run of record.

In C12 the hold reached the SRAM address pins through one buffer tree that
wandered over the spine, and the address select sat wherever that tree
ended. We copied the OR's last gate once per tile, SRAM group and unit, in
the hold fence, and set each group's held address, clock gate and select down
beside its SRAMs. Registers that the hold chose between now keep both next
values, and a flop that samples the hold picks one. The result-queue head
class (-151 ps, 49 ends) and the next-address class (-100 ps, 58 ends) are
gone. What is left of the hold misses by the loop's length: in C13o the far
``hold_req`` reaches the OR at 404 ps, and the OR, synthesized as five
levels, takes about 150 ps with its buffers.

Global placement ran away because of its own buffering. The first pass added
68% of the cell area at an overflow of 0.28 while the cells sat in heaps
around the fixed registers. In C13c the overflow then rose while the density
weight stood still:

::

     280 |   0.4033 |  3.141389e+06 |  +38.90% |  4.95e-01
     300 |   0.4977 |  9.007395e+06 | +186.73% |  4.95e-01
   [INFO GPL-0107] Timing-driven: repair_design delta area: 41851.729 um^2 (+528.72%)

The placer now buffers only below an overflow of 0.2, and slack weights are
capped at 2. Every C13 run from C13b on converged. With no buffering in the
placer at all, the runs left twice the short gcell edges and moved by 127 ps
between two seeds (C13i, C13j). With buffering below 0.2 they moved by 15 ps
over three seeds, but the next small change (C13o) still moved WNS by 34 ps.
The exchange's free multiplexers account for most of that noise.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps (GR WNS)
     - TNS ns
     - Overflow
     - Cells, SLVT
   * - C13a
     - -163.4 (-1,120.1)
     - -111.1
     - 11%, 6,110, 221%
     - 74,719, 49.6%
   * - C13o
     - -213.4 (-601.6)
     - -157.6
     - 12%, 36,251, 250%
     - 74,582, 44.9%

Remaining classes in C13o: lane results to the exchange destinations (-196
to -211 ps, about 780 ends), the hold loop to the SRAM addresses (-154 ps)
and to the tiles' ``hold`` pins (-164 ps), fetch-valid to far tiles'
``instr_valid`` (-150 ps, about 620 um from lane 0's SRAM), the core reset to
the tiles and the FORCE copies (-162 to -213 ps, one synchronizer output),
and the import registers to ``import_word`` (-87 to -151 ps at the old 50%).
Not run: clock tree, routing, shift mode, hold, and the T19 tile's views.
Figures at placement on an ideal clock.
