# husavik-sp evaluation cluster

One evaluation cluster of a logic-simulation accelerator, in ASAP7 at 1.05 GHz.
A compiler levelizes a gate netlist into one instruction stream per lane, and
each instruction evaluates one gate of up to four inputs on 32 test vectors
packed in a word. The cluster is eight hardened tiles of five evaluation lanes
(40 lanes), one 256 x 64 instruction SRAM per lane, an exchange crossbar
between the tiles, two neighbor links, an observe unit that accumulates
per-vector detect masks for fault simulation, memory BIST and a register port
on its own clock.

![Cluster of run C34, routed, drawn by flow/cluster/picture.tcl: eight tiles in two rows, the two SRAM rows and the 55 um band of the spine between them, and the M7 wires that reach the spine centre from the south and north ports](doc/cluster_routed.png)

The routed tile of run T27 is in `doc/tile_routed.png`, drawn by
`flow/tile/picture.tcl`.

The tile is **signed off**: the whole sign-off run of T27 (the tile flow of
b3769e2) ends in SIGNOFF PASS, 27 checks, with setup +8.5 ps at SS and hold
+5.3 ps at FF. T28 and T29, the same flow rebuilt from synthesis at 6963034
and at 5b06d45, have T27's figures, and their whole sign-off runs end in
SIGNOFF PASS too. The cluster is **not signed off**. Its newest layout, C34,
routes clean; sign-off's timing checks read setup -24.6 ps at SS on 217
ends, every one from east_tx_ready or west_tx_ready into the transmit
queues, with TT, shift mode and hold met (+6.8 ps at FF), and its
electrical check passes in both modes. The crossings check fails on the raw
resets, which reach the register port and the clock-gate enables through
the synthesized test-mode bypass of their synchronizers. Both misses are
listed. The last whole sign-off run of the cluster is C24t's, on the RTL
before the registered vector beats. RTL freeze is declared from 63b512d
(see the specification, "RTL freeze"); 0007183 names its reason.

## Targets and results

