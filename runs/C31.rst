C31 and C32: reg_rst_n's bypass cut, checks that judge their figures, a layout for sign-off
============================================================================================

The functional constraints cut rst_n's paths through its synchronizer's
test-mode bypass but only bounded reg_rst_n, so the timer traced reg_rst_n
through the register synchronizer's bypass to the register port's clear and
enables, and sign-off's crossings check of C24t failed the reset item on
u_register_port.request_q and ack_q. The constraints now cut that bypass
as they cut rst_n's (bf3106d). In the same change the routed check keys
each miss by its item and holds it to the figure of its pending row, the
tile's judged router count is the one after fill, and the cluster's final
step checks its filled layout with the router as well (0847da3, ffdf35d,
6963034, 7e4515e).

The tile and both clusters were laid out from synthesis at 6963034, with
four threads each.

Runs
----

- T28: the tile flow from synthesis. Its figures equal T27's: 54,214 cells,
  19.0% SLVT, setup -20.3 ps at SS (lane 3's result_n into result[113]),
  hold +6.2 ps at FF in both modes, 0 violations in the router's check of
  the filled tile. T28 is the tile of C31 and C32.
- C31: the cluster flow on T28's routed views, three router calls. The
  route left 47 violations (31 shorts and 16 end-of-line spacing faults on
  M2, M4 and M6, all at the spine centre, x 340 to 430 um, y 130 to 160
  um), so the ECO stage did not run, and the flow reads -136.2 ps at SS on
  1,235 ends.
- C32: the cluster flow as CI lays it out, on T28's clock-tree views
  (``TILE_ABSTRACT_SOURCE=7_cts``) with one router call of 12 minutes
  (``CLUSTER_ROUTE_CALLS=1 CLUSTER_ROUTE_MINUTES=12``). Its first router
  call closed in 340 s, the ECO stage took 511 hold buffers off paths that
  miss setup in two rounds and repaired setup on the routes, and the router
  check after fill found no violation. Read with T28's routed views in
  place of the clock-tree views, the flow's figures are unchanged: -54.8
  ps at SS on 342 ends
  (TNS -8.6 ns), the worst from west_tx_ready into the west transmit
  queue's entries, with hold and shift mode met. The two abstracts' LEF
  files are the same. A second run of the same steps from synthesis gave
  the same figures to the tenth of a picosecond. The two views' clock
  latency agrees within 7 ps, but their data arcs do not (record C33).

.. list-table::
   :header-rows: 1

   * - Stage
     - C30 (record C26)
     - C31
     - C32
   * - synthesized cells
     - 
     - 43,088
     - 43,053
   * - global route, flow's reading: setup ps
     - -367.3 (C27's)
     - -418.8
     - -315.2
   * - router violations
     - 0
     - 47 after three calls
     - 0 after one call, and after the ECO stage and fill
   * - routed, flow's figures: func SS setup ps (ends)
     - -25.8 (204)
     - -136.2 (1,235)
     - -54.8 (342)
   * - routed, flow's figures: shift setup, FF hold
     - met, met
     - met, met
     - met, met
   * - standard cells (hold buffers)
     - 111,364 (20,494)
     - 
     - 111,800 (21,653), 26.0% SLVT

C31's route is the third time in five layouts that the spine centre stops
the router after small changes of placement (C26 88, C29 56, C31 47). A
trial ECO, not committed, took the wires off the 74 nets that C31's
violations named and routed them again: the incremental global route of
those nets overflowed by 24 and the detailed route left 99 violations, so
the trial was stopped.

Sign-off
--------

T28's whole sign-off run (``--record -j 3``, configuration of 7e4515e)
ends in SIGNOFF PASS with 27 checks, setup +8.5 ps at SS and hold +5.3 ps at
FF, the figures of T27, and ``runs/signoff.csv`` is unchanged by it.

The first whole run of C32 beside it was ended by the kernel's
out-of-memory killer (its sign-off process at 16 GB, while the tile's bench
and coverage builds took up to 15 GB each). The second put the cluster's
bench in an error, its build paused by the memory governor past the
command's hour, and was stopped by hand, since it could no longer pass. A
run of the timing and layout checks together was then ended by the kernel
at 22 GB. C32's checks ran at last in three parts, each with ``--only`` and
its own out folder, from a worktree of e1c4334: the timing checks
(``-j 4``), the layout and logic checks (``-j 3``) and levels. gatesim,
power, ir, bench, coverage and mutants did not run on C32.

Timing::

    OPEN  slack        35 of 36 items passed, 2981 s
            fail setup/func/SS: -0.050159 ns (at least 0), west_tx_ready to
            u_west_transmit.entries_q[105]$_SDFFE_PP0P_/D; 381 of 21536 endpoints miss, by 8.487 ns in all

Hold reads +6.3 ps at FF. The flow read -54.8 ps on 342 ends; sign-off reads
4.6 ps better at the worst end and counts 39 more ends.

Crossings::

    OPEN  crossings    4 of 5 items passed, 360 s
            fail reset/rst_n: reg_rst_n to u_register_port.ack_q: stage 1 of 2 (u_register_port.ack_q) must
            feed one flip-flop of its own clock and nothing else, ... rst_n reaches
            u_control_registers.g_count[0].u_count_gate.u_icg.ENA, which is no flip-flop and 4628 more

The false path on reg_rst_n's bypass did not change the item. The check
follows the case analysis through the netlist's gates and does not read
false paths, and synthesis built each reset synchronizer's bypass
(``test_mode ? pin : reset_q``) as an OA222 whose third term, pin or not
reset_q, is redundant (u_register_reset._12_, u_core_reset._10_): with
test_mode at 0 the gate's output is not reset_q in the structure but
not reset_q and (pin or not reset_q), so the pin stays connected. The same
holds for rst_n, whose paths the functional constraints had cut before. The
pending row is back, keyed by the item, and a planted fault that required
the item to fail only without the cut (30090aa) was taken out again
(e1c4334); the run that read it was among those ended for memory, and no
run judged it.

Own checks on T28 with C32: the SLVT share reads 19.2%; scan shift (4 tile
chains of 8,345 flops, 40 cluster chains of 74,468) and the four-state
reset pass; flat timing fails with setup -35.3 ps at SS and hold -3.1 ps at
FF on the receive queues' entries (TNS -33.5 ps), shift mode met, and +0.7
ps setup and +20.6 ps hold across the tile boundary. The boundary's setup
margin was +38.2 ps on T27 with C30; C32's tree was balanced against the
tile's clock-tree views. The grid note did not run.

Clocks: 11 of 7,708 clock pins of the reg_clk tree over the 60 ps slew
limit at TT, at most 75.8 ps at u_register_port.write_data_q[7]/CLK, in
both modes (C24t: 16 pins, 76.8 ps). exceptions, sdc, constrained,
electrical, parasitics and corners pass. In the layout part, lvs, macros,
grid, placement, structure, size, design, equiv and rtl pass; its routing
and drc checks had not finished when this record was written, drc at about
a quarter of its windows, and are not on record. levels passes on T28's
whole run.
