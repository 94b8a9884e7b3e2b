# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C30, routed, drawn by flow/cluster/picture.tcl: eight tiles in two rows, the two SRAM rows and the 55 um band of the spine between them, and the M7 wires that reach the spine centre from the south and north ports](doc/cluster_routed.png)

The routed tile of run T27 is in `doc/tile_routed.png`, drawn by
`flow/tile/picture.tcl`.

The tile is **signed off**: the whole sign-off run of T27 (the tile flow of
b3769e2) ends in SIGNOFF PASS, 27 checks, with setup +8.5 ps at SS and hold
+5.3 ps at FF. The cluster is **not signed off**. Its whole sign-off run on
record (C24t: C24's layout with T27's views and GDS, configuration of
af04b3c) passed 24 checks, drc, lvs, routing and levels among them, left
slack, clocks and crossings open as listed, and ended in errors on gatesim,
power and ir, whose builds of the routed netlist did not finish within the
command's hour beside other runs. Since then the load port registers its
vector beats (0007183, review row R41), the receive queues sit beside their
link ports, and an ECO stage takes hold buffers off the port paths and
repairs setup on the routes: the newest layout, C30, routes clean and its
setup misses by 24.6 ps at SS in sign-off's timing checks, all from the
transmit queues' tx_ready, with hold met. RTL freeze is declared from
63b512d (see the specification, "RTL freeze"); 0007183 names its reason.

## Targets and results

