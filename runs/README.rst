Layout runs
===========

Every layout run of the tile and of the cluster so far, in order. Tile runs
are named T1 onwards and cluster runs C1 onwards. A trial that varied one run
carries that run's name and a letter. Runs that decided something, or failed
in a way that taught something, have a record of their own in this folder,
named after the run.

Unless a row says otherwise, figures are at SS (LVT and SLVT cells) after
placement and repair, on an ideal clock with placement parasitics, 5% OCV
derates and 30 ps of setup uncertainty. They are estimates of the routed
design, not sign-off figures. From T17b and C11b on, runs go on through the
scan stitch, the clock tree and routing, and the row names the stage that
its figures come from: setup at SS and hold at FF with propagated clocks
after the tree, and the flow's own extraction after routing. Overflow is the
global route's: the share of the die above what detailed routing can fill,
gcell edges short of tracks, and peak use. DRC is the router's count of
violations left.

``signoff.csv`` is generated: the sign-off command writes it when run with
``--record``, and its check ``record`` holds later runs' main figures to it.
Its cluster rows come from the first part of C23's sign-off (record C23).

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 14 10 6 6 6 18

   * - Run
     - RTL and change
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold slack
     - Overflow
     - DRC
     - Outline um, utilization
   * - T1
     - four lanes, first RTL (25,215 cells, 4,064 um²)
     - placement
     - -59.9
     - -1.37
     - 
     - 
     - 
     - 134.0 x 54.5, 69%
   * - T2
     - as T1, higher price of area in repair, second repair, ``hold_req``
       flop at its pin
     - placement
     - -40.0 (1 end)
     - -0.04
     - 
     - 
     - 
     - 69%
   * - T3
     - four lanes, later RTL (25,181 cells)
     - placement
     - -25.5 (1 end)
     - -0.03
     - 
     - 
     - 
     - 69%
   * - T4
     - five lanes, first RTL (36,372 cells, 5,685 um²)
     - placement
     - -42.8
     - -0.59
     - 
     - 
     - 
     - 157.2 x 63.7, 71%
   * - T5
     - as T4, placement seeds 2 and 3
     - placement
     - -117, -102
     - -33.7, -3.29
     - 
     - 
     - 
     - 71%
   * - T6
     - arbiter region in the middle, seeds 1 to 4
     - placement
     - -55.8, -27.8, -31.7, -49.1
     - 
     - 
     - 
     - 
     - 72 to 73%
   * - T7
     - best of three placements, placed again
     - placement
     - -40.9 (143 ends)
     - -1.11
     - 
     - 
     - 
     - 73%
   * - T8
     - M5 straps 0.12 um every 5.4 um per net
     - placement
     - -44.2 to -54.5
     - 
     - 
     - 
     - 
     - 72%
   * - T9, T10
     - M5 straps 0.216 um, every placement written out, SLVT at most 28%
     - placement
     - -44.2 (144 ends)
     - -1.22
     - 
     - 
     - 
     - 73%
   * - T11
     - bank port selects registered in F (40,429 cells)
     - placement
     - -93.7
     - -22.6
     - 
     - 
     - 
     - 157.2 x 69.66
   * - T12
     - registered selects, shallow ``hold_req``, bank writes off ``hold``,
       ``hold`` at 72% and ``result`` at 88%, one seed and four threads
     - placement, failed the SLVT check (29.2%)
     - -89.5
     - -23.9
     - 
     - 
     - 
     - 175.2 x 70.74, 67.1%
   * - T13
     - scan flops sizable, result and ``hold_req`` flops in notches, growth
       1.19
     - stopped in global placement
     - 
     - 
     - 
     - 
     - 
     - 180.0 x 71.82
   * - T14
     - shallow notches
     - placement
     - -94.2
     - -17.4
     - 
     - 
     - 
     - 63.5%
   * - T14h
     - T14 at high placement effort (trial)
     - placement
     - -94.0
     - -17.3
     - 
     - 
     - 
     - 64.0%
   * - T14a
     - T14, port select flops free to leave the arbiter region (trial)
     - placement, SLVT 30.2%
     - -87.5
     - -17.0
     - 
     - 
     - 
     - 64.2%
   * - T14b
     - T14a, no SLVT inverters or buffers (trial)
     - placement
     - -101.7
     - -28.4
     - 
     - 
     - 
     - 65.0%
   * - T15
     - T14a without SLVT buffers, three times from a clean build folder
     - placement, abstract, early sign-off, drop analysis
     - -64.1
     - -18.3
     - 
     - 
     - 
     - 180.0 x 71.82, 64.4%
   * - T16
     - RTL with complemented result flops and a ``hold_req`` flop of its own
     - placement
     - -89.7
     - -18.4
     - 
     - 
     - 
     - 180.0 x 71.82, 63.2%
   * - T16a
     - T16 with the result notches found again (trial)
     - placement
     - -93.5
     - 
     - 
     - 
     - 
     - 180.0 x 71.82
   * - T17
     - the flow of commit e1b8f6a from a clean checkout (CI), result
       notches matching the complemented flops; 39,951 cells synthesized,
       52,216 placed, SLVT 22.4%
     - placement
     - -93.5
     - -26.2
     - 
     - 
     - 
     - 180.0 x 71.82, 63.2%

   * - T17b
     - the flow of 3f7d2b4 on through the scan stitch (four chains of
       2,012 and 2,013 flops), the clock tree and global routing
     - global route, stopped on overflow
     - -252.5 after the tree
     - -208.4
     - -4.5
     - 60%, 14,024, 257%
     - 
     - 180.0 x 71.82, 65.4%
   * - T17c
     - trial: T17b with the core at 50% and no arbiter region
     - GDS, abstract, sign-off groups
     - -152.8 (sign-off)
     - 
     - +2.0
     - none
     - 0
     - 180.0 x 91.26, 50.6%
   * - T18
     - banks rank their reads by entry number and register their own port
       selects; the arbiter only marks the entries read (4,957 cells, was
       13,102); four-row port strip; stray repeaters released from fences
       before legalizing; LVT inverters; 36,476 cells synthesized, 48,592
       placed, SLVT 17.3%
     - placement
     - -18.0
     - -0.098
     - 
     - 
     - 
     - 180.0 x 67.5, 63.5%
   * - T18a to T18i
     - steps and trials towards T18 (record T18): new RTL on T17's flow
       -44.0, port strip -31.5, without the arbiter fence -115.1, repeaters
       released -5.5 (SLVT 26.4%), a grouped threshold RTL -60.0
     - placement
     - -5.5 to -115.1
     - 
     - 
     - 
     - 
     - 61.2 to 63.8%
   * - T19
     - import words out of the crossbar, joined at the operand registers;
       import_word budget 65% and hold 80%; output flops and port buffers
       sized and kept in the notches; 36,898 cells synthesized, 47,164
       placed, SLVT 13.9%
     - placement
     - -41.6
     - -1.57
     - 
     - 
     - 
     - 180.0 x 67.5, 62.0%
   * - T20
     - T19 on through the clock tree to global routing
     - global route, stopped on overflow
     - -163.3 after the tree
     - -119.8
     - 
     - 1,745 edges, 209%
     - 
     - 180.0 x 67.5, 62.0%
   * - T20a to T20r
     - arbiter band shapes, lane fences, padding, density and outlines from
       57.3% to 66.5% (record T20); none routed cleanly
     - global or detailed route
     - -23.6 to -78.7 placed
     - 
     - 
     - 0 to 7,321 edges
     - 156,641 to 194,843
     - 65.34 to 78.84 high
   * - T20q
     - shallow arbiter band over three lanes, lane columns, padded crossbar,
       density 0.6, outline at 53%
     - routed, GDS, abstract, whole sign-off run (record C14)
     - -233.2 routed (-223.8 sign-off)
     - -48.2
     - +4.1
     - none
     - 0
     - 180.0 x 78.84, 53.0%
   * - T21
     - the tile of CI at c34fbe7 from a clean checkout, the committed flow
       of T20q with the tile's earliest input arrivals
     - routed, abstract, equivalence proved
     - -247.7 routed
     - -32.9
     - +3.2 (shift -25.3)
     - none
     - 0
     - 180.0 x 78.84, 53.0%

   * - T22
     - the D stage and the registered hold (record T22)
     - clock tree, abstract
     - +1.8 placed, -39.6 after the tree
     - 0.0 placed
     - +6.2
     - 
     - 
     - 180.0 x 78.84, 51.7%
   * - T23
     - the tile of CI at d20b83f from a clean checkout, T22's RTL and flow
     - routed, abstract, equivalence proved
     - -23.4 routed
     - -2.16
     - +1.3 (shift -37.4)
     - 
     - 0
     - 180.0 x 78.84, 51.7%
   * - T23s
     - T23's layout under the whole sign-off run, with the shift-mode input
       minimums of 9766e91 (record T24)
     - sign-off
     - -14.5 (9 ends)
     - -0.05
     - +3.3
     - 
     - 0 (deck)
     - 
   * - T24
     - T23 with SLVT clock cells on the result branches (3126e79, taken
       back in 3b98d7b); sign-off's layout checks -19.8 (11 ends) and four
       pins over the slew limit
     - routed, abstract
     - -15.5 routed
     - -0.08
     - +4.7 (shift +4.7)
     - 
     - 0
     - 180.0 x 85.32, 54,896 cells, 22.6% SLVT

   * - T25
     - T23 with a repair on the extracted routes under the layout tool's
       crosstalk allowance (record T26)
     - routed
     - -23.5 routed
     - -2.17
     - +5.6
     - 
     - 0
     - 180.0 x 78.84, 51.7%
   * - T25b, T25c
     - the repair without the allowance (b), closing the ends within reach
       (c)
     - routed
     - -23.4 routed
     - -2.15
     - +5.8
     - 
     - 0
     - 54,229 cells, 19.0% SLVT
   * - T26
     - close_reachable in the tree's repair, area priced lower and every
       gaining round kept on the routes (3242159); sign-off's slack check
       -1.6 ps on one end
     - routed
     - -18.8 routed
     - -2.08
     - +6.3
     - 
     - 0
     - 180.0 x 78.84, 51.7%
   * - T26e
     - T26 with the threshold-swap ECO stage (f18f29b): 10 cells to SLVT;
       sign-off's slack check passes (+3.7 ps setup, +5.6 ps hold)
     - routed, ECO, abstract, GDS
     - -18.8 routed (result ports, met in sign-off)
     - -2.07
     - +6.3 (shift +6.3)
     - 
     - 0
     - 180.0 x 78.84, 54,241 cells, 19.0% SLVT
   * - T27
     - T26e's flow with the route kept to M2 to M5 (b3769e2); whole
       sign-off run: SIGNOFF PASS, setup +8.5 ps, hold +5.3 ps (record T26)
     - routed, ECO, abstract, GDS
     - -20.3 routed (result ports, met in sign-off)
     - -1.92
     - +6.2 (shift +6.2)
     - 
     - 0
     - 180.0 x 78.84, 54,214 cells, 19.0% SLVT
   * - T28
     - T27's flow from synthesis at 6963034, whose final step judges the
       router's check after fill; the same figures as T27 (record C31)
     - routed, ECO, abstract, GDS
     - -20.3 routed (result ports)
     - -1.92
     - +6.2 (shift +6.2)
     - 
     - 0 after fill
     - 180.0 x 78.84, 54,214 cells, 19.0% SLVT
   * - T29
     - T28's flow from synthesis at 5b06d45, as CI lays it out; the same
       figures as T28; whole sign-off run: SIGNOFF PASS, setup +8.5 ps,
       hold +5.3 ps (record C33), and again on its GDS as written again
       from the same database (record C34)
     - routed, ECO, abstract, GDS
     - -20.3 routed (result ports)
     - -1.92
     - +6.2 (shift +6.2)
     - 
     - 0 after fill
     - 180.0 x 78.84, 54,214 cells, 19.0% SLVT

