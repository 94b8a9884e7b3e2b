T24: the result branches' clock in SLVT, taken back, and the sign-off of T23
===========================================================================

T23 routed without a violation but missed setup by 23.4 ps at SS on the
result ports, in the flow's extraction::

   267.2   g_lane[3].u_lane.result_n[17]/CLK   launch clock, late derate
    71.6   register, one BUFx6f, port
   223.9   capture at the mean arrival, early derate
  -837.8   output delay (88% of 952 ps)
   -23.4   slack

The result registers are not late in the tree: at the midpoint of their early
and late arrival, lane 3's sit at 249.3 ps against a mean of 248.4 ps. The
miss comes from the 5% derates on two clock paths of about 250 ps that share
only the root buffer (7.3 ps of pessimism removed), and a reference register
6 ps before the mean. A plain skew does not serve: each ps that the branch
comes earlier at SS gains 1.08 ps of setup and costs 0.53 ps of port hold at
FF, where only 11 to 19 ps were left. Building pin latency as skew raised the
tree's mean from 253 to about 330 ps, and larger buffers on the branch gained
2 to 4 ps.

SLVT cells gain about three times as much at SS as at FF. The clock cells
below the first tree level that lead to the result registers (29) and the 160
result port buffers are swapped to SLVT after the tree is built and kept from
repair. A lane whose result registers then come more than 20 ps ahead of the
mean gets LVT leaf buffers back (lane 2 did), and the result registers'
outputs are repaired for hold without the 6 ps margin.

.. list-table::
   :header-rows: 1

   * - Routed, the flow's extraction
     - T23, before
     - T24
   * - func setup at SS, TNS
     - -23.4 ps, -2157.7 ps
     - -15.5 ps, -77.2 ps
   * - func setup at FF
     - +16.6 ps
     - +29.2 ps
   * - hold at SS, FF
     - +1.3, +4.3 ps
     - +4.7, +5.3 ps
   * - result ports, worst setup at SS
     - -23.4 ps
     - +6.5 ps
   * - cells, SLVT
     - 54,197, 18.9%
     - 54,896, 22.6%
   * - router violations
     - 0
     - 0

T24 misses on other paths: ``import_word[34]`` into the operand slots
(-15.5 ps, +27.3 ps in T23, where the repair had built the port's buffer tree
otherwise), and two ``instr`` paths into the arbiter (-8.4 and -5.6 ps, already
-13.5 ps in T23 behind the result ports). Lane 4's result registers sit up to
31.2 ps ahead of the mean at SS.

Whole sign-off of T23 (T23s)
----------------------------

The sign-off command ran in full on T23's layout with the shift-mode input
minimums of 9766e91 (47, 38 and 28 ps, the functional ones): SIGNOFF FAIL,
23 checks passed, among them design, structure, crossings, lvs, rtl, equiv,
coverage, mutants, gatesim on the routed netlist, clocks, sdc, constrained,
exceptions, routing, power, ir and drc.

::

   OPEN  slack   setup/func/SS: -0.014455 ns, import_word[2] to
                 u_operands.g_slot[15].held[2]/D; 9 of 16928 endpoints miss,
                 by 0.04682 ns in all
   FAIL  electrical   nothing fails under the pending row tile:electrical
   FAIL  rebuilt      the committed grid feeds predated the grid step
   ERROR bench        c++: fatal error: Killed signal terminated program cc1plus
   OPEN  record       runs/signoff.csv has no row for tile

The bench compile was killed for memory while other builds ran beside it, so
the bench is not judged by this run. The result ports, which the flow's
extraction read 23.4 ps short, pass in sign-off; its worst paths are import
word ports. The grid feeds were committed again in 9766e91.

Sign-off of T24
---------------

The sign-off command's layout checks on T24 (all but the simulations; power
and ir were stopped for memory) read it worse than T23::

   OPEN  slack        setup/func/SS: -0.019849 ns, import_word[34] to
                      u_operands.g_slot[2].held[2]/D; 11 of 16928 endpoints
                      miss, by 0.08258 ns in all
   OPEN  electrical   slew/func/SS: 4 pins over; worst rebuffer14716/A
                      0.3625 ns (at most 0.32)

lvs, crossings, equiv, rtl, corners, parasitics and the placement checks
passed. Since the flow's gain on the result ports is no gain in sign-off, and
its repair moved the import word paths by 5 to 15 ps between two runs, the
change was taken back (3b98d7b), and the tile stays at T23's flow. The
cluster's sign-off run of C21 had already started on T24's views and GDS.
