C11b: the cluster's first routed layout
=======================================

C11b and C11c take C11's placement (3f7d2b4, the placed tile's views) on
through the cluster's own scan chains, the clock trees, routing and the GDS,
so that every class of violation is seen once. The stitch builds seven clk
chains of 528 to 530 flops and one chain of the 84 ``reg_clk`` flops, with a
292-buffer tree on ``scan_en``. The clk trunk runs on M6 from the west pin to
the spine centre (M7 is vertical), with 170 to 188 ps of latency below a
215 ps trunk and 18.5 ps of skew, which rises to 98.8 ps with the SRAMs hung
on their register branch. About 9,600 hold buffers went in, mostly for the
SRAMs' input hold.

The global route overflows in the middle 370 um of the spine, beside the
SRAMs' pin edges and along the tiles' pin edges near the centre, and the
tree, the hold buffers and the chains made it slightly worse (12% to 13% of
the die). Detailed routing stopped by itself with about 106,000 violations,
25,700 of them shorts on M6. The fix is in placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - C11
     - C11b
     - C11c
   * - setup on global routes
     - -1,069 ps
     - -754 ps
     - -677 ps
   * - overflow
     - 12%, 206%
     - 13%, 215%
     - 13%, 211%
   * - router violations
     - 
     - 105,860
     - 108,176
   * - routed setup at SS, hold at FF (flow)
     - 
     - -670.8, -7.2 ps
     - -571.7, -11.3 ps

Sign-off groups on C11b and an earlier pass (timing 54 minutes, layout 30)
failed on slack (setup -180 ps on the hold loop in sign-off's own
extraction, pulse width at the tile clock pins from the placed tile view,
shift hold -28 ps from ``reg_rst_n``), electrical (repair took the buffer off
seven input ports, put back since C11c), clocks (port skew 62 ps against
47.6 ps at two port registers), constrained (the tiles' ``scan_out`` have no
timed arc in the placed view), parasitics (337 nets, trunk names and opens),
routing (88,535 violations, one open net) and crossings (chain 39's
``scan_out`` timed against clk, ``reg_rst_n`` through the synchronizer's
test-mode bypass). Placement, grid, macros and corners passed. DRC, LVS and
a whole run were not run on these layouts.
