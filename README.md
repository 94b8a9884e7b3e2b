# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C21, routed, drawn by flow/cluster/picture.tcl: eight tiles in two rows, the two SRAM rows and the 55 um band of the spine between them, and the M7 wires that reach the spine centre from the south and north ports](doc/cluster_routed.png)

The routed tile of run T23 is in `doc/tile_routed.png`, drawn by
`flow/tile/picture.tcl`.

The design is **not signed off**. Both levels go from RTL through scan
stitching, clock trees, detailed routing and GDS. The tile routes without a
violation, and its whole sign-off run (T23s) passes 23 checks and misses
setup by 14.5 ps at SS on nine import-word paths. The cluster's band between
the SRAM rows grew from 18.5 to 55 um, which ended the global route's
overflow, and its clock trees are now balanced across the clock gates (skew
70 ps from 255). It routes with 523 router violations and misses setup by
403.5 ps at SS in the flow's extraction (C21); the sign-off command's layout
checks read -196.3 ps at SS with hold met. RTL freeze is declared from
63b512d (see the specification, "RTL freeze").

## Targets and results

Figures name their run; `runs/README.rst` lists every run with its commit,
and each record gives the reports' lines. The tile of this page is T23: the
tile flow committed here (a966215's, taken back to it in 3b98d7b), built by
the local CI run of a966215. The cluster is C21: commit 997d645 with the bump
feeds of db9d8ef, placed on T23's clock-tree view. Its sign-off run read the
views and GDS of T24, a tile change that was taken back afterwards. Layout
figures are the flow's own extraction unless a row names the sign-off
command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile in sign-off: setup -14.5 ps at SS on 9 of 16,928 ends (import word ports), hold +3.3 ps, shift mode met; cluster: setup -403.5 ps at SS, hold 0.0 ps at FF, shift setup -723.0 ps (register-port crossings under their maximum delays), shift hold -3.2 ps; in sign-off C21 reads -196.3 ps at SS with hold met | T23s, C21 |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -5.6 ps (C21), +9.2 ps (C18), with a spread of about 130 ps between small changes (C19) | T22, C21 |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` in the local run of CI's function checks on `d34cbb7` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20; cluster 28 of 30 and 19 of 20 | local run of CI's function checks on `d34cbb7`, T23s |
| Coverage | 90% of lines and branches | cluster 99.75% of lines (788 of 790), 98.61% of branches (283 of 287); tile 100% and 100% | sign-off coverage runs on 63b512d and T23s; not in CI |
| Tile outline | about 2.5:1 at 64% | 180.0 x 85.32 um (2.11:1) at 51.7% placed; from 57% up an earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C21 |
| Tile routing | routed, no violation | 0 router violations, sign-off drc passed | T23, T23s |
| Cluster routing | routed, no violation | no global-route overflow at placement or after the tree; 523 router violations, most in the exchange at the centre, 31 where port pins lie on supply straps | C21 |
| SLVT share | at most 28% of cells | 21.9% of all cells, the eight tile copies included (own check, T23 with the cluster of the local CI run of `a966215`); tile 18.9%; cluster's own 38.6% routed (C21), with about 31,000 hold buffers | T23, C21 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | grid note: worst 1.94% (12.2 mV, VSS, u_tile_1 and u_tile_5), no rail over 3%, on the earlier 294.8 um die; tile in sign-off: ir passed | own grid note on T23 and the cluster of the local CI run of `a966215`, T23s |
| MBIST and scan shift on the final netlist | pass | tile: gatesim passed on the routed netlist, MBIST run included (T23s); scan shift passed through all 4 tile chains and all 40 cluster chains (73,557 flops); neither on C21 | T23s, own scan shift |
| Equivalence of the routed netlist with the RTL | proved in CI | tile proved in 151 s; cluster's routed netlist equal to the RTL in sign-off (rtl and equiv passed) | T23, C21 |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all by `make tile-final tile-gds tile-abstract`; cluster: GDS, netlist and SPEF of a layout with router violations | T23, C21 |

## Sign-off

The sign-off command ran in full on T23's layout. On C21 its layout checks
ran (every check but the simulations: bench, coverage, mutants, gatesim,
power and ir), and its drc and routing checks had not finished when this
page was written; a whole run of C21 was stopped when the machine ran out of
memory under builds beside it. Excerpts are in `runs/signoff/`.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T23s | SIGNOFF FAIL | 23 checks, among them coverage, mutants, gatesim on the routed netlist, equiv, rtl, structure, crossings, placement, grid, routing, clocks, power, ir, drc, lvs | slack (setup -14.5 ps at SS), record (no `runs/signoff.csv` yet) | bench (its compile was killed for memory; the CI runs pass), electrical and rebuilt on stale rows and feeds (mended since) |
| cluster, C21 at `997d645`, layout checks only | not signed off | lock, rebuilt, size, design, structure, placement, grid, corners, macros, sdc, constrained, exceptions, equiv and rtl (the routed netlist equal to the synthesized one and to the RTL), electrical (both on rows that are gone since) | slack (setup -196.3 ps at SS, -31.0 ps at TT, shift -116.0 ps, the tiles' minimum period -8.9 ps; hold met), clocks (port skew met; 9 clock pins over the 60 ps slew limit at TT, at most 70.3 ps), crossings (the register port's synchronizer first stages, chain 39's scan output), lvs (129 shorts, 2 open nets) | parasitics (the 2 open nets); drc and routing had not finished (185 of 517 deck windows) when this page was written |

CI's layout branch ran on a clean clone of `8f243a2` (the code of this
page) with an empty home folder and passed: the tile routed with no
violation and was proved equal to its RTL, the cluster placed exactly as C21
and, after its 12 minutes of routing, left 3,241 router violations, and the
routed-slack check found every miss listed. Its function checks ran after it
on `d34cbb7`: the cluster's bench (16 of 16) and mutants (28 of 30, 19 of 20)
passed, and the tile's bench (15 of 15) and mutants (28 of 30, 20 of 20) passed.

The project's own checks of `make signoff` (`scripts/signoff/`) ran one by
one on the routed T23 tile and the cluster of the local CI run of `a966215`
(C17c, routed for 12 minutes), and `make signoff-scripts-bad` failed on every
planted fault: scan shift and the four-state reset passed, the SLVT share
read 21.9%, the grid note 1.94% at worst, and flat timing -207.0 ps setup and
-339.8 ps hold at SS in the functional mode. None ran on C21.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,197 routed in T23) and the cluster's own logic to 43,042
(C21, with the SRAM groups' copies of the write words), 374,498 synthesized
cells in all, 12% over the plan. Routing brings the cluster's own logic to
133,503 cells, about 31,000 of them hold buffers (C21).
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

- Cluster timing: -403.5 ps at SS after routing (C21). The worst classes are
  the transfer registers into the transmit queues, the import registers and
  the observe unit, then the link and load ports into their queues. The tree
  step inserts about 20,000 hold buffers, many on input ports whose minimum
  delay is 0 against registers clocked about 620 ps after the clock port,
  where the 5% derates on the uncommon clock path reach 60 ps; at SS that
  padding takes about 115 ps from the ports' setup. The repair on the
  global route's parasitics made setup worse in every run (C18, C20, C21)
  and overfilled the route in C22, and is still in the route step.
- Cluster routing: 523 router violations in C21, most in the exchange at
  the spine centre and 31 where port pins lie on the grid's M5 and M6
  straps. Routed cells are 38.6% SLVT in the cluster's own logic.
- Cluster placement spreads by about 130 ps between small changes (C18 +9.2
  ps, C19 -126.7 ps, C21 -5.6 ps), so single runs do not judge a change.
- Tile timing: -14.5 ps at SS in sign-off on import word ports (T23s); a
  change of the result branches' clock (T24) read worse in sign-off and was
  taken back.
- Tile utilization: 51.7% (T22) against the specified 64% and 2.5:1. From
  57% up an earlier tile's crossbar wanted more M2 and M4 tracks than the
  outline has (record T20).
- Sign-off of C21: only its layout checks ran; the simulations (bench,
  coverage, mutants, gatesim, power, ir) did not run on it, and a whole run
  was stopped by the memory of builds beside it. The own checks (flat
  timing, grid note, scan shift, four-state reset) ran on the cluster of the
  local CI run of `a966215`, not on C21, and flat timing fails there.
- Coverage runs in the sign-off command (cluster 99.75% and 98.61%) but not
  in CI: a cluster coverage run takes about 60 minutes and 30 GB, and would
  not fit beside the bench and mutant builds.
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
- CI takes about 45 minutes against the aim of 30. `runs/signoff.csv` is
  not recorded, since no whole run passes.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
