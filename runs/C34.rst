C34: slew and load limits on the nets that the case analysis holds
===================================================================

Sign-off's electrical check of C33 failed on two pins of the test_mode
port's buffer tree: 435.3 ps against the 320 ps slew limit at SS, in both
modes (record C33). This record finds where the layout lost that limit,
mends the flow's ECO stage so that it repairs slew and load on every net
that the case analysis holds constant, and takes C34, the layout that
results, through sign-off.

Cause
-----

The cluster's functional constraints hold scan_en and test_mode at 0 by
case analysis (1 in shift mode). The timer then gives the nets behind them
no slew, and reports no slew or load limit on them. The tree and route
stages of the cluster read the constraints with both ports free
(``unset_case_analysis``), so that the shift and test-mode paths get hold
repair, and their repairs see those nets. The ECO stage read them held:
its removal of hold buffers and its repair on the extracted routes
(``repair_after_eco``) ran under the functional case analysis.

Read with both ports free in the timer (a session of its own on each
database, slow corner, the flow's extraction):

- C33's routed database (``8_route``): rebuffer668 was a BUFx16f driving
  wire120611, a BUFx12f.
- C33's final database: rebuffer668 is an HB1xp67 driving 175 um of wire
  (22.7 fF) to max_cap126426, a BUFx2; the two pins read 438.5 and
  445.8 ps, and rebuffer668/Y also carries 23.26 fF against its 23.04 fF
  limit. With the ports held, the same session reports no pin over a
  limit. No other pin of the cluster is over a limit either way.

So the ECO stage's repair rebuilt that branch of the tree: it sized
rebuffer668 down and put max_cap126426 behind it, on a net that its timer
read as constant. Which step of that repair chose the HB1xp67 was not
traced. The ECO stage also does not give the flow's list of excluded cells
(``DONT_USE``), which bars the xp sizes, to the layout tool; the routed
database had 46 HB1xp67 cells, the ECO stage's result 169 (168 in C34),
with one each of INVxp67, NAND2xp67, NOR2xp67 and XOR2xp5.

The tile has no such gap: its tree and route stages read the tile's flow
constraints (``build/tile/tile_flow.sdc``), which carry no case analysis,
and its ECO stage only swaps cells to their SLVT twins, which have the
same outline and pins. T29's final database read with both ports free, and
with them held, has no pin over a slew, load or fanout limit.

The fix
-------

After its repair, the ECO stage now frees both ports, extracts the routes
again and reads them back from their SPEF file for both corners, and sizes
up the driver of every pin over its slew or load limit: to the smallest
cell with the same pins and output function, outside ``DONT_USE``, that
brings every pin of that net within its limits
(``flow/cluster/held_limits.tcl``, d96b877). Only the sized cells move in
legalization; their nets and those of any cell that moved are routed
again, and the router's rules are checked on the result. A driver that no
size mends is named in the log and left; the step inserts no buffer.

Trials
------

Each trial ran the ECO stage from C33's routed database (``8_route``),
then the final stage and the flow's four timing sessions. The figures are
the flow's own: func SS setup, with the ends that miss. All four lay their
routes without a violation.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO stage
     - Setup ps (ends)
     - TNS ns
     - Pins over a limit, ports free
   * - C33
     - as committed at 5b06d45
     - -25.8 (204)
     - -1.80
     - 2
   * - C34a
     - ports free for the whole repair on the routes, with ``DONT_USE``
     - -26.5 (207)
     - -2.30
     - 0
   * - C34b
     - ``DONT_USE`` from the start, and the layout tool's routed repair
       once more with the ports free
     - -26.7 (208)
     - -2.29
     - 0
   * - C34c
     - as C33, then the layout tool's routed repair once more with the
       ports free, aiming at no setup
     - -25.8 (204)
     - -1.80
     - 2
   * - C34d
     - ports free for the whole repair on the routes, without
       ``DONT_USE``
     - -26.1 (205)
     - -1.87
     - 0
   * - C34
     - as C33, then the sizing step above
     - -25.8 (204)
     - -1.80
     - 0

Freeing the ports, or barring the excluded cells, for the whole repair
changes the repair's choices everywhere, and each such trial ended 0.3 to
0.9 ps worse than C33 at the worst end. In C34c the layout tool's repair
found 5 slew and 1 load violations, sized 13 cells and put 37 buffers on
35 nets along with them, counted more pins at or over its own limits
afterwards (45 against 35) and took the round back; it took back two more
rounds in the same way (38 and 43 pins), and warned that the 2 pins were
still past their limits. The sizing step touches only the drivers of the pins over a
limit, which no timed path of either mode crosses.

C34
---

The cluster flow of d96b877, run from C33's routed database; every stage
before the ECO stage is unchanged and repeats exactly. The ECO stage took C33's hold buffers out and
repaired the routes as before, then found 2 pins over a limit with the
ports free, sized rebuffer668 from HB1xp67 to BUFx2, which legalization
placed where it stood, and routed its 2 nets again without a violation
(557 s for the stage). The final DEF is the trial run's to the byte, and
so is that of ``make ci-layout`` on 13d9ed9 in an empty build folder,
which built both levels from synthesis (2,692 s, every step passing).

- flow: -25.8 ps at SS on 204 ends (TNS -1.80 ns), the worst into
  u_west_transmit.entries_q[103]; hold and shift mode met;
- router: no violation after the repair, the sizing step and fill;
- 111,364 standard cells, 26.6% SLVT, as C33.

Sign-off
--------

C34's checks ran in parts, each with ``--only`` and its own out folder,
from a worktree of 6ed8f18, whose pending list no longer has the two
electrical rows:

1. the timing checks (``--only
   clocks,electrical,slack,exceptions,sdc,constrained,parasitics,corners -j
   4``, 5,364 s);
2. routing (``--only routing -j 4``, 2,020 s), beside part 1;
3. the other layout and logic checks but lvs and macros (``--only
   lock,rebuilt,size,design,structure,equiv,rtl,placement,grid,crossings -j
   3``, 758 s);
4. lvs and macros (``--only lvs,macros -j 2``, 1,240 s, at up to 24 GB);
5. drc (``--only drc -j 7``, 5,020 s);
6. levels (``--only levels``, 66 s), after the tile's whole run below;
7. gatesim, power and ir (``--only gatesim,power,ir -j 3``, 5,180 s),
   beside ``make ci-layout``, with the memory governor on its bench builds.

The first run of parts 3 and 4 together, beside parts 1 and 2 and the
flat timing check, was ended by the kernel's out-of-memory killer at 26 GB
after its grid check; a second run of part 4, beside the tile's whole run
while that compiled its benches (two files of 14 GB each in the compiler),
was stopped by hand at 2 GB free. Neither is on record.

The tile's GDS was written again on the day, from T29's unchanged final
database (``make cluster-gds`` reads it, and make follows file dates
there), and the GDS writer stamps the time into the file. levels then
found no run of the tile on the new file, so T29's whole sign-off ran
again on it (``-j 3``, 8,284 s): SIGNOFF PASS, 28 checks, setup +8.5 ps at
SS, hold +5.3 ps at FF, 5.27 mW, T29's figures
(``runs/signoff/tile_T29_second.txt``).

Timing::

    PASS  electrical   13 of 13 items passed, 3772 s
            note: neither Liberty nor the SDC limits fanout
    OPEN  slack        35 of 36 items passed, 3782 s
            fail setup/func/SS: -0.024585 ns (at least 0), west_tx_ready to
            u_west_transmit.entries_q[126]$_SDFFE_PP0P_/D; 217 of 21535 endpoints miss, by 1.882 ns in all

The electrical check now passes in both modes; the worst slew at SS is
184.4 ps, at u_register_port.write_data_q[29]/SE. Setup, hold (+6.8 ps at
FF) and every other figure of the timing checks are C33's. clocks,
exceptions, sdc, constrained, parasitics and corners pass.

Layout and logic: rebuilt, lock, size, structure, design, equiv, rtl,
placement and grid pass; crossings is open on its listed item, as on
C33::

    OPEN  crossings    4 of 5 items passed, 316 s
            fail reset/rst_n: reg_rst_n to u_register_port.ack_q: stage 1 of 2 (u_register_port.ack_q)
            must feed one flip-flop of its own clock and nothing else, ...

lvs and macros::

    PASS  macros       11 of 11 items passed, 847 s
    PASS  lvs          7 of 7 items passed, 1240 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Routing::

    PASS  routing      6 of 6 items passed, 2020 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

drc passes on 517 of the die's 2,584 windows, as the command draws them::

    PASS  drc          3 of 3 items passed, 5020 s
            note: the deck ran on 517 of the die's 2584 windows; --seed draws others
            note: 426019 markers lie in 15 rules that stock blocks break too, and are not judged

levels passes on the tile's second whole run.

gatesim, power and ir pass: all 12 tests on the synthesized and on the
routed netlist, each from three random starts and all ones (24 items);
254.0 mW at TT on the peak run, with each tile at the 5.272 mW of its own
run; static drop 1.03% on VDD and 1.27% on VSS against 1.6%. bench,
coverage and mutants, which read the RTL alone, did not run on C34.

Own checks on T29 with C34 (``make slvt-share scan-shift reset-four-state
flat-timing``): the SLVT share reads 19.3% (111,821 of 579,687 placed
cells); scan shift passes through all 4 tile chains (8,345 flops) and all
40 cluster chains (74,468 flops); the four-state reset passes; flat timing
fails on setup only, -48.5 ps at SS in the functional mode (TNS -9.05 ns),
with hold +6.3 ps at FF and +38.2 ps setup and +38.0 ps hold across the
tile boundary, C33's figures. The equivalence checker proved C34's routed
netlist against the RTL in 31 s (``make cluster-equivalence``).
``make signoff-scripts-bad`` on T29 with C34: each of its seven checks failed
on its planted faults, and ``make route-check`` passes on C34 against the
pending list of this record's commit.

Excerpts of every part are in ``runs/signoff/cluster_C34.txt``.
