T29 and C33: the cluster on the routed tile's views again, and the causes of C31's and C32's losses
===================================================================================================

C32, the cluster of record C31, read setup -50.2 ps at SS in sign-off and
-54.8 ps in the flow's own extraction, against C30's -24.6 and -25.8 ps,
and its flat timing missed hold at FF by 3.1 ps, where C30's had +6.3 ps.
C31, the flow's own settings on the routed tile's views, had kept 47 router
violations. No RTL changed between C30 and them. This record finds the
cause of each loss, and lays the cluster out again on the routed tile's
views with the functional constraints under which C30 was laid out.

Causes
------

C31. Synthesis of the cluster is the same with and without bf3106d's false
paths from reg_rst_n through its synchronizer's bypass: a synthesis at
a5ff1e2, C30's commit, gave C31's netlist (43,088 cells), and the flow's
inputs then differ only in those constraints. The global placement is
timing-driven and reads them, so C31's placement differed from C30's from
its first stage, and its route then kept 47 violations at the spine
centre, the third route in five layouts that stopped there after a small
change of placement (C26 88, C29 56). The false paths had no gain to set
against that: the sign-off item they were written for does not read false
paths (record C31), and the paths they cut are bounded by the 5,000 ps
maximum delay from reg_rst_n, which every layout meets. 5b352f5 takes them
back.

C32. CI laid C32 out on the tile's clock-tree views (7_cts), so that the
cluster could start before the tile routed. Compared with T28's routed
views, read in the timer with each view alone:

- the clock-tree paths agree within 6.4 ps;
- the inputs' setup and hold constraints differ by up to 44 ps at FF and
  71 ps at SS (instr[293], cfg_data[22], the import words, hold);
- the outputs' clock-to-output delays differ by up to 100 ps (hold_req[0]).

The cluster's root tree may spend up to 150 ps of skew where paths gain,
within 200 ps in all (the tree settings in ``tools/cluster_cts.tcl``), and
it spent it against the
clock-tree views' arcs; synthesis read those views as well (43,053 cells
against 43,088), so C32's netlist, placement and tree all differ from
C30's. In C32's sign-off the worst path, west_tx_ready into
u_west_transmit.entries_q[105], was referred to a port reference latency of
622.7 ps (late) and captured at 531.5 ps (early), 91 ps before the
reference, against 81 ps in C30, and carried about 340 ps of logic, 88 ps
of it in repeaters. So about 10 ps of the 25.6 ps lost at the worst end is
the capture clock's place against the reference; the rest lies in the
path's logic and repeaters, which were not taken apart stage by stage
against C30's.

C32's flat hold. Flat timing refers the port budgets to the mean arrival
of all clk registers, of which the eight tiles' 66,760 flops are most. In
C32's flat run at FF the tiles' flops were clocked at 346.9 ps on average
and the cluster's at 370.0 ps (at SS, 560.4 and 579.6 ps): the tiles ran
about 20 to 23 ps ahead of the cluster's flops, so in flat timing the link
inputs launched about 20 ps earlier than the cluster's own timing assumes.
The receive queues' hold fell from +6.3 ps at cluster level to -3.1 ps
flat, and the worst setup rose from -50.2 to -35.3 ps. Across the tile
boundary the setup margin fell from +38.2 ps (C30) to +0.7 ps. The cause is
the same tree, balanced against the clock-tree views.

Runs
----

- T29: the tile flow of 5b06d45 from synthesis, as ``make ci-layout`` runs
  it (four threads on CPUs 0 to 3). Its figures equal T28's: 54,214 cells,
  19.0% SLVT, -20.3 ps at SS in the flow's extraction on the result ports,
  hold +6.2 ps at FF in both modes, no violation in the router's check of
  the filled tile. Synthesis to GDS took 15 minutes.
- C33: the cluster flow of 5b06d45 from synthesis on T29's routed views,
  with its own settings (at most three router calls of 30 minutes), as
  ``make ci-layout`` now runs it (CPUs 4 to 7). Synthesis gave 43,088
  cells, the global route read -367.3 ps, and the route stage closed with
  no violation in 1,598 s. The ECO stage took 534 hold buffers off paths
  that miss setup in two rounds and repaired setup on the routes; the
  router's check after fill found no violation. The flow reads -25.8 ps at
  SS on 204 ends (TNS -1.80 ns), the worst into
  u_west_transmit.entries_q[103], with hold and shift mode met: 111,364
  standard cells, 26.6% SLVT. Every figure is C30's (record C26).
- C33a, a trial: CI's earlier settings (T28's clock-tree views, one router
  call of 12 minutes) with the functional constraints of 5b352f5. 927
  violations were left after the call, and the flow read -156.8 ps. It was
  not kept; CI now lays out as C33 (5b06d45).

