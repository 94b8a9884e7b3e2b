# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Routed cluster, run C15: the overflow over the exchange at the centre](doc/cluster_routed.png)

The design is **not signed off**. Both levels now go from RTL through scan
stitching, clock trees, detailed routing and GDS, and the sign-off command has
run in full once at each level (see "Sign-off"). The tile routes without a
violation, but only at 53% utilization against the specified 64%. Timing is
missed at both levels, the cluster's detailed route is left with violations
because its exchange overflows, and the cluster's static drop has not been
computed by the sign-off command yet. The
review of the latest changes found that neither the hold loop nor the link
transmit path can close in the present architecture (`doc/design_review.rst`,
R28 and R30). RTL freeze is not declared, because those fixes change the RTL.

## Targets and results

Tile figures come from run T20q (the tile's whole sign-off run, at checkout
`ced26c1`) and run T21 (the tile of CI at `c34fbe7`, built from a clean
checkout); cluster figures from run C14 (the cluster's whole sign-off run,
at `65c463e`) and run C15 (the cluster of CI at `c34fbe7`); bench figures from
`signoff run --only lock,design,bench,mutants` in the same CI run. Every run
is in `runs/README.rst`. Placement figures elsewhere in `runs/` are estimates
on ideal clocks.

CI of `43af793` passed from a clean checkout with an empty home folder in 26
minutes (1,573 s). It read the same tile figures, the cluster at setup
-1,241.7 ps and hold -177.2 ps with 194,191 router violations after 12
minutes of routing, and proved both routed netlists equal to their RTL (tile
in 102 s, cluster in 16 s).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile: setup -223.8 ps at SS in sign-off (-247.7 ps in T21's flow summary), hold +0.8 ps, shift hold -25.3 ps in T21; cluster: setup -1,217.6 ps at SS, hold -192.9 ps at FF (flow summary) | T20q, T21, C15 |
| Lane issue share on the bench workload | at least 85% | 89.06% | bench `+test=throughput` |
| Mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30 and 20 of 20, cluster 29 of 30 and 20 of 20 (one test-mode survivor each) | CI of `c34fbe7` |
| Coverage | 90% of lines and branches | cluster 99.5% of lines, 98.4% of branches; tile 100% | C14, T20q whole runs |
| Tile outline | about 2.5:1 at 64% | 180.0 x 78.84 um (2.28:1) at 53.0%; from 57% up it does not route | T20q, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C15 |
| Tile routing | routed, no violation | no overflow, 0 router violations, DRC and LVS pass | T20q, T21 |
| Cluster routing | routed, no violation | global route over capacity on 14% of the die, 196,956 router violations after CI's 12 minutes | C15 |
| SLVT share | at most 28% of cells | tile 21.7% (T21), cluster's own 53.4% placed (C15), about 26.7% of all cells | T21, C15 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | tile within its share in sign-off (5.11 mW at the peak run's activity); cluster: see Sign-off; own grid note 4.89% worst (u_tile_1 VDD) under a propagated activity about ten times sign-off's power | T20q, C14, `build/grid/grid_note` |
| MBIST and scan shift on the final netlist | pass | the bench, MBIST run included, passes on the routed tile's netlist (gatesim, T20q); scan shift passes on the clock-tree stages of 3f7d2b4; not run on the routed cluster | T20q |
| Equivalence of the routed netlist with the RTL | proved in CI | tile proved in 125 s (T21); cluster proved in 17 s on C15 rerouted with the SRAM clocks mended | T21, C15 |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all built (`make tile-final tile-gds tile-abstract`); cluster: GDS, netlist and SPEF of a layout with router violations | T20q, C15 |

## Sign-off

The sign-off command ran in full once at each level; short excerpts of their
output are in `runs/signoff/`, and record C14 in `runs/` describes both.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T20q at `ced26c1` | SIGNOFF FAIL | 22 checks, among them bench, coverage, mutants, gatesim on the routed netlist, equiv, rtl, structure, crossings, placement, grid, routing, power, ir, drc, lvs, clocks, sdc, constrained, exceptions | slack (setup -223.8 ps at SS), electrical (two pins 3.2 and 6.6 ps over the slew limit) | gatesim and ir only because their pending rows had nothing left under them (both removed since), record (no `runs/signoff.csv` yet) |
| cluster, C14 at `65c463e` | SIGNOFF FAIL | bench, coverage, mutants, design, size, grid, placement, macros, corners, sdc, exceptions, goals (12 checks) | slack (setup -257.0 ps, hold -196.6 ps at the SRAMs), clocks (port skew 199.5 ps), electrical (28 pins), crossings, gatesim, ir, routing (4 of 44 rule items) | equiv, rtl and the gate-level runs on 19 SRAM clocks hung behind clock gates (mended since), structure on the result beat's zero bits (allowed since), rebuilt, constrained and parasitics on stale pending rows (removed since); drc, lvs and levels could not run without the tile's GDS in that checkout, power without a passing peak run on that netlist; record (no `runs/signoff.csv` yet) |

The project's own checks of `make signoff` ran during the work on the
clock-tree stages of 3f7d2b4 (`scripts/signoff/`, with `make
signoff-scripts-bad` failing on each planted fault): scan shift through all
40 chains and the four-state reset passed, the SLVT share read 27.9%, flat
timing read -284.3 ps without tile parasitics, and the grid note 4.89%.
They have not run on the routed layouts of this page.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. The
tile's timing rework since then brought it to 36,898 cells (T19, 50,714
routed in T21), and the cluster's own logic synthesizes to 32,405 cells
(76,376 placed in C15), 327,589 synthesized cells in all, 2% under the plan. Nothing was padded
or cut to reach a count.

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
violations that `signoff/pending` does not list. In CI the cluster reads the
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

- Tile utilization: the tile routes only at 53% (T20q, 2.28:1) against the
  specified 64% and 2.5:1. From 57% up the crossbar's wires want more M2 and M4
  tracks than the outline has (record T20); 64% needs a different crossbar
  structure or more layers.
- Hold loop (review R28): with the tile's clock tree the gates that take
  `hold` are clocked about 130 ps early, so the tile misses by 224 ps at 80%,
  and at 72% the cluster missed instead. No budget split closes it; deciding
  the passes a stage earlier and registering the OR at the spine centre would,
  and changes the architecture.
- Exchange and links (R30, record C12): lane results cross up to 660 um to
  the exchange in one cycle, and far results up to 575 um into a link
  transmit queue. The cluster's global route overflows on 13 to 15% of the
  die over the exchange, and detailed routing ends with about 200,000
  violations (C15). A register stage in the exchange and for the transmit
  words changes the architecture.
- Cluster hold at FF: the SRAMs' address and write-data pins miss hold by up
  to 197 ps after the tree (C14, C15).
- Static drop: the sign-off passes the tile at its 0.8% share; the cluster's
  drop could not be computed in C14 (its peak run failed on that netlist,
  whose SRAM clocks went through gates, since mended). The own grid note
  reads 4.89% but uses a propagated activity about ten times the sign-off's
  measured tile power (5.11 mW against 54 mW), so its figure is far too high;
  the note must take the sign-off's power or a gate-level activity.
- Review R31 and R32: MBIST's one-cycle paths across the spine, and the
  taller die for a bump row over the upper tiles, are not done.
- `runs/signoff.csv` is not recorded, and RTL freeze is not declared: the
  fixes for R28 and R30 change the RTL.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
