T25 to T27: repair on the extracted routes, a threshold-swap ECO, and a route from M2 up
======================================================================================

T23 missed setup in sign-off by 14.5 ps at SS on nine paths from the
``import_word`` ports into the operand slots (T23s). The flow's own reading
of the routed tile, by tables without the layout tool's crosstalk
allowance, put those paths at -9.7 ps and the result ports at -23.4 ps,
which sign-off passes. The tile's flow had no repair after the clock-tree
step. T25 and T26 are T23's RTL, floorplan and placement (the stages up to
the scan stitch gave the same databases) with repairs after routing, in the
build folder ``build/t25`` on commits 3242159 and f18f29b (T26e).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed, flow's reading (func SS setup, FF hold)
     - Sign-off slack check
   * - T25
     - repair on the extracted routes after a clean route, setup margin
       10 ps, hold margin 6 ps, under the tool's crosstalk allowance
     - -23.5 ps, +5.6 ps; the repair read -399 ps under the allowance and
       spent its twelve rounds on that figure
     - 
   * - T25b
     - the repair reads timing without the allowance
     - -23.4 ps, +5.8 ps; one round kept, no setup gained: the repair goes
       by the result ports and found no step worth its area
     - 
   * - T25c
     - and closes the ends within reach (close_reachable)
     - -23.4 ps; its round on the ends within reach (-11.7 ps once the
       worst count as met) gained too little and was taken back
     - 
   * - T26
     - also close_reachable in the clock-tree step's repair (170 ends miss
       after the tree against 255), area priced lower in the repair on the
       routes, every round that gains kept
     - -18.8 ps (result ports), +6.3 ps; import ports -1.0 ps, instruction
       ports -5.9 ps
     - -1.6 ps on one end (``import_word[41]`` into
       ``u_operands.g_slot[1].held[9]``)
   * - T26e
     - T26 with the ECO stage ``8_eco``: combinational LVT cells on paths
       under 8 ps of setup at SS swapped to SLVT where hold at FF keeps
       16 ps; registers and port buffers stay
     - -18.8 ps (result ports), +6.3 ps; import ports +6.8 ps, instruction
       ports -1.2 ps; 10 cells swapped
     - passes: setup +3.7 ps at SS, hold +5.6 ps at FF; electrical passes

The ECO stage reads the extraction back from its SPEF file for each corner.
Read straight from the layout tool's session after ``extract_parasitics``,
the same routed tile timed at +12.5 ps setup and -9.7 ps hold, against
-18.8 and +6.3 ps from the file, which is how the final figures and
sign-off read it. The cause was not looked into.

T26e has 54,241 cells, 19.0% of them SLVT, no router violation after the
fill, and the same outline as T23 (a die of 180.0 x 85.32 um, placed at
51.7%). Its
views (LEF, and Liberty per corner in a session of its own) and its GDS were
written by ``make tile-gds tile-abstract``.

Whole sign-off run of T26e
--------------------------

The sign-off command ran in full on T26e with ``--record`` (configuration
and pending list of 92f9617), beside the cluster's runs and under the
memory governor: SIGNOFF FAIL, 26 checks passed and one failed. Passed:
lock, rebuilt, size, design, structure, crossings, lvs, equiv, rtl, grid,
placement, parasitics, electrical, slack (setup +3.7 ps at SS, hold +5.6
ps at FF), corners, bench (15 of 15), coverage, power (5.27 mW), routing,
constrained, exceptions, clocks, sdc, ir, gatesim (24 of 24) and mutants.
drc failed on one fault of V0.M1.AUX.3 inside an OR2x2
(``g_bank[9].u_bank._1450_``, at 145.05, 14.18 um), where the router's own
M1 wire of the net on the cell's B pin runs over the pin's V0; the deck ran
on 36 of the tile's 162 windows. T23s' run found no fault on its windows.
The tile routes from M1 up; a route from M2 up, as the cluster's, is the
change in view. The run wrote the tile's rows of ``runs/signoff.csv``.
Excerpt: ``runs/signoff/tile_T26e.txt``.

T27: the route from M2 up
-------------------------

T27 is the flow of b3769e2: T26e's flow with the detailed router and the
repair's routing kept to M2 to M5, so that no router wire lands on a cell's
M1 pin. It is a whole build from the synthesized netlist, with the same
placement and stitch as T23 and a clock tree as T26's. The route is clean
(0 router violations before and after the repair on the extracted routes),
the ECO stage swaps 2 cells, and the flow's figures read -20.3 ps at SS on
the result ports, import ports +10.2 ps, instruction ports +6.3 ps, hold
+6.2 ps at FF; 54,214 cells, 19.0% SLVT. Sign-off's slack and drc checks
on T27 (one run, ``--only slack,drc``): setup +8.5 ps at SS, hold +5.3 ps,
and no drc fault on the deck's 36 windows (20,407 markers in 11 rules that
stock blocks break too are not judged).

The whole sign-off run of T27 with ``--record`` (configuration of 22e676d
without the row tile:drc) ended in SIGNOFF PASS: 27 checks passed, none
open or failed; setup +8.5 ps at SS, hold +5.3 ps at FF, power 5.27 mW,
bench 15 of 15, gatesim, coverage and mutants among them. It wrote the
tile's rows of ``runs/signoff.csv``. Excerpt:
``runs/signoff/tile_T27.txt``.