Figures name their run; `runs/README.rst` lists every run with its commit,
and each record gives the reports' lines. The tile of this page is T27,
built by the tile flow of b3769e2 (repair on the extracted routes, the
threshold-swap ECO stage, the route from M2 up) from the synthesized
netlist. The cluster's newest layout is C30: the RTL of 0007183 laid out
from synthesis on T27's views by the flow of 23a794a (C27), with the ECO
stage of ea4ddc3 run on its route. Its sign-off so far is the timing checks
alone. The whole sign-off run on record is C24t, the layout of C24 (flow of
e3cb66c) with T27's views and GDS. Layout figures are the flow's own
extraction unless a row names the sign-off command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile in sign-off: met, setup +8.5 ps at SS, hold +5.3 ps at FF, both modes; cluster in sign-off: setup -24.6 ps at SS on 217 of 21,535 ends (east and west tx_ready into the transmit queues), TT and shift mode met, hold +6.8 ps at FF, the tiles' minimum period met (C30; C28 -33.7 ps, C27 -143.3 ps, C24t -212.8 ps with -257.6 ps in shift mode); the cluster flow reads -25.8 ps at SS | T27, C30 |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -7.0 ps (C24), -19.2 ps (C23), with a spread of about 130 ps between small changes (C19) | T22, C24 |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` in the local run of CI's function checks on 0007183, and in C24t's whole run (af04b3c) |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20 (mutants passed in T27's whole run); cluster 27 of 30 and 19 of 20 on the RTL of 0007183 (28 of 30 before; mutants also passed in C24t's whole run) | local run of CI's function checks on 0007183, T27, C24t |
| Coverage | 90% of lines and branches | cluster 99.75% of lines (791 of 793), 98.61% of branches (284 of 288) on the RTL of 0007183 (99.5% and 98.3% by the design's own bench alone), and coverage passed in C24t's whole run on the frozen RTL; tile 100% and 100% | `signoff run --only coverage` on 0007183 (as CI runs it), C24t, T27 |
| Tile outline | about 2.5:1 at 64% | 180.0 x 85.32 um (2.11:1) at 51.7% placed; from 57% up an earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C24 |
| Tile routing | routed, no violation | 0 router violations; sign-off routing, lvs and drc passed (T26e: one drc fault where the router's M1 met a cell pin, gone with the route from M2 up) | T27 |
| Cluster routing | routed, no violation | 0 router violations from a clean tree with three router calls (C27, and C28 and C30 after the ECO stage); C26 left 88 and the trial C29 56 at the spine centre; sign-off routing, lvs and drc passed on C24t (drc on 517 of 2,584 windows, T27's GDS in the tiles' place) | C30, C24t |
| SLVT share | at most 28% of cells | 19.3% of all placed cells, the eight tile copies included (own check, 111,821 of 579,687); tile 19.0% (T27); the cluster's own routed netlist 26.6% of 111,364 cells, 20,494 of them hold buffers | T27 with C30 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | grid note: worst 2.64% (16.7 mV, VSS, u_tile_1) at 408.6 mW, no rail of the 8 placements over 3% (T23 with C23); sign-off ir: cluster 0.99% on VDD and 1.24% on VSS at its peak run (C28; C23: 1.02% and 1.24%), tile passed (T27) | own grid note on T23 with C23, C28, T27 |
| MBIST and scan shift on the final netlist | pass | gatesim passed on the routed netlist at both levels, 12 cluster tests (MBIST among them) on C28's routed netlist and the tile's on T27's, from three random starts and all ones; C24t's whole run timed out building its routed netlist; scan shift passed through all 4 tile chains and all 40 cluster chains (74,468 flops) of T27 with C28, and with C24t (74,467) | C28, T27, own scan shift on T27 with C28 |
| Equivalence of the routed netlist with the RTL | proved in CI | eqcheck proved T27's routed netlist in 131 s and C27's in 19 s, against the RTL of 0007183 (`make tile-equivalence`, `make cluster-equivalence`, as CI runs them); the routed netlists of both levels equal to the RTL in sign-off (rtl and equiv passed in C24t's whole run) | T27, C27, C24t |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all by `make tile-final tile-gds tile-abstract`; cluster: GDS, netlist and SPEF of a routed layout without violation | T27, C24 |

## Sign-off

The sign-off command ran in full on the tile T27 with `--record` and passed;
the run before it, on T26e, failed drc on one fault. On the cluster it ran in
full once, on C24t (C24's layout with T27's views and GDS, configuration of
af04b3c), with `--record` and `-j 8`; the cluster's rows of
`runs/signoff.csv` come from it. Its gatesim, power and ir builds were
paused for memory beside layout runs and ended past the command's hour, so
these three ended in errors; they passed in a run of their own on C28's
routed netlist. C27, C28 and C30 were read by the timing checks.
Excerpts are in `runs/signoff/`.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T27 | SIGNOFF PASS | all 27 checks that apply: lock, rebuilt, placement, size, design, structure, grid, lvs, equiv, crossings, coverage, electrical, parasitics, corners, slack (+8.5 ps setup, +5.3 ps hold), rtl, routing, bench (15 of 15), power (5.27 mW), drc, exceptions, constrained, clocks, sdc, gatesim, ir, mutants | none | none |
| tile, T26e | SIGNOFF FAIL | 26 checks | none | drc: one V0.M1.AUX.3 fault where the router's M1 wire met a cell's pin over its V0 |
| cluster, C24t, whole run | SIGNOFF FAIL | 24: lock, rebuilt, size, structure, design, equiv, rtl, bench, placement, coverage, mutants, lvs, drc (517 of 2,584 windows), electrical, parasitics, corners, grid, constrained, exceptions, sdc, macros, routing, levels, goals | slack (setup -212.8 ps at SS, -27.5 ps at TT, shift -257.6 ps, hold met), clocks (16 reg_clk pins over the 60 ps slew limit at TT, at most 76.8 ps), crossings (the register port's synchronizer first stages) | gatesim, power, ir: errors, their builds not finished within the hour |
| cluster, C30, timing checks | not signed off | 35 of 36 items of slack: TT and shift setup, hold at every corner (+6.8 ps), the tiles' minimum period | slack: setup -24.6 ps at SS on 217 ends (C28 -33.7 ps, C27 -143.3 ps) | |
| cluster, C28's routed netlist | gatesim, power and ir pass | gatesim (12 tests on the synthesized and on the routed netlist, three random starts and all ones each), power (211.8 mW at TT on the peak run), ir (0.99% on VDD, 1.24% on VSS, against 1.6%) | | |

CI's last run (stop 10, on af04b3c) passed in 6,133 s: the layout of both
levels through detailed routing, the function checks, and coverage. Since
then the RTL registers vector beats at the load port (0007183), the cluster
flow fences the receive queues (23a794a) and has the ECO stage (981544b,
ea4ddc3), which skips a route that has violations, as CI's one-call route
does. The bench, mutants and the equivalence proof of this RTL ran locally;
the whole CI was not run locally on this commit, and the clean-clone run is
CI's own.

The project's own checks of `make signoff` (`scripts/signoff/`): on T27
with C30 the SLVT share reads 19.3% (pass), and flat timing fails with setup
-48.5 ps at SS in the functional mode (shift mode met, hold +6.3 ps at FF,
+38.2 ps setup and +38.0 ps hold across the tile boundary). Scan shift (40
chains, 74,468 flops) and the four-state reset passed on T27 with C28, and
with C24t. The grid note (2.64% at worst, 16.7 mV on VSS at u_tile_1, at
1.25 times the peak run's 326.9 mW) last ran on T23 with C23. `make
signoff-scripts-bad` failed on every planted fault when it last ran, on
earlier layouts; `route-check-bad` fails on its planted fault.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,214 routed in T27) and the cluster's own logic to 43,088
(C26, with the SRAM groups' copies of the write words and the registered
vector beats), 374,544 synthesized cells in all, 12% over the plan. Routing brings the cluster's own logic to
111,364 standard cells (taps and fill not counted), 20,494 of them hold
buffers (C30; C24: 124,717 and 34,195).
Nothing was padded or cut to reach a count.

## Building

The project needs the installed tools: `signoff` (the project's sign-off
command), Verilator, Yosys, OpenROAD, KLayout and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. Everything else is in this checkout.

```
make tile-final tile-gds tile-abstract     # tile from RTL to routed GDS and its views
make cluster-final cluster-gds             # cluster from RTL to routed GDS
make signoff                               # both levels to GDS, the sign-off command at each level, own checks
make ci                                    # what CI runs
```

Test command (run by `.ci/run`): `make ci`

CI runs `signoff run --only lock,design,bench,mutants` at both levels beside
the layout of both levels through detailed routing, the early sign-off and
floorplan check of each placed level, the equivalence proof of each routed
netlist, and a check that fails on routed negative slack or router
violations that `signoff/pending` does not list. Once both branches have
ended it runs `signoff run --only coverage` at both levels (90% of lines and
branches), on every CPU, under the memory governor
`scripts/compile_governor.sh`. In CI the cluster reads the
tile's clock-tree abstract so that both levels route side by side; `make
signoff` reads the routed tile's. `build/` holds every result; it is not
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking plan, design review, layout picture |
| `rtl/` | the RTL: `common/` (package and wrappers), `tile/`, `cluster/` |
| `tb/`, `tests/` | the cluster bench, reference model, SRAM model, generated programs, bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `floorplan/` | the spine port order that both levels read |
| `flow/` | layout scripts, one per stage, for the tile and the cluster |
| `tools/` | tool commands, the synthesis script, tool settings and versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | workload generator, floorplan check, and the own sign-off scripts in `scripts/signoff/` |
| `runs/` | table of runs and their records |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Cluster timing: -24.6 ps at SS in sign-off (C30), every failing end from
  east_tx_ready or west_tx_ready into the transmit queues, which sit 250
  to 273 um inland behind 100 ps of repeaters. Fencing the transmit queues
  nearer their ports (C29, a trial) broke the route at the spine centre.
  The input port paths carry their 45% or 55% budget, and their capturing
  registers arrive before the port's reference register at SS and after it
  at FF, so hold bought at FF costs about twice as much at SS; the flow's
  hold repair reads these paths about 30 ps tighter at FF than sign-off,
  which the ECO stage takes back where setup misses.
- Cluster routing: C27 routed clean from a clean tree, but C26 and the
  trial C29 kept 88 and 56 violations at the spine centre after three
  calls, so closure still depends on small changes of placement; CI's one
  12-minute call leaves thousands (`cluster_flow_routing`).
- Cluster clocks: 16 clock pins of the reg_clk tree in the north strip over
  the 60 ps slew limit at TT (76.8 ps, C24t); the tree builder reports that
  tree's first net as long and slow. The clocks check has not run on C30.
- Cluster sign-off: the whole run on record is C24t's, on af04b3c's RTL;
  its gatesim, power and ir ended in errors (builds past the hour), and
  passed in a run of their own on C28's netlist (211.8 mW, 0.99% and
  1.24% drop). C30 was read by the timing checks alone, so its drc, lvs,
  routing, clocks and the rest are not on record. The crossings
  check still finds the register port's synchronizer first stages feeding
  more than their second stage, a design item under the freeze.
- Tile flow's reading: the flow's extraction reads -20.3 ps on the result
  ports of T27, which sign-off passes; `tile_flow_slack` lists it for the
  routed-slack check. The grid note has not run on T27.
- Cluster placement spreads by about 130 ps between small changes (C18 +9.2
  ps, C19 -126.7 ps, C21 -5.6 ps, C23 -19.2 ps), so single runs do not judge
  a change.
- Tile utilization: 51.7% (T22) against the specified 64% and 2.5:1. From
  57% up an earlier tile's crossbar wanted more M2 and M4 tracks than the
  outline has (record T20).
- Mutants: two tile mutants survive the bench. A clock gate's test enable
  held at 0 is seen only in shift mode, which the RTL bench does not run;
  the scan shift simulation of the netlist sees it. A NOP lane's D fields
  counted in one bank's present bits for one entry (survivor 13) is not
  caught; its cause has not been found.
- The gate-level peak run behind the grid note's tile power printed 209
  model mismatches with the netlist tile; the cause is not found.
- `rtl/cluster/mbist.sv` writes `fail_q` from eight `always_ff` blocks, one
  slice per SRAM group, which the simulator warns of and the language does
  not allow; synthesis and Verilator accept it. It stays under the freeze
  until a change has its reason.
- CI: coverage runs after the layout and function branches, and CI's last
  run took 6,133 s against the aim of 30 minutes; the tile's repair on its
  routes now adds some minutes to the tile branch. The local run of `make
  ci-coverage` took 4,262 s for the cluster and 1,933 s for the tile, beside
  other runs. Some bench files take up to 15 GB each in the
  compiler, so a memory governor (`scripts/compile_governor.sh`) pauses the
  newest compiler job of the coverage builds while less than 14 GB is
  available.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