Cluster
-------

C1 to C3 read a tile stand-in, and C4 onwards the tile's abstract. Only C4,
C5 and C6 share one abstract. C7, C8 and C10 each began with a rebuild of the
tile that the build started through the abstract, and the tile grew from
71.82 to 81.0 um in height on the way, so the differences between C6 and C10
are not all due to the changes named. One run between C9 and C10 is not
listed, since the abstract changed between its steps. C7, C8 and C9 were
reverted. "GR WNS" is the worst slack read with the global route's
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 10 8 8 6 16 6 10

   * - Run
     - Tile view, die um
     - Change
     - WNS ps (GR WNS)
     - TNS ns
     - Cells, SLVT
     - Hold slack
     - Overflow
     - DRC
     - Row use
   * - C1
     - stand-in 134 x 69.12, 590.6 x 262.4
     - earlier state
     - -74.0
     - -12.2
     - 53,665, 51%
     - 
     - 
     - 
     - 
   * - C2
     - stand-in 157.2 x 69.66, 671.4 x 263.5
     - budgets 72% and 88%, pitch 163.2 um, hold fence at the pins' midpoint,
       seed pinned
     - -113.8
     - -88.1
     - 52,362, 38%
     - 
     - 
     - 
     - 
   * - C3
     - as C2
     - room for long late nets, with results, import words and link inputs
       on M6 and M7
     - -44.4 (-647)
     - -2.5
     - 53,599, 44%
     - 
     - 10%, 0, 140%
     - 
     - 
   * - C4
     - abstract 180 x 71.82, 751.9 x 267.8
     - C3's settings, abstract as written
     - -187.8 (-666)
     - -98.2
     - 68,571, 44%
     - 
     - 9%, 37,129, 329%
     - 
     - 
   * - C5
     - as C4
     - results and import words off M6 and M7
     - -248.8 (-831)
     - -196.0
     - 70,856, 48%
     - 
     - 11%, 67,243, 346%
     - 
     - 
   * - C6
     - as C4, M6 obstruction dropped
     - as C5
     - -149.3 (-934)
     - -72.8
     - 70,889, 42%
     - 
     - 10%, 1,118, 157%
     - 
     - 
   * - C7
     - rebuilt tile
     - exchange, link queues and observe unit fenced in 150 um at the centre
     - -1,652 (-2,773)
     - -2,091
     - 92,601, 54%
     - 
     - 33%, 261,966, 1073%
     - 
     - 
   * - C8
     - rebuilt tile
     - results on M6 and M7 again, reset synchronizer in the hold fence
     - -300.7 (-844)
     - -180.3
     - 72,376, 50%
     - 
     - 11%, 9,512, 219%
     - 
     - 
   * - C9
     - as C8
     - reset synchronizer in the hold fence only
     - -220.3 (-640)
     - -123.5
     - 68,352, 45%
     - 
     - 8%, 4, 146%
     - 
     - 
   * - C10
     - abstract 180 x 81.0 (tile WNS -159), 751.9 x 286.2
     - C6's settings, clean build
     - -496.6 (-927)
     - -405.6
     - 74,927, 46%
     - 
     - 10%, 15,113, 206%
     - 
     - 14.7%
   * - C11
     - abstract of T17 (180 x 71.82), 751.9 x 267.8, the flow of commit
       e1b8f6a from a clean checkout (CI); 32,222 cells synthesized
     - C6's settings, clean build
     - -253.6 (-1,069)
     - -141.4
     - 74,141, 44.7%
     - 
     - 12%, 8,700, 206%
     - 
     - 
   * - C11b
     - abstract of the placed tile of 3f7d2b4, as C11
     - C11's placement on through the cluster's own scan chains, the clock
       trees, routing and the GDS; routed
     - -670.8 routed (-754)
     - -1,607
     - 87,315, 53.9%
     - -7.2
     - 13%, 11,454, 215%
     - 105,860
     - 
   * - C11c
     - as C11b
     - C11b from a clean build with the flow's fixes (ports re-buffered, net
       names, hold repair with scan_en and test_mode free)
     - -571.7 routed (-677)
     - -1,729
     - 87,312, 53.8%
     - -11.3
     - 13%, 12,133, 211%
     - 108,176
     - 
   * - C12
     - abstract of T17, 751.9 x 267.8
     - exchange registers fixed near the spine centre through global
       placement, multiplexer padding, late hold through clock gates, MBIST
       compare per SRAM group, split counters, register payload bound
     - -191.7 (-750)
     - -136.1
     - 73,086, 51.7%
     - 
     - 10%, 7,783, 194%
     - 
     - 
   * - C12a to C12i
     - as C12
     - steps and trials towards C12 (record C12); five of them diverged in
       global placement (C12a, C12e to C12h); results and import words held
       to M6 and M7 (C12i) -213.3 (-761)
     - -153.3 to -213.3
     - 
     - 
     - 
     - 9 to 12%
     - 
     - 
   * - C13a
     - T18 placed, 751.9 x 259.2
     - C12's code on the shorter tile
     - -163.4 (-1,120)
     - -111.1
     - 74,719, 49.6%
     - 
     - 11%, 6,110, 221%
     - 
     - 
   * - C13b to C13n
     - T18 placed
     - steps towards C13o (record C13): hold copies per tile, SRAM group and
       unit, held addresses beside the SRAMs, placer buffering off (C13b,
       C13d to C13j) or below an overflow of 0.2 (C13k to C13n); C13c
       diverged with the old settings; seeds 1 to 3 moved WNS by 127 ps
       without placer buffering and by 15 ps with it
     - -133.4 to -730.6
     - 
     - 
     - 
     - 10 to 14%
     - 
     - 
   * - C13o
     - T18 placed
     - the late hold in few places, placer buffering below 0.2, slack
       weights capped at 2
     - -213.4 (-602)
     - -157.6
     - 74,582, 44.9%
     - 
     - 12%, 36,251, 250%
     - 
     - 
   * - C14
     - T19's clock-tree view (180 x 67.5), 751.9 x 259.2
     - the flow of 65c463e from a clean build, routed for 30 minutes; the
       cluster's first whole sign-off run (record C14)
     - -257.0 sign-off
     - -207.9
     - 
     - -196.6 sign-off
     - 15%, 41,377, 241%
     - 304,414
     - 
   * - C15
     - T21's clock-tree view (180 x 78.84)
     - the cluster of CI at c34fbe7 from a clean checkout, routed for 12
       minutes; its rerun with the SRAM clocks on ungated leaves proved
       equal to the RTL (194,191 router violations)
     - -1,217.6 routed
     - -3,689
     - 76,376, 53.4%
     - -192.9
     - 14%, 25,500, 224%
     - 196,956
     - 

   * - C16a
     - stand-in views of the T22 tile
     - the T stage and the registered hold, transfer registers in bit
       slices (record C16)
     - -110.1
     - 
     - 
     - 
     - 
     - 
     - 
   * - C16b
     - T22's clock-tree view
     - as C16a, the slices across one set of tiles
     - -157.9
     - 
     - 
     - 
     - 
     - 
     - 
   * - C16
     - T22's clock-tree view
     - as C16a, two-sided bit slices
     - -107.9 (-373.4)
     - 
     - 
     - 
     - 12%, 274%
     - 
     - 

   * - C17
     - T22's clock-tree view
     - the control fan-out registered a stage ahead, before the pattern
       copies (record C17); routed for 12 minutes
     - -99.0 (-785.1), -990.3 routed
     - -9.55
     - 84,120, 34.9%
     - -241.2
     - 12%, 271%
     - 548,825
     - 
   * - C17b
     - T22's clock-tree view
     - as C17 with the synchronized tile reset and a copy of the MBIST
       pattern per SRAM group; placement diverged and was stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C17c
     - T22's clock-tree view
     - as C17 with the synchronized tile reset, no pattern copies (the
       committed RTL); repeated exactly by the local CI run of a966215,
       which routed it for 12 minutes
     - -33.0 (-726.1), -942.1 routed
     - -1.57
     - 85,527, 31.4%
     - -261.5
     - 11%, 263%
     - 508,612
     - 
   * - C18a
     - T22's clock-tree view, 751.9 x 316.6
     - band 40 um (record C18)
     - +3.7 (-777.0)
     - 
     - 85,338, 32.2%
     - 
     - 8%, 151%
     - 
     - 
   * - C18b
     - T22's clock-tree view, 751.9 x 331.6
     - band 55 um; tree in one call
     - +11.7 (-178.0), -418.4 after the tree
     - 
     - 84,138, 28.2%
     - 
     - none
     - 
     - 
   * - C18c to C18e
     - as C18b
     - gated trees first; SRAMs re-hung (c), on the root tree (d), with
       useful skew (e)
     - -395.4, -371.6, -310.0 after the tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - C18
     - as C18b
     - C18e with per-group write sources and repair on the routes
     - +9.2 (-197.4), -418.3 routed
     - -609.1
     - 129,884, 33.3% routed
     - -0.0
     - 6%, 130% after the tree
     - 10,252
     - 
   * - C19
     - as C18b
     - scan ports of the north chains on the north edge
     - -126.7 (-286.1), -374.7 after the tree
     - 
     - 88,207, 26.0%
     - -46.9
     - 
     - stopped
     - 
   * - C20
     - as C18b
     - C19 with the grid's M6 kept off the tiles
     - +3.4 (-96.2), -250.2 after the tree
     - 
     - 85,681, 26.5%
     - -132.5
     - 7%, 143% after the tree
     - 14,144 when stopped
     - 
   * - C21
     - as C18b
     - C20 with the scan ports south again (997d645); sign-off's layout
       checks with T24's views
     - -5.6 (-225.8), -403.5 routed
     - -548.8
     - 133,503, 38.6% routed
     - 0.0
     - none after the tree
     - 523
     - 
   * - C22
     - as C18b
     - C21 with ports on M4 and M3 and two sites of padding at the exchange
       multiplexers; not adopted
     - -2.7 (-143.3), -5330.8 after the repair on the global route
     - 
     - 87,139, 24.8%
     - 
     - 14%, 462% after that repair
     - 611,206
     - 
   * - C23
     - T23's routed views, 751.9 x 331.6
     - ports placed after the grid; hold-only repair on the global route
       (975f847); sign-off in three runs (record C23)
     - -19.2 (-292.1), -354.2 routed; -190.8 in sign-off
     - -595.5
     - 118,434, 26.5% routed (taps and fill not counted)
     - -11.8 (sign-off: met)
     - none
     - 151
     - 

   * - C24
     - T23's routed views, 751.9 x 331.6
     - a site of room for every repair buffer, up to two more router calls
       (e3cb66c); the first repair on the extracted routes (record C24)
     - -7.0 (-253.6), -408.4 routed; -212.8 in sign-off
     - -715.7
     - 124,717, 25.4% routed
     - met (sign-off: met)
     - none
     - 0
     - 
   * - C25
     - T26e's routed views
     - C24's flow with a trial repair without the crosstalk allowance (not
       committed); the route did not close, so no repair ran
     - -15.1 (-273.7), -444.8 routed
     - -584.2
     - 116,544, 26.1% routed
     - -7.9
     - none
     - 80 after three calls
     - 
   * - C26
     - T27's routed views
     - vector beats registered at the load port (0007183), the shift
       constraints' payload bound (eace066); record C26
     - -396.8 routed (-491.1)
     - -396.3
     - 
     - shift -28.0
     - none
     - 88 after three calls
     - 
   * - C27
     - T27's routed views
     - C26 with the receive queues fenced beside their ports (23a794a)
     - -229.9 routed (-367.3); -143.3 in sign-off
     - -203.1
     - 111,361, 26.5% routed
     - -1.0 (sign-off: met)
     - none
     - 0
     - 
   * - C28
     - T27's routed views
     - C27's route with the ECO stage that takes hold buffers off the paths
       that miss setup (981544b)
     - -37.3 routed; -33.7 in sign-off
     - -5.5
     - 110,827, 26.6% routed
     - met (sign-off: met)
     - none
     - 0
     - 
   * - C29
     - T27's routed views
     - C28's flow with the transmit queues fenced 140 to 180 um from their
       edges (not committed); the route did not close, so no ECO ran
     - -133.6 routed
     - -49.5
     - 
     - met
     - none
     - 56 after three calls
     - 
   * - C30
     - T27's routed views
     - C28's route with the ECO stage's repair on its routes (ea4ddc3)
     - -25.8 routed; -24.6 in sign-off
     - -1.8
     - 111,364, 26.6% routed
     - met (sign-off: +6.8)
     - none
     - 0
     - 
   * - C31
     - T28's routed views
     - the flow of 6963034 from synthesis: reg_rst_n's bypass cut in the
       functional constraints, the router's check after fill (record C31)
     - -136.2 routed (-418.8)
     - -55.4
     - 
     - met
     - none
     - 47 after three calls
     - 
   * - C32
     - T28's clock-tree views, read with its routed views
     - the same flow as CI runs it: one router call of 12 minutes; the ECO
       stage took 511 hold buffers out and repaired setup (record C31)
     - -54.8 routed (-315.2); -50.2 in sign-off
     - -8.6
     - 111,800, 26.0% routed
     - met
     - none
     - 0 after fill
     - 
   * - C33a
     - T28's clock-tree views
     - trial: CI's settings of C32 (one router call of 12 minutes) with the
       functional constraints of 5b352f5 (record C33)
     - -156.8 routed
     - 
     - 
     - 
     - 
     - 927 after one call
     - 
   * - C33
     - T29's routed views
     - the flow of 5b06d45 from synthesis with its own settings, as CI lays
       it out: the functional constraints of C30 again (5b352f5); the same
       figures as C30 (record C33)
     - -25.8 routed (-367.3); -24.6 in sign-off
     - -1.8
     - 111,364, 26.6% routed
     - met (sign-off: +6.8)
     - none
     - 0 after fill
     - 
   * - C34a
     - T29's routed
     - trial: the ECO stage from C33's routed database with scan_en and
       test_mode free for its whole repair on the routes, and the flow's
       excluded cells (record C34)
     - -26.5 routed
     - -2.3
     - 
     - met
     - none
     - 0 after fill
     - 
   * - C34b
     - T29's routed
     - trial: as C33 with the flow's excluded cells from the ECO stage's
       start, then the layout tool's routed repair again with the ports
       free (record C34)
     - -26.7 routed
     - -2.3
     - 
     - met
     - none
     - 0 after fill
     - 
   * - C34c
     - T29's routed
     - trial: as C33, then the layout tool's routed repair again with the
       ports free, aiming at no setup; it took its rounds back and left the
       2 pins over their limits (record C34)
     - -25.8 routed
     - -1.8
     - 
     - met
     - none
     - 0 after fill
     - 
   * - C34d
     - T29's routed
     - trial: the ECO stage with the ports free for its whole repair on the
       routes, without the excluded cells (record C34)
     - -26.1 routed
     - -1.9
     - 
     - met
     - none
     - 0 after fill
     - 
   * - C34
     - T29's routed
     - the flow of d96b877: C33's ECO stage, then the drivers of pins over
       a slew or load limit with the ports free sized up (rebuffer668,
       HB1xp67 to BUFx2); C33's timing figures, no pin over a limit
       (record C34)
     - -25.8 routed; -24.6 in sign-off
     - -1.8
     - 111,364, 26.6% routed
     - met (sign-off: +6.8)
     - none
     - 0 after fill
     - 

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Subject
   * - ``T02.rst``
     - first placement at four lanes, the ``hold_req`` flop at its pin
   * - ``T06.rst``
     - placement seeds and the one pinned seed
   * - ``T09.rst``
     - the tile's M5 straps
   * - ``T11.rst``
     - bank port selects registered in F
   * - ``T24.rst``
     - the result branches' clock in SLVT, and the whole sign-off of T23
   * - ``C18.rst``
     - the 55 um band, the two-step clock tree, the grid off the tiles
   * - ``T12.rst``
     - the later ``hold`` and ``result`` budgets, the outline for 64%
   * - ``T13.rst``
     - notches for the port flops
   * - ``T15.rst``
     - the SLVT guard, and the tile the cluster is planned on
   * - ``T16.rst``
     - complemented result flops, the result clock-to-pin path
   * - ``C02.rst``
     - budgets and the hold fence on the tile stand-in
   * - ``C04.rst``
     - the hold loop at the full die width
   * - ``C06.rst``
     - the M6 obstruction of the tile abstract
   * - ``C07.rst``
     - exchange and reset fences, reverted
   * - ``C10.rst``
     - the state before the exchange moved to the centre
   * - ``T17b.rst``
     - the tile's first global route, and a routed trial at 50%
   * - ``T18.rst``
     - bank reads scheduled in the banks
   * - ``T19.rst``
     - import words at the operand registers
   * - ``C11b.rst``
     - the cluster's first routed layout
   * - ``C12.rst``
     - exchange registers at the spine centre
   * - ``T20.rst``
     - the tile routed at 53%
   * - ``C13.rst``
     - the late hold in few places, and a placer that buffers late
   * - ``C14.rst``
     - the first whole sign-off runs of both levels
   * - ``T22.rst``
     - the tile with the D stage and the registered hold
   * - ``C16.rst``
     - the cluster with the T stage and the registered hold
   * - ``C17.rst``
     - registers ahead of the cluster's control fan-out
   * - ``C23.rst``
     - ports placed after the grid, no setup repair on the global route, and
       the sign-off runs of C23
   * - ``C24.rst``
     - room for the repair buffers, and the first clean route of the cluster
   * - ``T26.rst``
     - the tile's repair on its routes, the ECO stage and the route from M2 up
   * - ``C26.rst``
     - C26 to C30: registered vector beats, the receive queues beside their
       ports, and the ECO stage that takes hold buffers off the port paths
   * - ``C31.rst``
     - T28, C31 and C32: reg_rst_n's bypass cut, checks that judge their
       figures, and the sign-off of C32
   * - ``C33.rst``
     - T29 and C33: the cluster on the routed tile's views again, the causes
       of C31's and C32's losses, and the sign-off of C33
   * - ``C34.rst``
     - the ECO stage's repair of slew and load on the nets that the case
       analysis holds constant, and the sign-off of C34
