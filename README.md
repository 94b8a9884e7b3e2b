# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C17 after 12 minutes of routing, drawn by flow/cluster/picture.tcl: the wires over the exchange at the spine centre, where the global route overflows](doc/cluster_routed.png)

The routed tile of run T23's RTL and flow is in `doc/tile_routed.png`, drawn
by `flow/tile/picture.tcl`.

The design is **not signed off**. Both levels go from RTL through scan
stitching, clock trees, detailed routing and GDS, and the sign-off command has
run in full once at each level (see "Sign-off"), before the present pipeline.
Since then the cluster's `hold` is a register at the spine centre, the tile
decides its passes in a D stage ahead of R, and the cluster takes every lane
result into a T stage beside the exchange. The tile now routes without a
violation and misses setup by 23.4 ps on its result ports (T23), against
-247.7 ps before. With its control fan-out registered a stage ahead, the
cluster places at -33.0 ps (C17c) against -213.4 ps before, but its global
route still overflows over the exchange on 11% of the die and its detailed
route does not close. The tile stands at 51.7%
utilization against the specified 64%. RTL freeze is not declared.

## Targets and results

Tile figures come from run T23, the tile of the CI run of `d20b83f` from a
clean checkout, and T22, the same RTL and flow taken to the clock tree by hand;
cluster figures from run C17c (placement of this page's RTL on T22's
clock-tree view) and C17 (the change's first form, routed for 12 minutes).
Bench, mutant and throughput figures come from a run of `.ci/run` on a clean
clone of `a966215` with an empty home folder, which passed in 45 minutes;
it placed the cluster exactly as C17c and, after 12 minutes of routing,
read setup -942.1 ps at SS and hold -261.5 ps at FF in the flow's
extraction, with 508,612 router violations. Every run is in `runs/README.rst`. Placement figures
are estimates on ideal clocks; the routed tile's figures are the flow's own
extraction, not the sign-off command's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile: setup -23.4 ps at SS on the result ports, +16.6 ps at FF, hold +1.3 ps, shift-mode hold -37.4 ps at SS and -24.4 ps at FF on the input ports; cluster: setup -33.0 ps placed, -726.1 ps with global-route parasitics; -942.1 ps and hold -261.5 ps at FF after 12 minutes of routing (C17c in the local CI run) | T23, C17c |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -33.0 ps, one sample of a placement whose run-to-run spread is about 40 ps | T22, C17c |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20; cluster 28 of 30 and 19 of 20 | local CI run of `a966215` |
| Coverage | 90% of lines and branches | cluster 99.5% of lines, 98.4% of branches; tile 100% (whole runs of the earlier pipeline; not run since) | C14, T20q |
| Tile outline | about 2.5:1 at 64% | 180.0 x 78.84 um (2.28:1) at 51.7% placed; from 57% up the earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C17c |
| Tile routing | routed, no violation | no overflow, 0 router violations | T23 |
| Cluster routing | routed, no violation | global route over capacity on 11% of the die, up to 263% (C17c); the router stops with 508,612 violations after 12 minutes (C17c in the local CI run) | C17c |
| SLVT share | at most 28% of cells | tile 18.9% routed (T23); cluster's own 31.4% placed (C17c), about 21.0% of all cells | T23, C17c |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | tile within its share in sign-off of the earlier pipeline (T20q); the grid note now takes a gate-level tile activity (24.0 mW per tile at SS, the tile's own drop 2.92 mV on VDD at peak) but has not run end to end on routed layouts of both levels | T20q, by hand on a routed tile of T22's RTL |
| MBIST and scan shift on the final netlist | pass | the bench, MBIST run included, passed on the routed tile's netlist of the earlier pipeline (gatesim, T20q); scan shift passed on the clock-tree stages of 3f7d2b4; neither run on T23 or on a routed cluster | T20q |
| Equivalence of the routed netlist with the RTL | proved in CI | tile proved in 133 s (T23) | T23 |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all built by `make tile-final tile-gds tile-abstract`; cluster: not from a routed layout without violations | T23 |

## Sign-off

The sign-off command ran in full once at each level, on the pipeline before
the registered hold; short excerpts of their output are in `runs/signoff/`,
and record C14 in `runs/` describes both. It has not run in full on the
present RTL.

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
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,197 routed in T23) and the cluster's own logic to 39,239
(C17c), 370,695 synthesized cells in all, 11% over the plan.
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

- Cluster routing: the exchange gathers 40 lane results and the head
  registers at the spine centre, and the global route overflows there on 12%
  of the die (C16, C17c). The detailed route does not close (508,612
  violations on C17c after CI's 12 minutes), so the cluster has no clean
  routed layout, and its routed timing (-942 ps) reflects the detour wires. The crossbar
  needs a layout that spreads it, or fewer wires through the centre.
- Cluster placed timing: -33.0 ps (C17c) is within the -48 ps target, but
  the placement's run-to-run spread is about 40 ps, and the change's form
  with copies of the MBIST pattern per SRAM group diverged (C17b). The worst
  class is lane 0's SRAM output into every group's next address.
- Tile utilization: 51.7% (T22) against the specified 64% and 2.5:1. From
  57% up the earlier tile's crossbar wanted more M2 and M4 tracks than the
  outline has (record T20).
- Tile timing: setup -23.4 ps on the result ports and shift-mode hold
  -37.4 ps on the input ports (T23).
- Mutants: two tile mutants survive the bench. A clock gate's test enable
  held at 0 is seen only in shift mode, which the RTL bench does not run
  (the interface holds `test_mode` low in the functional mode); the scan
  shift simulation of the netlist is the test that sees it. A NOP lane's D
  fields counted in one bank's present bits for one entry (survivor 13) is
  not caught; its cause has not been found.
- CI takes about 45 minutes (the local run of `a966215`) against the aim
  of 30, most of it in the two levels' bench builds and the cluster's
  mutants.
- The whole sign-off runs, the grid note, flat timing, scan shift and the
  four-state reset check have not run on the present pipeline's routed
  layouts. `runs/signoff.csv` is not recorded, and RTL freeze is not
  declared.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