.. list-table::
   :header-rows: 1

   * - Stage
     - C30 (record C26)
     - C32 (record C31)
     - C33
   * - tile views
     - T27's routed
     - T28's clock-tree
     - T29's routed
   * - synthesized cells
     - 
     - 43,053
     - 43,088
   * - global route, flow's reading: setup ps
     - -367.3 (C27's)
     - -315.2
     - -367.3
   * - router violations
     - 0
     - 0 after one call
     - 0, and 0 after fill
   * - routed, flow's figures: func SS setup ps (ends)
     - -25.8 (204)
     - -54.8 (342)
     - -25.8 (204)
   * - standard cells, SLVT
     - 111,364, 26.6%
     - 111,800, 26.0%
     - 111,364, 26.6%

Sign-off
--------

T29's whole sign-off run (``-j 3``, configuration of 5b06d45) ends in
SIGNOFF PASS with 28 checks, the record check among them, setup +8.5 ps at
SS and hold +5.3 ps at FF, the figures of T27 and T28.

C33's checks ran in parts, each with ``--only`` and its own out folder, from
a worktree of 5b06d45, whose pending list still held C32's rows:

1. the timing checks (``--only
   slack,clocks,exceptions,sdc,constrained,electrical,parasitics,corners -j
   4``, 4,393 s);
2. the other layout and logic checks (``--only
   lock,rebuilt,lvs,macros,grid,placement,structure,size,design,equiv,rtl,crossings
   -j 3``, 1,394 s);
3. routing and drc (``--only routing,drc -j 2``): routing passed (6 of 6
   items, 3,644 s); drc had checked 72 of its 517 windows after 73
   minutes, about one a minute, so the run was stopped and drc started
   again alone (``--only drc -j 12``), which passed (3,752 s);
4. levels, on T29's whole run (70 s);
5. gatesim, power and ir (``-j 3``): a first run was stopped by hand when
   its two bench builds (15 and 11.5 GB in the compiler) left less than 1
   GB of memory free beside part 3; a second, under a guard that would end
   it below 3 GB free, had not finished when this record was written.

The first run of parts 2 and 3 together, beside T29's whole run and part
1, was ended by the kernel's out-of-memory killer at 20 GB, after its
crossings check; it is not on record.

Timing::

    OPEN  slack        35 of 36 items passed, 3053 s
            fail setup/func/SS: -0.024585 ns (at least 0), west_tx_ready to
            u_west_transmit.entries_q[126]$_SDFFE_PP0P_/D; 217 of 21535 endpoints miss, by 1.882 ns in all

Hold reads +6.8 ps at FF, and every failing end starts at east_tx_ready
(45) or west_tx_ready (172): C30's figures. The flow read -25.8 ps on 204
ends.

Electrical::

    FAIL  electrical   11 of 13 items passed, 3048 s
            fail slew/func/SS: 2 pins over; worst max_cap126426/A 0.4353 ns (at most 0.32),
            rebuffer668/Y 0.4278 ns (at most 0.32)

Both pins lie on the test_mode port's buffer tree: rebuffer668, an
HB1xp67 21 nets down that tree, drives 175 um of wire (22.7 fF) to
max_cap126426.
In both modes the case analysis holds test_mode constant, and the flow's
own timing session of the routed cluster reads no slew at rebuffer668/Y,
so neither the flow's repair nor its ECO stage saw the net. C32's tree
passed this check; C30's electrical check never ran. The rows
``cluster:electrical:slew/func/SS`` and ``slew/shift/SS`` list it; an ECO
that sizes up the driver was not made, since every check above would have
had to run again on the changed layout.

Correction (record C34): the route stage repairs with scan_en and
test_mode free and did see the net; in C33's routed database rebuffer668
was a BUFx16f. The ECO stage, whose repair ran with both ports held, sized
it down to the HB1xp67 and put max_cap126426 behind it. C34 mends the ECO
stage, and the two rows are gone.

Clocks: no clock pin is over the 60 ps slew limit at TT in either mode
(C32: 11 reg_clk pins, at most 75.8 ps). The check failed only on its two
pending rows for that slew, under which nothing failed; they went
(3092ec3). exceptions, sdc, constrained, parasitics and corners pass.

Layout and logic: lock, rebuilt, size, design, structure, equiv, rtl, grid,
macros, lvs and placement pass. crossings is open on its listed item::

    OPEN  crossings    4 of 5 items passed, 358 s
            fail reset/rst_n: reg_rst_n to u_register_port.ack_q: stage 1 of 2 (u_register_port.ack_q)
            must feed one flip-flop of its own clock and nothing else, ...

Routing::

    PASS  routing      6 of 6 items passed, 3644 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

That line is from the first run of part 3, which has no verdict line since
it was stopped in its drc check. drc then passed alone, on 517 of the die's
2,584 windows, as the command draws them::

    PASS  drc          3 of 3 items passed, 3752 s
            note: the deck ran on 517 of the die's 2584 windows; --seed draws others
            note: 426017 markers lie in 15 rules that stock blocks break too, and are not judged

levels passes on T29's whole run. gatesim, power and ir are not on
record, and bench, coverage and mutants, which read the RTL alone, did not
run on C33.

Own checks on T29 with C33 (``make slvt-share flat-timing scan-shift
reset-four-state``): the SLVT share reads 19.3% (111,821 of 579,687 placed
cells); scan shift passes through all 4 tile chains (8,345 flops) and all
40 cluster chains (74,468 flops); the four-state reset passes; flat timing
fails on setup only, -48.5 ps at SS in the functional mode (TNS -9.05 ns),
with hold +6.3 ps at FF and +38.2 ps setup and +38.0 ps hold across the
tile boundary, T27 with C30's figures. The grid note did not run. ``make
signoff-scripts-bad`` on T29 with C33: each of its seven checks failed on
its planted faults, the routed check on all six of its planted inputs,
among them C32's routed reading against the pending list of a3833c3.
