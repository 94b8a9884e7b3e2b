# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C23, routed, drawn by flow/cluster/picture.tcl: eight tiles in two rows, the two SRAM rows and the 55 um band of the spine between them, and the M7 wires that reach the spine centre from the south and north ports](doc/cluster_routed.png)

The routed tile of run T23 is in `doc/tile_routed.png`, drawn by
`flow/tile/picture.tcl`.

The design is **not signed off**. Both levels go from RTL through scan
stitching, clock trees, detailed routing and GDS. The tile routes without a
violation, and its whole sign-off run (T23s) passes 23 checks and misses
setup by 14.5 ps at SS on nine import-word paths; its bench, which that run
lost to a memory kill, passed on its own. The cluster (C23) routes with 151
router violations, all in the exchange at the spine centre, and its ports
now stay off the grid's straps. The sign-off command read C23 in three
runs, which together cover every check but bench and mutants (which CI runs
on the same RTL) and the simulations of the routed netlist (gatesim, power,
ir): setup -190.8 ps at SS, hold met in both modes at every corner, and,
in the exchange, 184 routing faults, 61 signal shorts in lvs and 8 drc
faults. RTL freeze is declared from 63b512d (see the specification, "RTL
freeze").

## Targets and results

Figures name their run; `runs/README.rst` lists every run with its commit,
and each record gives the reports' lines. The tile of this page is T23: the
tile flow committed here (a966215's, taken back to it in 3b98d7b), built by
the local CI run of a966215. The cluster is C23: commit 975f847, built on the
views and GDS of the routed T23 tile, and read by the sign-off command on
those views. Layout figures are the flow's own extraction unless a row names
the sign-off command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile in sign-off: setup -14.5 ps at SS on 9 of 16,928 ends (import word ports), hold +3.3 ps, shift mode met; cluster in sign-off: setup -190.8 ps at SS on 1,843 of 21,534 ends (the load port's valid into the vector queue), -8.1 ps at TT, shift setup -81.9 ps, hold met in both modes at every corner; the flow's extraction reads -354.2 ps at SS and hold -11.8 ps at FF (-30.7 ps in shift mode) | T23s, C23 |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -19.2 ps (C23), -5.6 ps (C21), with a spread of about 130 ps between small changes (C19) | T22, C23 |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` in the local run of CI's function checks on `d34cbb7` |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20; cluster 28 of 30 and 19 of 20 | local run of CI's function checks on `d34cbb7`, T23s |
| Coverage | 90% of lines and branches | cluster 99.75% of lines (788 of 790), 98.61% of branches (283 of 287); tile 100% and 100% | `make ci-coverage` on the frozen RTL (cluster), T23s (tile); in CI from a819150 |
| Tile outline | about 2.5:1 at 64% | 180.0 x 85.32 um (2.11:1) at 51.7% placed; from 57% up an earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C23 |
| Tile routing | routed, no violation | 0 router violations, sign-off drc passed | T23, T23s |
| Cluster routing | routed, no violation | no global-route overflow; 151 router violations, all in the exchange at the spine centre; no port pin on a supply strap since the ports are placed after the grid (C21: 523, 31 of them at pins on straps); sign-off drc found 8 faults there on 517 of 2,584 windows, lvs 61 signal shorts | C23 |
| SLVT share | at most 28% of cells | 19.3% of all placed cells, the eight tile copies included (own check, 113,482 of 586,621); tile 18.9%; the cluster's own routed netlist 26.5% of 118,434 cells, 29,124 of them hold buffers | T23, C23 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | grid note: worst 2.64% (16.7 mV, VSS, u_tile_1) at 408.6 mW, no rail of the 8 placements over 3%; tile in sign-off: ir passed | own grid note on T23 with C23, T23s |
| MBIST and scan shift on the final netlist | pass | tile: gatesim passed on the routed netlist, MBIST run included (T23s); scan shift passed through all 4 tile chains and all 40 cluster chains (74,467 flops) of C23; gatesim not run on C23 | T23s, own scan shift on C23 |
| Equivalence of the routed netlist with the RTL | proved in CI | tile proved in 151 s; cluster's routed netlist equal to the RTL in sign-off (rtl and equiv passed) | T23, C23 |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all by `make tile-final tile-gds tile-abstract`; cluster: GDS, netlist and SPEF of a layout with router violations | T23, C23 |

## Sign-off

The sign-off command ran in full on T23's layout (T23s); its bench, which
that run lost to a memory kill, passed in a run of its own on the same
RTL. On C23 it ran in three parts, since a single run does not fit the
machine's memory beside its own bench builds: the logic, layout, timing and
lvs checks with `--record`, drc on its own, and coverage as CI runs it. The
simulations of the routed cluster (gatesim, power and ir) did not run on
C23, and the bench and mutants ran in CI's function checks on the same RTL.
Excerpts are in `runs/signoff/`.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T23s | SIGNOFF FAIL | 23 checks, among them coverage, mutants, gatesim on the routed netlist, equiv, rtl, structure, crossings, placement, grid, routing, clocks, power, ir, drc, lvs; bench in its own run | slack (setup -14.5 ps at SS), record (no `runs/signoff.csv` row yet) | electrical and rebuilt on stale rows and feeds (mended since) |
| cluster, C23 at `975f847`, three runs | not signed off | coverage (99.75% of lines, 98.61% of branches), lock, rebuilt, size, structure, equiv and rtl (the routed netlist equal to the synthesized one and to the RTL), grid, placement, macros, electrical, corners, constrained, exceptions, sdc | slack (setup -190.8 ps at SS, -8.1 ps at TT, shift -81.9 ps, the tiles' minimum period -8.4 ps; hold met), clocks (port skew met; 21 clock pins over the 60 ps slew limit at TT, at most 76.7 ps), crossings (the register port's synchronizer first stages, chain 39's scan output), lvs (61 signal shorts in the exchange, no open), drc (8 faults in the exchange on 517 of 2,584 windows), routing (184 faults in 19 rules in the exchange, no open), levels (no passing whole run of the tile) | parasitics and record (on pending rows that are gone since; the run wrote `runs/signoff.csv`), goals (an error of the split run: its bound is on a bench figure) |

CI's layout branch ran on a clean clone of `8f243a2` with an empty home
folder and passed: the tile routed with no violation and was proved equal
to its RTL, the cluster placed exactly as C21 and, after its 12 minutes of
routing, left 3,241 router violations, and the routed-slack check found
every miss listed. Its function checks ran after it on `d34cbb7`: the
cluster's bench (16 of 16) and mutants (28 of 30, 19 of 20) passed, and the
tile's bench (15 of 15) and mutants (28 of 30, 20 of 20) passed. CI's flow
has changed since (975f847: ports after the grid, no setup repair on the
global route), f411dc6 (chain 39's scan ports on reg_clk in the functional
SDC) and runs coverage now. The early sign-off (sdc, constrained,
exceptions) and the floorplan check passed on C23's placement with that
SDC; the clean-clone run of this commit is CI's own.

The project's own checks of `make signoff` (`scripts/signoff/`) ran one by
one on the routed T23 tile with the routed C23: scan shift (40 chains,
74,467 flops) and the four-state reset passed, the SLVT share read 19.3%,
and flat timing failed with setup -151.4 ps at SS in the functional mode
(-44.3 ps across the tile boundary) and hold met (+0.3 ps at FF). The grid
note passed with 2.64% at worst (16.7 mV on VSS at u_tile_1, at 1.25 times
the peak run's 326.9 mW). `make signoff-scripts-bad` failed on every planted
fault when it last ran, on those earlier layouts.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,197 routed in T23) and the cluster's own logic to 43,042
(C21, with the SRAM groups' copies of the write words), 374,498 synthesized
cells in all, 12% over the plan. Routing brings the cluster's own logic to
118,434 standard cells (taps and fill not counted), 29,124 of them hold
buffers (C23).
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

- Cluster timing: -190.8 ps at SS in sign-off, -354.2 ps in the flow's
  extraction (C23). The worst classes are the load port's valid and data
  into the vector queue and the load port, the transfer registers into the
  observe unit and the transmit queues, and the exchange select's index into
  the import registers. The port paths carry their 45% or 55% budget, the
  logic and its repeaters, and hold buffers that the repair puts at the
  register's D pin for the short path from the data port through the same
  gate: in one path of C21's placement six of them took 200 ps at SS. Their
  capturing registers are clocked up to 76 ps before the mean arrival that
  the port budgets count from. The tree step's hold repair stops at its
  buffer limit (20,709 buffers); 29,124 of the routed netlist's 118,434
  cells are hold buffers.
- Cluster hold in the flow: the route step now pads only hold misses on the
  global route (without the setup repair that lost 133 to 227 ps there), and
  the detailed route's wires leave -11.8 ps at FF (-30.7 ps in shift mode);
  sign-off reads hold met on the same layout.
- Cluster routing: 151 router violations in C23, all in the exchange at the
  spine centre, where about 4,300 buffers of the setup repair crowd the
  exchange's 3,200 cells between x = 400 and 450 um; lvs reads 61 signal
  shorts there and drc 8 faults. No pin lies on a supply strap since the
  ports are placed after the grid.
- Cluster clocks: 21 clock pins of the reg_clk tree in the north strip over
  the 60 ps slew limit at TT (76.7 ps); the tree builder reports that tree's
  first net as long and slow.
- Cluster sign-off of C23: gatesim, power and ir did not run (their builds
  of the routed netlist need the machine to themselves). The crossings check still finds the register
  port's synchronizer first stages feeding more than their second stage, a
  design item under the freeze.
- Cluster placement spreads by about 130 ps between small changes (C18 +9.2
  ps, C19 -126.7 ps, C21 -5.6 ps, C23 -19.2 ps), so single runs do not judge
  a change.
- Tile timing: -14.5 ps at SS in sign-off on import word ports (T23s), which
  the cluster reads as the tiles' minimum period (-8.4 ps); a change of the
  result branches' clock (T24) read worse in sign-off and was taken back.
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
- CI: coverage now runs after the layout and function branches, which adds
  to CI's time (about 36 minutes before, against the aim of 30): the local
  run of `make ci-coverage` took 4,262 s for the cluster and 1,933 s for
  the tile, beside other runs. Some bench files take up to 15 GB each in the
  compiler, so a memory governor (`scripts/compile_governor.sh`) pauses the
  newest compiler job of the coverage builds while less than 14 GB is
  available.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
