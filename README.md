# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C24, routed, drawn by flow/cluster/picture.tcl: eight tiles in two rows, the two SRAM rows and the 55 um band of the spine between them, and the M7 wires that reach the spine centre from the south and north ports](doc/cluster_routed.png)

The routed tile of run T27 is in `doc/tile_routed.png`, drawn by
`flow/tile/picture.tcl`.

The tile is **signed off**: the whole sign-off run of T27 (the tile flow of
b3769e2) ends in SIGNOFF PASS, 27 checks, with setup +8.5 ps at SS and hold
+5.3 ps at FF. The cluster is **not signed off**. It routes without a
violation for the first time (C24), and the sign-off command read its
layout with the routed tile's views and GDS: routing, lvs and drc pass,
setup misses by 212.8 ps at SS (257.6 ps in shift mode), hold is met. The
simulations of the routed cluster (gatesim, power, ir) passed on C23's
netlist. RTL freeze is declared from 63b512d (see the specification, "RTL
freeze").

## Targets and results

Figures name their run; `runs/README.rst` lists every run with its commit,
and each record gives the reports' lines. The tile of this page is T27,
built by the tile flow of b3769e2 (repair on the extracted routes, the
threshold-swap ECO stage, the route from M2 up) from the synthesized
netlist. The cluster is C24: the flow of e3cb66c on T23's views (the same
LEF as T26e's and T27's), read by the sign-off command with T26e's views and
GDS (C24s, configuration of b7dbc40) and, for lvs, timing and levels, with
T27's (C24t). A build of the committed flow from a clean tree lays the
cluster out on T27's views, which has not run; on T26e's views the same
flow gave C25 (80 router violations, record C24). Layout figures are the flow's own extraction
unless a row names the sign-off command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile in sign-off: met, setup +8.5 ps at SS, hold +5.3 ps at FF, both modes; cluster in sign-off: setup -212.8 ps at SS on 1,896 of 21,534 ends (the load port's valid into the vector queue), -27.5 ps at TT, shift setup -257.6 ps, hold met in both modes at every corner (+7.9 ps), the tiles' minimum period met with T27's views (-1.4 ps with T26e's); the cluster flow's extraction reads -408.4 ps at SS (C23 before: -190.8 ps in sign-off) | T27, C24s, C24t |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -7.0 ps (C24), -19.2 ps (C23), with a spread of about 130 ps between small changes (C19) | T22, C24 |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` in the local run of CI's function checks on `d34cbb7` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20 (mutants passed in T27's whole run); cluster 28 of 30 and 19 of 20 | local run of CI's function checks on `d34cbb7`, T27 |
| Coverage | 90% of lines and branches | cluster 99.75% of lines (788 of 790), 98.61% of branches (283 of 287); tile 100% and 100% | `make ci-coverage` on the frozen RTL (cluster), T27 (tile); in CI from a819150 |
| Tile outline | about 2.5:1 at 64% | 180.0 x 85.32 um (2.11:1) at 51.7% placed; from 57% up an earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C24 |
| Tile routing | routed, no violation | 0 router violations; sign-off routing, lvs and drc passed (T26e: one drc fault where the router's M1 met a cell pin, gone with the route from M2 up) | T27 |
| Cluster routing | routed, no violation | 0 router violations after a second router call (C23: 151); sign-off routing, lvs and drc passed (drc on 517 of 2,584 windows); the committed flow on T26e's views leaves 80 (C25) | C24, C24s |
| SLVT share | at most 28% of cells | 19.3% of all placed cells, the eight tile copies included (own check, 114,203 of 593,256); tile 19.0% (T26e and T27); the cluster's own routed netlist 25.4% of 124,717 cells, 34,195 of them hold buffers | T26e with C24s |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | grid note: worst 2.64% (16.7 mV, VSS, u_tile_1) at 408.6 mW, no rail of the 8 placements over 3% (T23 with C23); sign-off ir: cluster 1.02% on VDD and 1.24% on VSS at its peak run (C23), tile passed (T27) | own grid note on T23 with C23, C23, T27 |
| MBIST and scan shift on the final netlist | pass | gatesim passed on the routed netlist at both levels, 12 cluster tests (MBIST among them) on C23's routed netlist and the tile's on T27's, from three random starts and all ones; scan shift passed through all 4 tile chains and all 40 cluster chains (74,467 flops) of T23 with C23; not run on C24 | C23, T27, own scan shift on C23 |
| Equivalence of the routed netlist with the RTL | proved in CI | tile: eqcheck proved T27's routed netlist in 131 s (`make tile-equivalence`, as CI runs it); the routed netlists of both levels equal to the RTL in sign-off (rtl and equiv passed) | T27, C24s |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all by `make tile-final tile-gds tile-abstract`; cluster: GDS, netlist and SPEF of a routed layout without violation | T27, C24 |

## Sign-off

The sign-off command ran in full on the tile T27 with `--record` and passed;
the run before it, on T26e, failed drc on one fault. On the cluster it ran
in parts, since a single run does not fit the machine's memory beside its
own bench builds: on C24s (C24's layout with T26e's views and GDS) every
check but bench, mutants, coverage, gatesim, power, ir and drc, with
`--record`, and drc on its own; on C24t (the same layout with T27's views
and GDS) lvs, levels and the timing checks; gatesim, power and ir on C23's
routed netlist; coverage as CI runs it; the bench and mutants in CI's
function checks on the same RTL. Excerpts are in `runs/signoff/`.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T27 | SIGNOFF PASS | all 27 checks that apply: lock, rebuilt, placement, size, design, structure, grid, lvs, equiv, crossings, coverage, electrical, parasitics, corners, slack (+8.5 ps setup, +5.3 ps hold), rtl, routing, bench (15 of 15), power (5.27 mW), drc, exceptions, constrained, clocks, sdc, gatesim, ir, mutants | none | none |
| tile, T26e | SIGNOFF FAIL | 26 checks | none | drc: one V0.M1.AUX.3 fault where the router's M1 wire met a cell's pin over its V0 |
| cluster, C24s and C24t | not signed off | lock, rebuilt, size, design, structure, equiv, rtl, placement, grid, macros, routing, lvs (also with T27's GDS), drc (517 of 2,584 windows), levels (with T27's GDS), electrical, parasitics, corners, sdc, constrained, exceptions; routing, lvs, drc and levels failed only on their stale pending rows, now gone | slack (setup -212.8 ps at SS, -27.5 ps at TT, shift -257.6 ps, hold met; the tiles' minimum period met with T27's views, -1.4 ps with T26e's), clocks (port skew met; 16 reg_clk pins over the 60 ps slew limit at TT, at most 76.8 ps), crossings (the register port's synchronizer first stages) | goals (an error of the split run: its bound is on a bench figure) |
| cluster, C23's routed netlist | gatesim, power and ir pass | gatesim (12 tests on the synthesized and on the routed netlist, three random starts and all ones each), power (212.9 mW at TT on the peak run), ir (1.02% on VDD, 1.24% on VSS, against 1.6%) | | |

The cluster's drc ran with T26e's GDS in the tiles' place, not with T27's.

CI's last run (stop 9, on 739c5ee) passed in 6,870 s: the layout of both
levels through detailed routing, the function checks, and coverage. Since
then the tile flow repairs timing on its extracted routes, has the ECO stage
(f18f29b) and routes from M2 up (b3769e2); the cluster's route gives repair
buffers room and may call the router again (e3cb66c; CI makes one call,
988c6cd); and the routed-slack check takes the project's own rows for
misses that only the flow reads (bfd45e4). The tile flow of CI is the one
that built T27. The whole CI was not run locally on this commit; the
clean-clone run is CI's own.

The project's own checks of `make signoff` (`scripts/signoff/`): on T26e
with C24s the SLVT share read 19.3% (pass), and flat timing failed with
setup -222.8 ps at SS in the functional mode and -267.5 ps in shift mode
(-31.5 ps across the tile boundary) and hold met (+6.3 ps at FF, +27.4 ps
across the boundary). Scan shift (40 chains, 74,467 flops), the four-state
reset and the grid note (2.64% at worst, 16.7 mV on VSS at u_tile_1, at
1.25 times the peak run's 326.9 mW) passed on T23 with C23 and did not run
on the later layouts, and none of the own checks ran on T27. `make signoff-scripts-bad` failed on every planted fault
when it last ran, on earlier layouts; `route-check-bad` fails on its
planted fault with the new pending keys.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,214 routed in T27) and the cluster's own logic to 43,042
(C21, with the SRAM groups' copies of the write words), 374,498 synthesized
cells in all, 12% over the plan. Routing brings the cluster's own logic to
124,717 standard cells (taps and fill not counted), 34,195 of them hold
buffers (C24; C23: 118,434 and 29,124).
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

- Cluster timing: -212.8 ps at SS and -257.6 ps in shift mode in sign-off
  (C24s; C23: -190.8 and -81.9 ps). The worst classes are the load port's
  valid and data into the vector queue and the load port, the transfer
  registers into the observe unit and the transmit queues, and the exchange
  select's index into the import registers. The port paths carry their 45%
  or 55% budget, the logic and its repeaters, and hold buffers that the
  repair puts at the register's D pin for the short path from the data port
  through the same gate (one of C23's paths had nine, about 190 ps at SS).
  In sign-off's reading the capturing register's early clock arrival lies
  up to 90 ps before the late mean arrival that the port budget counts from
  (C23: 557 against 647 ps), most of it the 5% derates each way on clock
  paths of about 600 ps. 34,195 of C24's 124,717 cells are hold buffers.
- Cluster repair on the routes: C24 was the first cluster whose route
  closed, so its repair on the extracted routes ran for the first time; it
  worked under the layout tool's crosstalk allowance (-427.6 ps there
  against sign-off's -212.8 ps), and sign-off read C24 worse than C23. A
  trial without the allowance (C25) did not reach the repair, since its
  route did not close.
- Cluster routing: C24 routes clean on T23's views, but the same flow on
  T26e's views left 80 violations (C25: 57 shorts on M6 where the long nets
  kept on M6 and M7 cross the spine centre), a build on T27's views has not
  run, and CI's one 12-minute call leaves thousands; `cluster_flow_routing`
  lists these. The sign-off of this pass is C24's layout with the routed
  tile's views and GDS (the LEF is the same file for T23, T26e and T27).
- Cluster clocks: 16 clock pins of the reg_clk tree in the north strip over
  the 60 ps slew limit at TT (76.8 ps); the tree builder reports that tree's
  first net as long and slow.
- Cluster sign-off: gatesim, power and ir ran on C23's routed netlist, not
  on C24's; drc ran with T26e's GDS in the tiles' place, lvs and levels
  with T27's too; the crossings check still finds the register port's
  synchronizer first stages feeding more than their second stage, a design
  item under the freeze.
- Tile flow's reading: the flow's extraction reads -20.3 ps on the result
  ports of T27, which sign-off passes; `tile_flow_slack` lists it for the
  routed-slack check. The own checks (flat timing, scan shift, four-state
  reset, grid note) have not run on T27.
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
  run took 6,870 s against the aim of 30 minutes; the tile's repair on its
  routes now adds some minutes to the tile branch. The local run of `make
  ci-coverage` took 4,262 s for the cluster and 1,933 s for the tile, beside
  other runs. Some bench files take up to 15 GB each in the
  compiler, so a memory governor (`scripts/compile_governor.sh`) pauses the
  newest compiler job of the coverage builds while less than 14 GB is
  available.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
