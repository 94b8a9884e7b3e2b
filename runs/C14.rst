C14: the first whole sign-off runs of both levels
=================================================

The sign-off command ran in full once at each level, on layouts that were
known to miss, so that every class of violation is seen once.

The tile's run read T20q (checkout ced26c1), the tile routed at 53% with no
router violation. It passed 22 checks, among them the bench on the routed
netlist from three random starts and from all ones, equivalence with the
synthesized netlist and the RTL, crossings, placement, grid, routing, power
(5.11 mW at the peak run's activity), static drop, DRC on 36 of 144 windows
and LVS. Slack and slew stayed open on their pending rows:

::

   OPEN  slack        25 of 30 items passed
         fail setup/func/SS: -0.22382 ns (at least 0), hold to u_issue_gate.u_icg/ENA;
         785 of 16346 endpoints miss, by 33.21 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer11303/A 0.3266 ns (at most 0.32)

The worst ends are the 52 clock gate enables that take ``hold``: the gates'
clock arrives at 122 ps against the registers' mean of 289 ps, so ``hold`` at
80% of the period cannot reach them (review R28). Gatesim and ir failed only
because their pending rows had nothing left under them, and record because
``runs/signoff.csv`` does not exist yet.

The cluster's run read C14 (checkout 65c463e): the flow from a clean build
with T19's clock-tree view (67.5 um tall), routed for 30 minutes and left with
304,414 router violations over a global route that overflowed on 15% of the
die. Its own routing check read 4 of 44 rule items passing. Sign-off's own extraction read setup -257.0 ps at SS (the E-stage
selects to the import registers), far better than the flow's -1,217.6 ps on
the same kind of layout (C15), and hold -196.6 ps at the SRAM address pins.
It found a real fault of the tree stage: each SRAM's clock was hung on the
nearest register leaf, and 19 of those leaves sat behind the cluster's new
clock gates. Equivalence, the RTL proof and the gate-level bench all failed
on it:

::

   FAIL  rtl          5 of 6 items passed
         fail macros: 19 of 6456 macro inputs differ from the RTL:
         g_lane[8].u_imem.u_sram/clk, g_lane[7].u_imem.u_sram/clk, ...
   OPEN  gatesim      12 of 24 items passed
         fail final/test=throughput: fails from seed1, seed2, seed3, ones

The tree stage now takes only leaves that reach ``clk`` through buffers, and
the cluster of CI then proves equal to its RTL. The same fault stopped the
peak run, so no drop was computed. Structure failed on the result beat's bits
63:49, which are zero by the interface and are now allowed; the port skew
read 199.5 ps against 47.6 ps on 1,861 of 1,868 port registers; 28 pins broke
the slew limit; and the register port's synchronizer first stages feed more
than their second stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Tile (T20q)
     - Cluster (C14)
   * - bench, coverage, mutants, design, size
     - pass
     - pass
   * - gatesim
     - pass (row removed)
     - open, SRAM clocks
   * - equiv, rtl
     - pass
     - fail, SRAM clocks
   * - structure
     - pass
     - fail, result bits 63:49
   * - crossings
     - pass
     - open
   * - placement, grid, macros, corners, sdc, exceptions
     - pass
     - pass
   * - routing
     - pass
     - open
   * - slack
     - open, -223.8 ps
     - open, -257.0 ps, hold -196.6 ps
   * - clocks
     - pass
     - open, port skew
   * - electrical
     - open, 2 pins
     - open, 28 pins
   * - power, ir
     - pass (ir row removed)
     - ir open, peak run failed
   * - drc, lvs, levels
     - pass, pass, N/A
     - could not run: the tile's GDS was not built in that checkout
   * - power
     - pass
     - could not run: the peak run failed on the gated SRAM clocks
   * - record
     - fail, no ``runs/signoff.csv``
     - fail, no ``runs/signoff.csv``

The cluster's verdict was SIGNOFF FAIL with 12 checks passed.

The run of the cluster took about 108 minutes with four threads beside
other work, the tile's 44 minutes. The excerpts are in ``runs/signoff/``.
