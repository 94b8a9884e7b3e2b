C23: ports placed after the grid, and no setup repair on the global route
========================================================================

C21 routed with 523 router violations, 31 of them where port pins lay on
or beside the grid's M5 and M6 straps, which reach the die's edges and
which lvs read as supply shorts. Its route step repaired setup and hold on
the global route's parasitics, which lost 133 ps of setup (227 ps in C20).
C23 is the commit 975f847 on the routed T23 tile's views (the abstract
written again from T23's final database).

Changes
-------

- The ports are placed after the power grid (stages ``3_pdn`` and
  ``4_pins``), so that the pin placer sees the straps. On C21's floorplan a
  trial placement of the pins after the grid left no signal pin on a strap
  of its own layer, against 12 placed before it.
- The route step no longer repairs setup on the global route. It repairs
  hold only at ends that miss on the global route's parasitics, with no
  margin kept in hand, and routes the changed nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - C21
     - C23
   * - placed WNS ps (global-route estimate)
     - -5.6 (-225.8)
     - -19.2 (-292.1)
   * - after the tree: setup, hold ps
     - -355.1, -75.0
     - -357.1, -99.4
   * - global route: setup, hold ps
     - -332.6, then -465.8 after the full repair
     - -361.4, -95.4; -383.7, -4.8 after the hold repair
   * - routed, func SS setup ps (failing ends)
     - -403.5 (3,654)
     - -354.2 (4,345)
   * - routed, func FF hold ps (failing ends)
     - 0.0
     - -11.8 (230)
   * - routed, shift SS setup ps
     - -723.0
     - -584.8
   * - routed, shift FF hold ps
     - -3.2
     - -30.7 (354)
   * - router violations
     - 523
     - 151

Every one of C23's 151 router violations lies in the exchange at the spine
centre, between x = 300 and 450 um, 123 of them between 400 and 450 um: 47
shorts between signal nets on M6, 40 end-of-line keep-out faults on M2 and
M4, 19 shorts on M2 and the rest single faults on M2 to M7. None lies at
the die's edges. The global route had no overflow.

The hold repair on the global route padded 7,351 ends and left -4.8 ps;
the detailed route's wires took that to -11.8 ps at FF in func mode (load
data into the vector queue and the load port) and to -30.7 ps in shift mode
(the register clock's reset synchronizer). The tree step's hold repair
stopped at its buffer limit with 20,709 buffers and -99.4 ps left. The
routed netlist has 118,434 standard cells (taps and fill not counted),
26.5% of them SLVT and 29,124 of them hold buffers.

The flow's extraction reads the same classes as in C21: the load port's
valid and data into the vector queue (-354 ps), the transfer registers into
the observe unit and the transmit queues (-352 to -299 ps), and the
exchange select's index into the import registers (-316 ps). The worst of
them, from ``load_valid`` to ``u_vector_queue.entries_q[263]`` in C21's
placement as the local CI run of d34cbb7 routed it for 12 minutes, spends 428 ps in the port's budget, about
250 ps in logic and repeaters, and 200 ps in six hold buffers at the
register's D pin, which the hold repair put there for the short path from
``load_data`` through the same AND-OR gate; its capturing register is
clocked 76 ps before the mean arrival that the port budget counts from.

About 4,300 buffers of the setup repair (``rebuffer*``), 3,200 of the
exchange's own cells and 2,100 hold buffers lie between x = 400 and 450 um
and y = 120 and 180 um of the routed C23, where most of the router's
violations are.

Sign-off
--------

The sign-off command read C23 from a worktree of 975f847 with the routed
T23 tile's views and GDS. A whole run did not fit the machine: the first,
with every check but drc, was stopped after 13 minutes, and the
second, without the bench simulations, was killed for memory while its
activity build for power and ir compiled beside the drc run. What ran to the
end:

- ``--only logic,timing,project,lvs,placement,macros,grid,routing,antenna
  --record`` (``-j 2``);
- ``--only drc`` (``-j 4``), beside it;
- ``--only coverage`` at both levels as CI now runs it (``make
  ci-coverage``), after them.

Not run on C23: gatesim, power and ir, whose builds of the routed netlist
need the machine to themselves; bench and mutants ran in CI's function
checks on the same RTL. The excerpt of the reports is
``runs/signoff/cluster_C23.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - C23
   * - slack
     - setup -190.8 ps at SS (``load_valid`` into the vector queue, 1,843 of
       21,534 ends, TNS -104.2 ns), -8.1 ps at TT (one end), shift -81.9 ps
       at SS (two ends), the tiles' minimum period -8.4 ps; hold met in both
       modes at every corner (C21: -196.3 ps at SS, -31.0 ps at TT, shift
       -116.0 ps)
   * - clocks
     - port skew met; 21 of 7,707 clock pins over 60 ps at TT, worst
       76.7 ps on the reg_clk tree (C21: 9 pins, 70.3 ps)
   * - lvs
     - 61 shorts between signal nets in the exchange, no open (C21: 129
       shorts, among them supply to port pins, and 2 opens)
   * - drc
     - 8 faults in 3 rules in the exchange, on 517 of 2,584 windows
   * - parasitics
     - every loaded net annotated (C21: 2 open nets)
   * - routing
     - 184 faults in 19 rules, all in the exchange at the spine centre (58
       M6 shorts, 72 end-of-line faults on M2, M4 and M6); no open among
       122,690 signal nets
   * - crossings
     - the register port's synchronizer first stages, and chain 39's scan
       output against clk
   * - levels
     - open: no whole run of the tile has judged its GDS (T23s fails on
       slack)
   * - goals
     - error in the first part only: its bound is on a figure of the bench,
       which that part leaves out
   * - record
     - 12 figures written to ``runs/signoff.csv`` by ``--record`` (the
       file's first rows, for the cluster); the check failed on the
       pending row that said the file was missing, removed since
   * - electrical, equiv, rtl, structure, grid, placement, macros, corners,
       sdc, constrained, exceptions, size, lock, rebuilt
     - pass

Chain 39 holds the register clock's flops, and the functional SDC timed its
scan ports against clk, so that sign-off saw its scan output as an
unqualified crossing and the flow's repair took the path from ``scan_in[39]``
to the register port's read data for its worst end (-499 ps after the tree
in C21's placement). The functional SDC now times chain 39's ports against
reg_clk at 10% of its period, as the shift SDC does; on C23's routed
database the flow's extraction then has no path of that class left, and the
other classes read as before. C23 itself was built and signed off with the
earlier SDC.

Own checks
----------

On the routed T23 tile with the routed C23, one at a time:

- scan shift: pass, 4 tile chains (8,345 flops) and 40 cluster chains
  (74,467 flops), every bit shifted through;
- four-state reset: pass, 7 control outputs known in all 300 samples from
  25 ns;
- SLVT share: pass, 19.3% (113,482 of 586,621 placed cells, the eight tile
  copies included);
- flat timing: fail, setup -151.4 ps at SS in func (TNS -48.2 ns), -90.2 ps
  in shift, hold +0.3 ps at FF and +1.3 ps at SS; across the tile boundary
  -44.3 ps setup and +11.3 ps hold (C17c: -207.0 ps and -339.8 ps hold);
- grid note: pass, worst 16.7 mV (2.64%) on VSS at u_tile_1 at 1.25 times
  the peak run's 326.9 mW (408.6 mW), no rail of the 8 placements over 3%.