Figures name their run; `runs/README.rst` lists every run with its commit,
and each record gives the reports' lines. The tile of this page is T29,
built from synthesis by the tile flow of 5b06d45; T27 (the flow of b3769e2)
and T28 (6963034) are earlier builds of the same flow with the same
figures. The cluster of this page is C34: the RTL of 0007183 with the
constraints of 5b352f5, laid out by the cluster flow of d96b877 on T29's
routed views with the flow's own settings (`make cluster-final
cluster-gds`, as CI runs it), and read in sign-off with T29's views and
GDS. Its stages up to routing are C33's, which repeat exactly; its ECO
stage then sizes up the one repeater that broke a slew limit (record
C34). Layout figures are the flow's own extraction unless a row names the
sign-off command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 0.952 ns, setup and hold met at SS and FF in both modes | tile in sign-off: met, setup +8.5 ps at SS, hold +5.3 ps at FF, both modes (T27; T28 and T29 with the same figures); cluster in sign-off: setup -24.6 ps at SS on 217 of 21,535 ends (TNS -1.9 ns, all from east_tx_ready or west_tx_ready into the transmit queues), TT and shift mode met, hold +6.8 ps at FF, the tiles' minimum period met (C34, as C33); the cluster flow reads -25.8 ps at SS on 204 ends with hold met (C34, as C33) | T27, T29, C34 |
| Placed timing, both levels | no worse than -48 ps at SS | tile +1.8 ps; cluster -7.0 ps (C24), -19.2 ps (C23), with a spread of about 130 ps between small changes (C19) | T22, C24 |
| Lane issue share on the bench workload | at least 85% | 87.83% | bench `+test=throughput` in the local run of CI's function checks on 0007183, and in C24t's whole run (af04b3c) |
| Mutants caught | 85% of 30, 70% of 20 in control | tile 28 of 30 and 20 of 20 (mutants passed in T27's and T29's whole runs); cluster 27 of 30 and 19 of 20 on the RTL of 0007183 (28 of 30 before; mutants also passed in C24t's whole run) | local run of CI's function checks on 0007183, T27, T29, C24t |
| Coverage | 90% of lines and branches | cluster 99.75% of lines (791 of 793), 98.61% of branches (284 of 288) on the RTL of 0007183 (99.5% and 98.3% by the design's own bench alone), and coverage passed in C24t's whole run on the frozen RTL; tile 100% and 100% | `signoff run --only coverage` on 0007183 (as CI runs it), C24t, T27, T29 |
| Tile outline | about 2.5:1 at 64% | 180.0 x 85.32 um (2.11:1) at 51.7% placed; from 57% up an earlier tile did not route | T22, record T20 |
| Channels between tiles | at most 12 um | 2.4 um, column pitch 182.4 um = 19 M7 strap pitches | C24, C34 |
| Tile routing | routed, no violation | 0 router violations; sign-off routing, lvs and drc passed (T27, and T29's whole run; T26e: one drc fault where the router's M1 met a cell pin, gone with the route from M2 up) | T27, T29 |
| Cluster routing | routed, no violation | 0 router violations after the flow's own router calls, the ECO stage and fill (C34); sign-off routing, drc (517 of 2,584 windows), lvs and macros passed on C34 | C34 |
| SLVT share | at most 28% of cells | 19.3% of all placed cells, the eight tile copies included (own check, 111,821 of 579,687); tile 19.0% (T29); the cluster's own routed netlist 26.6% of 111,364 cells, 20,494 of them hold buffers | T29 with C34 |
| Static drop at 1.25 x peak | 3% per rail, every placement (tile 0.8%, cluster 1.6% at peak) | grid note: worst 2.64% (16.7 mV, VSS, u_tile_1) at 408.6 mW, no rail of the 8 placements over 3% (T23 with C23); sign-off ir: cluster 1.03% on VDD and 1.27% on VSS at its peak run of 254.0 mW (C34; C28: 0.99% and 1.24%), tile passed (T29) | own grid note on T23 with C23, C34, T29 |
| MBIST and scan shift on the final netlist | pass | gatesim passed on the tile's routed netlist in T29's whole run; the cluster's 12 tests (MBIST among them) passed gatesim on C34's routed netlist, from three random starts and all ones; scan shift passed through all 4 tile chains (8,345 flops) and all 40 cluster chains (74,468 flops) of T29 with C34 (own check) | T29, C34 |
| Equivalence of the routed netlist with the RTL | proved in CI | the equivalence checker proved T29's routed netlist in 193 s (`make tile-equivalence`, in the local run of CI's layout steps on 5b06d45) and C34's in 31 s (`make cluster-equivalence` on d96b877) against the RTL of 0007183; rtl and equiv passed in sign-off on C34 and on T29 | T29, C34 |
| Hand-off views (GDS, LEF, Liberty, SPEF, netlist) | built by make | tile: all by `make tile-final tile-gds tile-abstract`; cluster: GDS, netlist and SPEF of a routed layout without violation | T29, C34 |

## Sign-off

The sign-off command ran in full on the tile: T27 with `--record` passed,
and so did T28 (configuration of 7e4515e) and T29, the tile of C34, with
28 checks, the record check among them (configuration of 5b06d45). T29
passed again, with the same figures, on its GDS as written again from the
same database (record C34). On C34 the command ran in parts of its own,
each with `--only` and its own out folder, from a worktree of 6ed8f18 with
that commit's pending list: the timing checks, routing, drc, the other
layout and logic checks, and levels (record C34). The electrical check
passes in both modes. Routing, drc (on 517 of the die's 2,584 windows, as
the command draws them), lvs, macros, levels, gatesim, power (254.0 mW)
and ir passed. The function checks (bench, coverage, mutants, which read
the RTL alone) did not run on C33 or C34. The
cluster's rows of `runs/signoff.csv` still come from C24t's whole run.
Excerpts are in `runs/signoff/`.

| Level and run | Verdict | Passed | Open (listed) | Failed |
|---|---|---|---|---|
| tile, T29, two whole runs | SIGNOFF PASS | all 28 checks that apply: lock, rebuilt, placement, size, design, structure, grid, lvs, equiv, crossings, rtl, electrical, parasitics, corners, slack (+8.5 ps setup, +5.3 ps hold), bench (15 of 15), power (5.27 mW), routing, coverage, ir, drc, gatesim, mutants, exceptions, constrained, clocks, sdc, record | none | none |
| tile, T27 and T28 | SIGNOFF PASS | the same checks but record, with the same figures | none | none |
| cluster, C34, in parts | not signed off | lock, rebuilt, size, design, structure, equiv, rtl, placement, grid, macros, lvs, routing, drc (517 of 2,584 windows), electrical (13 of 13, both modes), parasitics, corners, constrained, exceptions, sdc, clocks, levels, gatesim (24 of 24), power (254.0 mW), ir (1.03% VDD, 1.27% VSS); slack 35 of 36 items (TT and shift setup, hold +6.8 ps at FF) | slack: setup -24.6 ps at SS on 217 of 21,535 ends (TNS -1.9 ns), all from east_tx_ready or west_tx_ready into the transmit queues; crossings: reset/rst_n, the raw resets through the synthesized bypass of their synchronizers | none; bench, coverage, mutants not run |
| cluster, C33, in parts | not signed off | lock, rebuilt, size, design, structure, equiv, rtl, placement, grid, macros, lvs, routing, drc (517 of 2,584 windows), parasitics, corners, constrained, exceptions, sdc, levels; slack 35 of 36 items; clocks in all its items | slack and crossings, as C34 | electrical: 2 pins of the test_mode buffer tree at 435.3 ps against the 320 ps slew limit at SS (record C33); clocks: only its two stale pending rows |
| cluster, C24t, whole run | SIGNOFF FAIL | 24: lock, rebuilt, size, structure, design, equiv, rtl, bench, placement, coverage, mutants, lvs, drc (517 of 2,584 windows), electrical, parasitics, corners, grid, constrained, exceptions, sdc, macros, routing, levels, goals | slack (setup -212.8 ps at SS), clocks (16 reg_clk pins over the 60 ps slew limit at TT), crossings | gatesim, power, ir: errors, their builds not finished within the hour |
| cluster, C28's routed netlist | gatesim, power and ir pass | gatesim (12 tests on the synthesized and on the routed netlist, three random starts and all ones each), power (211.8 mW at TT on the peak run), ir (0.99% on VDD, 1.24% on VSS, against 1.6%) | | |

The project's own checks of `make signoff` (`scripts/signoff/`), on T29
with C34: the SLVT share reads 19.3% (pass); scan shift through all 4 tile
chains and all 40 cluster chains (74,468 flops) and the four-state reset
pass; flat timing fails on setup only, -48.5 ps at SS in the functional
mode (TNS -9.1 ns), with hold +6.3 ps at FF, shift mode met, and +38.2 ps
setup and +38.0 ps hold across the tile boundary. The grid note (2.64% at
worst, 16.7 mV on VSS at u_tile_1, at 1.25 times the peak run's 326.9 mW)
last ran on T23 with C23. `make signoff-scripts-bad` ran on T29 with C34,
and each of its seven checks failed on its planted faults, the routed
check among them on a routed cluster that reads -54.8 ps at SS, which the
pending list of this commit refuses. No ECO or metal-change script falls
out of use with C34: its repeater is sized by the flow's own ECO stage.

CI's last recorded run, on 48ece34, passed in 8,017 s; it laid out the
tile first and the cluster on the routed tile's views with the flow's own
settings, as CI does now. CI's layout steps ran locally on 13d9ed9 in an
empty build folder (`make ci-layout`, 2,692 s): the tile flow (T29's
figures), the cluster flow from synthesis, whose final DEF is C34's to the
byte, the early sign-off and floorplan checks of both levels, both
equivalence proofs and the routed check, all passing. The function checks
and coverage were not run locally on this commit; the RTL and the bench
are those of CI's last run. The clean-clone run is CI's
own.

## Sizing

The sizing parameter `LANES` is 5. At the first synthesis (SS, LVT, flat) four
lanes gave 8 x 27,800 + 33,500 = 256,000 cells and five lanes
8 x 32,600 + 35,600 = 296,000, so five is nearest the planned 334,000. With
the D and T stages and the registered hold, the tile synthesizes to 41,432
cells (T22, 54,214 routed in T27 and T29) and the cluster's own logic to
43,088 (C33 and C34, with the SRAM groups' copies of the write words and the
registered vector beats), 374,544 synthesized cells in all, 12% over the
plan. Routing brings the cluster's own logic to 111,364 standard cells
(taps and fill not counted), 20,494 of them hold buffers (C34; C24: 124,717
and 34,195).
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
`scripts/compile_governor.sh`. CI lays out the tile first and the cluster
on the routed tile's views with the flow's own settings, as `make signoff`
reads them. `build/` holds every result; it is not committed.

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
| `scripts/` | workload generator, floorplan check, memory governor, the excerpt writer of `runs/signoff/`, and the own sign-off scripts in `scripts/signoff/` |
| `runs/` | table of runs and their records |

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Cluster timing: -24.6 ps at SS in sign-off (C34, as C33, 217 ends),
  every failing end from east_tx_ready or west_tx_ready into the transmit
  queues, which sat 250 to 273 um inland behind about 100 ps of repeaters
  in C30, whose figures C33 and C34 repeat.
  Fencing the transmit queues nearer their ports (C29, a trial) broke the
  route at the spine centre. The input port paths carry their 45% or 55%
  budget, and their capturing registers arrive before the port's reference
  register at SS and after it at FF, so hold bought at FF costs about twice
  as much at SS; the flow's hold repair reads these paths about 30 ps
  tighter at FF than sign-off, which the ECO stage takes back where setup
  misses.
- Cluster ECO stage: its removal of hold buffers and its repair on the
  routes run under the functional case analysis, and the step after them
  that mends slew and load limits on the nets held constant there
  (`flow/cluster/held_limits.tcl`) only sizes drivers up. A held net whose
  limit no size of its driver meets is named in the log and left, for
  sign-off's electrical check to find. The stage also runs without the
  flow's excluded cells: C34 carries 168 HB1xp67 cells and one each of
  INVxp67, NAND2xp67, NOR2xp67 and XOR2xp5, against 46 HB1xp67 after
  routing. Barring them in that stage read 0.9 ps worse at the worst end
  (trial C34b).
- Cluster routing: C34 routes clean with the flow's own settings, but the
  spine centre has stopped the router after small changes of placement
  before (88, 56 and 47 violations in three of the eight layouts since
  C26), so a change that moves the placement can break the route there.
- Cluster crossings: reg_rst_n still reaches the register port, and rst_n
  the clock-gate enables, in the netlist's structure with test_mode held at
  0, because synthesis builds each reset synchronizer's bypass multiplexer
  as an OA222 with a redundant term that keeps the pin connected; sign-off's
  crossings check follows the case analysis through gates and does not read
  false paths. The cure is a bypass that synthesis cannot rebuild, an RTL
  change after the freeze that has not been made.
- Cluster sign-off: no whole run of C34 is on record; its checks ran in
  parts, gatesim, power and ir among them, and bench, coverage and
  mutants are not on record for it; they passed in C24t's whole run and in
  CI on this RTL. The cluster's rows of `runs/signoff.csv` are C24t's.
- Flat timing (own check) misses setup by 48.5 ps at SS on T29 with C34,
  with hold met (+6.3 ps at FF) and +38.2 ps of setup margin across the
  tile boundary.
- Tile flow's reading: the flow's extraction reads -20.3 ps on the result
  ports of T27, T28 and T29, which sign-off passes;
  `tile_flow:slack:setup/func/SS` lists it for the routed-slack check. The
  grid note has not run on T27, T28 or T29.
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
  recorded run took 8,017 s against the aim of 30 minutes; the tile
  routes before the cluster starts, which lengthens the layout branch.
  Some bench files take up to 15 GB each in the compiler, so a memory
  governor (`scripts/compile_governor.sh`) pauses the newest compiler job
  of the coverage builds while less than 14 GB is available. The same sizes
  keep a whole cluster sign-off run from sharing the machine with the
  tile's: the first routing check of C33 beside the tile's run was ended by
  the kernel for memory at 20 GB, and C34's layout and logic checks at 26
  GB beside its timing and routing checks, and each ran again.

The tool notes, versions and the tool that runs each step are in
`tools/README.rst`.
