# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Placed cluster, run C11](doc/cluster_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at full
size, the bench passes with mutants at both levels, and the early sign-off of
constraints and taps passes at both levels. Placed timing misses its target at
both levels, and clock trees, routing, GDS and the whole sign-off run are still
open (see "Open items"). RTL freeze is not declared.

## Targets and results

Layout figures come from runs T17 (tile) and C11 (cluster) of
`runs/README.rst`, the flow of commit `e1b8f6a` built from a clean checkout;
bench figures come from `signoff run --only lock,design,bench,mutants` on the
same commit. Placement figures are ideal-clock estimates with placement
parasitics at SS, 5% OCV and 30 ps uncertainty, not sign-off figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns; placed WNS no worse than -48 ps | tile -93.5 ps (TNS -26.2 ns), cluster -253.6 ps (-1,069 ps on global routes) | T17, C11 |
| Lane issue share on the bench workload | at least 85% | 89.06% | bench `+test=throughput` |
| Mutants caught | 26 of 30, 14 of 20 in control | pass at both levels; five of the eight survivors of `e1b8f6a` now have directed cases, two change no output and one acts only with `test_mode` high; survivor 101 (link receive need in `exchange_select`) still survives the sign-off draw although its new case fails on a scratch copy with that mutant, which is not yet explained | CI of `a2f8fa3` |
| Tile outline | about 2.5:1 at 64% | 180.0 x 71.82 um (2.51:1), 63.2% placed | T17 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C11 |
| SLVT share | at most 28% of cells | tile 22.4%, cluster's own 44.7%, all 491,869 placed cells 25.8% | T17, C11 |
| Cluster global route | no overflow | 12% of the die over capacity, peak 206% | C11 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | tile 1.35% at one spot under an upper-bound activity; cluster not computed | T15 grid run; open |
| Timing at SS and FF, both modes, routed | closed | not run | open |
| MBIST and scan shift on the final netlist | pass | MBIST passes on RTL (bench `+test=mbist`); netlists not simulated | open |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile placement abstract only (`make tile-abstract`) | open |

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000.
Timing fixes to the tile's arbiter have since grown the tile: the flow's
synthesis of `e1b8f6a` gives 39,951 cells a tile and 32,222 for the cluster's
own logic, 351,800 in all (5% over the plan), and placement brings it to
491,869 with repair buffers and taps. The same RTL at four lanes synthesizes
to 30,800 cells a tile (281,000 in all), about as far under the plan, so the
choice stands. Nothing was padded or cut to reach a count.

## Building

The project needs the installed tools: `signoff` (the project's sign-off
command), Verilator, Yosys, OpenROAD and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and steps.
Everything else is in this checkout.

```
make tile-place cluster-place     # synthesis, floorplan, pins, grid, scan flops, placement
make tile-early cluster-early     # early sign-off of constraints and taps
make check-floorplan              # floorplan and scan targets of both levels
make ci                           # what CI runs
```

Test command (run by `.ci/run`): `make ci`

`build/` holds every result; it is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking plan, design review |
| `rtl/` | the RTL: `common/` (package and wrappers), `tile/`, `cluster/` |
| `tb/`, `tests/` | the cluster bench, reference model, SRAM model, generated programs |
| `constraints/` | SDC by level and mode |
| `floorplan/` | the spine port order that both levels read |
| `flow/` | layout scripts, one per stage, for the tile and the cluster |
| `tools/` | tool commands, the synthesis script and tool versions |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | workload generator and the floorplan check |
| `runs/` | table of runs and their records |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Tile timing at placement (-93.5 ps): the F path from `instr`, which arrives
  at 35% of the cycle, into `hold_req` and the bank port selects takes 12 to
  19 levels after the input's fan-out, and the result ports need 99 ps
  against the 84 ps that the 88% budget leaves. No RTL-only fix inside the F
  cycle was found; the remaining choices are a shallower ranking rule or a
  different budget split, both changes of the specification.
- Cluster timing and routability (-253.6 ps, 12% overflow): a far tile's
  result crosses up to 660 um to the exchange in one cycle, the hold loop is
  about 660 um, and the MBIST compare is one stage. An exchange register stage
  at the spine is an architecture change and has not been made.
- Clock trees, scan stitching, routing, GDS, the hand-off views and the whole
  sign-off run at both levels.
- The project's own scripts for flat timing, the grid note per placement, the
  scan shift simulation and the four-state reset simulation are not written.
- Static drop: the tile grid exceeds its share at one spot under an
  upper-bound activity; the cluster's drop has not been computed.
- Coverage is not yet held (it starts at RTL freeze).

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`. Where the specification and the plan differ from the
original architecture (five lanes, the later tile budgets, the three-entry
transmit queue, bank writes during a hold), `doc/design_review.rst` gives the
case and the reason.
