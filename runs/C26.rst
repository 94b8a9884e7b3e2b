C26 to C30: registered vector beats, receive queues at the links, hold buffers off the port paths
==============================================================================================

Sign-off read C24 (with T27's views) at -212.8 ps of setup at SS. A list of
every failing end of the functional mode, taken from sign-off's own
database and parasitics in a session of the timer, showed that all but
three of the 1,896 began at an input port::

    startpoint      worst ps   ends
    load_valid        -212.8    586   vector queue entries, head candidates, count
    load_data[*]      -167.8     39   exchange vector head, vector queue
    west_rx_valid     -134.8    390   receive queue entries, head candidates, count
    east_tx_ready     -131.6    195   transmit queue entries
    west_tx_ready     -131.4    195   transmit queue entries
    east_rx_valid     -130.8    390   receive queue entries, head candidates, count
    result_ready      -117.7     98   result queue heads
    u_exchange.transfer_q  -22.6  2   observe unit's fault-free words
    u_core_reset.reset_q   -21.1  1   u_tile_4/rst_n

The register-to-register paths from the queues' head candidates to the
exchange's head registers had 450 to 490 ps to spare. The load port's
paths went from the pin over the lower tile on M7 through three hold
buffers, the push decode, a 768-way fan-out and two levels of AND-OR into
the queue, 600 ps in all against about 430 ps inside the cycle. The link
inputs reached receive queues that the placer had put 215 to 245 um
inland, through 150 ps of repeaters.

In shift mode the worst end (-257.6 ps) was the register port's address
into the sequencer's final-pass flag: the shift constraints bounded the
register port's payload at one core period, where the functional mode
gives it two under the same handshake.

Changes
-------

- RTL (0007183, review row R41): the load port registers a vector beat and
  pushes it into the vector queue in the next cycle; ``load_ready`` counts
  the registered beat with the queue. The bench passes all twelve tests on
  the new RTL, and the lane issue share stays at 87.83%.
- The shift constraints give the register port's payload the functional
  mode's 1.8 ns.
- C27 and C28: each receive queue is fenced into the last 60 um of the
  band at its end of the spine, beside its link port (23a794a).
- C28 only: the new ECO stage (981544b) takes the hold buffers off the
  paths that miss setup, where the fast corner keeps the hold margin
  without them, and routes their nets again.

C26 is the RTL and constraint change on the flow of af04b3c with T27's
views; C27 adds the fences. Both were laid out from synthesis. C28 is
C27's route with the ECO stage and the final stage run again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - C24
     - C26
     - C27
     - C28
   * - global route, flow's reading: setup ps
     - -424.7
     - -491.1
     - -367.3
     - (C27's)
   * - router violations
     - 0 after the second call
     - 88 after three calls
     - 0
     - 0 after each ECO round
   * - routed, flow's figures: func SS setup ps (ends)
     - -408.4 (3,832)
     - -396.8 (3,117)
     - -229.9 (2,073)
     - -37.3 (311)
   * - routed, flow's figures: shift SS setup, FF hold ps
     - -794.4, met
     - met, -28.0 (188 ends)
     - met, -16.1 (2 ends, the register reset synchronizer)
     - met, met
   * - sign-off slack: func SS setup ps (ends, TNS)
     - -212.8 (1,896, -145.4 ns)
     - not run (route not clean)
     - -143.3 (1,061, -30.6 ns)
     - -33.7 (326, -5.3 ns)
   * - sign-off slack: func TT setup, shift SS setup, hold ps
     - -27.5, -257.6, +7.9
     - not run
     - met, met, +8.8
     - met, met, +8.8
   * - standard cells (hold buffers)
     - 124,717 (34,195)
     -
     - 111,361 (21,028)
     - 110,827 (20,494)

Sign-off ran on C27 and on C28 with ``--only slack`` (``-j 4``), from a
worktree of 0007183 with the constraint and fence changes of eace066 and
23a794a; 35 of its 36 items passed each time, the functional mode's setup
at SS failing. eqcheck proves C27's routed netlist equal to the RTL of
0007183 in 19 s (``make cluster-equivalence``).

Hold buffers on the port paths
------------------------------

Every failing end of C27 still started at a port. The worst, east_rx_valid
into the receive queue's count, was mostly hold buffers: four at the pin
(108 ps at SS) and four at the flop's D pin (121 ps); the logic and wire
took 220 ps. Sign-off reads these buffers at FF with 62 ps (the four at the
pin) and 119 ps (the four at the D pin) of hold to spare, and the other
port paths with 62 to 84 ps; the flow read the same paths at about 30 ps,
since its extraction and reference flop differ from sign-off's. The capture
flops of the link queues arrive 81 ps before the port's reference flop at
SS and 45 ps after it at FF, so these paths must be long enough at FF and
short enough at SS at once, and each picosecond of hold bought at FF costs
about two at SS.

The ECO stage of C28 took out 65 hold buffers in its first round and 469 in
its second; its third found none left on a failing path. Its own reading
(without the layout tool's crosstalk allowance) went from -140.3 ps to
-35.8 ps and -31.8 ps, with hold at +9.1 ps at FF throughout, and each
round routed clean. The stage took 43 s.

What is left
------------

C28's failing ends all start at east_tx_ready and west_tx_ready (-33.7 and
-31.8 ps): 100 ps of repeaters from the pin to transmit queues that sit 250
to 273 um inland, then the pop's count and the queue's shift select. In
sign-off the exchange's paths into those queues have 97 and 119 ps to spare
and tx_data 159 and 155 ps, the receive queues' rx_valid paths +19 and +18
ps, and result_ready +33.8 ps.

Flat timing (own check, T27 in all eight places with C28, the flow's
extraction) reads setup -58.7 ps at SS in the functional mode, hold +6.3
ps, and across the tile boundary +38.0 ps setup and +40.0 ps hold; shift
mode passes. The SLVT share of all placed cells is 19.3%.

C30 is C28's route with the ECO stage of ea4ddc3, which ends in the layout
tool's repair on the extracted routes, aimed at setup with no hold margin
kept in hand. Its flow reads -25.8 ps at SS (204 ends) and hold met in
both modes; of the repair's three rounds the first gained and the others
were taken back for too little gain (122 ends left within its reach, worst
-21.1 ps in its own reading). The stage took six minutes, and the route
stayed clean under the router's rules. Sign-off (``--only slack``) reads
setup -24.6 ps at SS on 217 ends (TNS -1.9 ns), every one from
east_tx_ready or west_tx_ready, TT and shift mode met, and hold +6.8 ps at
FF. C30 has 111,364 standard cells, 20,494 of them hold buffers.
gatesim (24 of 24 items), power (211.8 mW at TT on the peak run) and ir
(0.99% on VDD, 1.24% on VSS) pass on C28's routed netlist, in a run of the
three checks alone (``-j 3``, from a worktree of 981544b). Scan shift
through all 40 chains (74,468 flops) and the four-state reset pass on T27
with C28 (own checks).

Flat timing (own check) on T27 with C30 reads -48.5 ps at SS in the
functional mode, hold +6.3 ps, and +38.2 ps setup and +38.0 ps hold across
the tile boundary; the SLVT share is 19.3%.

C29 tried the next step, not committed: each transmit queue fenced 140 to
180 um from its edge, so that tx_ready has a shorter way in, from the
C27 stages before placement with the ECO stage. Its route kept 56
violations after three calls (37 shorts, most on M6 at x 340 to 380 um and
y 120 to 160 um, the spine centre where C23 to C25 stopped too), so the
ECO stage did not run, and the flow read -133.6 ps. The fence was taken
back; the spine centre's routing is as sensitive to a change of placement
as before (pending row cluster_flow_routing).

C26's route did not close (88 violations after three calls); C27, with the
receive queues out of the spine centre, closed. C27's shift-mode hold miss
of 16.1 ps in the flow's reading (the register reset synchronizer's first
flop) was not read by sign-off, whose slack check passed hold in both
modes, and C28's flow reads it met.
