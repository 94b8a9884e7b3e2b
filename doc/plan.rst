Floorplan and clocking plan
===========================

The cluster is eight copies of one hardened tile of five lanes, arranged in two
rows of four around a horizontal spine. The spine holds the 40 instruction
SRAMs in two rows, one row for each row of tiles, and between them the
exchange, sequencer, observe unit, MBIST, link queues and the load and result
paths. Every tile turns its pin edge to the spine, so the wide buses
(instructions in, results out, imports in) cross only the short distance
between a tile and its SRAM row. The behavior is in the specification and the
ports in the cluster interface.

This plan derives the sizes and margins of the layout. Where a layout run has
measured a figure, the plan gives the measured value and names the run as the
layout run records list it (tile runs T1 onwards, cluster runs C1 onwards, in
the Layout runs document). Bench runs are named by their ``+test`` argument.
Figures marked *estimate* have not been measured yet. Placement figures are
read at SS on an ideal clock with placement parasitics, so they are estimates
of the routed design too.

Tile outline
------------

The tile is placed at 64% utilization because the operand crossbar is bound by
wires, and at about 2.5:1 so that one long edge can carry all wide ports. We
fix the width at 180.0 um, which sets the column pitch below, and derive the
height from the synthesized area and the growth that placement adds (port
buffers, repair and taps), which T12 measured as 1.19.

.. list-table::
   :header-rows: 1

   * - Step, run T18
     - Cells
     - Area (um²)
   * - Synthesis
     - 36,476
     - 5,770
   * - Scan flops at their own size
     - 
     - 6,357
   * - Core, 3,313 sites x 246 rows
     - 
     - 11,883
   * - Placed
     - 48,592
     - 63.5% of the core

With a border of 0.54 um the core gives an outline of 180.000 x 67.500 um
(2.67:1). T19 places 47,164 cells at 62.0% in the same outline. The
bank-scheduled reads of T18 made the arbiter 8,000 cells smaller, so the outline lost 4.3 um of height at the same width and moved
from 2.51:1 to 2.67:1. SLVT cells are 13.9% of the placed cells.

This outline does not route. On the tile of 3f7d2b4 (T17b, 63.2%) the global
route overflowed on 60% of the die, all over the arbiter region, and a trial
at 50.6% without that region (T17c) routed cleanly. Making the tile route at
64% is the open point of the tile's floorplan (see Open points).

Tile pins and the spine port order
----------------------------------

Every port except the scan ports sits on the south long edge, on M5. The ten
scan and test ports have no functional timing and go on the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Pins on the spine edge (``instr`` 320, ``result`` 160,
       ``import_word`` 64, ``cfg_*`` 38, ``instr_valid``, ``hold_req`` 2,
       ``hold``, ``clk``, ``rst_n``)
     - 588
   * - M5 tracks along 180 um at 0.048 um
     - 3,750
   * - Tracks under the M5 power straps (*estimate*)
     - about 170
   * - Tracks needed at one pin every second track
     - 1,176 (a third of the free tracks)

The order of the pins along this edge is written once, in
``floorplan/spine_order.tcl``, and the tile's pin placement and the cluster's
SRAM and pin placement both read it. Lane ``k``'s SRAM (16.72 um wide) is
centred in the ``k``-th fifth of the tile's width, and lane ``k``'s 64
``instr`` pins lie directly over it, so each SRAM word travels straight up to
its tile. For the 180 um tile the SRAMs start at 9.64, 45.64, 81.64, 117.64
and 153.64 um from the tile's left edge. The ``result`` and ``import_word``
pins lie in the gaps between the SRAMs, where the exchange cells sit, and the
control pins (``hold_req``, ``hold``, ``clk``, ``rst_n``, ``cfg_*``) lie in the
two middle gaps. The lower tiles are mirrored about the x axis (MX), which
keeps the left-to-right order, so one order serves both rows.

Cluster outline
---------------

The width is set by four tiles and three channels. The column pitch is the
narrowest whole number of M7 strap pitches (9.6 um per net) that leaves at
least 2 um between tiles, so that every placement sees the same M7 crossings
over its M6 supply pins. For the 180 um tile this is 182.4 um (19 x 9.6 um),
with a channel of 2.4 um. The first column sits at x = 12.288 um, so the M7
centres lie 2.448 um (VDD) and 7.248 um (VSS) from every tile's west edge, in
both orientations.

.. list-table::
   :header-rows: 1

   * - Width, runs C4 to C10
     - um
   * - West end (link queues, ``clk`` entry)
     - 12.288
   * - Three column pitches and the last tile
     - 3 x 182.4 + 180.0
   * - East end, rounded up to the 0.192 um track grid
     - 12.384
   * - Cluster
     - 751.872

A fakeram_256x64 is 16.72 um wide and 42 um tall, with all its pins on M4
along its west edge and the read data in the 18 um at one end of that edge.

.. list-table::
   :header-rows: 1

   * - Height, south to north, run C18
     - um
   * - Port strip along the south edge
     - 6.48
   * - Lower tiles
     - 85.32
   * - Channel, lower SRAM row, central band, upper SRAM row, channel
     - 4.32 + 42 + 55 + 42 + 4.32
   * - Upper tiles
     - 85.32
   * - Register strip along the north edge
     - 6.48
   * - Cluster, with the SRAM rows and tiles on their track and row grids
     - 331.56

The die is therefore 751.9 x 331.6 um. The central band was 18.5 um high
until run C17c, where the exchange's wires overfilled the global route on
11% of the die around the centre. The band is set by those wires, not by
cell area: 40 um still overflowed on 8% of the die and 55 um on none (C18).
The SRAMs of the upper row are mirrored (MX) and those of the lower row are
placed R0, so the read-data end of every SRAM faces its tile. Each row holds
20 SRAMs, 83.6 um of every tile's 180 um.

The cluster's own logic came to 73,086 cells after repair in C12, 51.7% of
them SLVT. The spine is bound by wires and by the SRAM rows, not by cell area.
With eight tiles of T19 (13.9% of 47,164) the whole design is at about 20.0%
SLVT, under the 28% limit. The load and result ports on the
south edge reach the spine over the lower tiles on M7, and the links enter at
the spine's east and west ends.

Timing across the tile boundary
-------------------------------

The tile is timed alone with the budgets below, counted from the mean clock
arrival at the registers, and the whole cluster is then timed flat with the
tiles' timing views. At 0.952 ns one percent is 9.52 ps, and every check
subtracts a setup uncertainty of 30 ps.

.. list-table::
   :header-rows: 1

   * - Tile port
     - Dir
     - Width
     - Budget
     - Cluster share
     - Tile share
   * - ``instr``, ``instr_valid``
     - in
     - 320, 1
     - input delay 35%
     - 333 ps
     - 619 ps
   * - ``hold_req``
     - out
     - 2
     - output delay 80%
     - 762 ps
     - 190 ps
   * - ``hold``
     - in
     - 1
     - input delay 50%
     - 476 ps
     - 476 ps
   * - ``result``
     - out
     - 160
     - output delay 88%
     - 838 ps
     - 114 ps
   * - ``import_word``
     - in
     - 64
     - input delay 65%
     - 619 ps
     - 333 ps
   * - ``cfg_*``, ``rst_n``
     - in
     - 38, 1
     - input delay 50%
     - 476 ps
     - 476 ps

The cluster's placed timing set ``result`` at 88%, and C12 set
``import_word`` at 65%. The two ``hold`` budgets follow from the hold loop
below. The tile's bank write gates do not wait for ``hold`` (bank writes of
the held X word repeat during a hold, which changes nothing visible), so in
the tile ``hold`` reaches only clock gate enables, 52 of them in T20q. Both
``hold_req`` bits come from flops, which the placer may set beside the
arbiter rather than at their pins, since F's flag ends at the first of them.
In T19 such a flop at its pin with an x6 port buffer drove the pin at 79 ps.

``instr``. The SRAM's clock-to-output is 218 ps in the kit's model, which is
typical only, so we add 10% (240 ps). The read data then needs a buffer and
about 20 um of wire to the tile pin, about 60 ps, so the word arrives at about
300 ps (*estimate*). The tile keeps 589 ps after the uncertainty for F, which
only registers the word and flags a bank with three or more distinct reads.
The rest of the arbiter works in D from the registered word. ``instr_valid``
comes from a register copy of the fetch-valid flag for each tile, which
splits the way from lane 0's SRAM to the far tiles (about 620 um in C13o) into
two cycles, and placement puts each copy where both legs fit.

``hold``. The hold is a register at the spine centre, with copies beside it
that share its next value, one for the tiles and one for each other group of
loads. Its next value is the OR of the tiles' 16 request bits and the cluster's
conditions, picked by the register's own output (specification, section
Register banks, arbiter and hold). The loop therefore takes two cycles. In the
first, a request leaves its tile by 20% of the period and crosses up to 380 um
to the centre. In the second, ``hold`` leaves the centre early, reaches every
tile by 50%, and the tile uses the other half to fan it out to its clock gate
enables.

.. list-table::
   :header-rows: 1

   * - Cycle, point on the loop
     - Arrival (ps)
     - Required (ps)
   * - First, the far tile's ``hold_req`` at its pin
     - 79 (T19)
     - 190
   * - First, the far request at the spine centre
     - 404 (C13o)
     - 
   * - First, the next value at the centre registers, after the OR and
       select
     - about 465 (*estimate*)
     - 922
   * - Second, ``hold`` at the far tile's pin
     - about 350 (*estimate*)
     - 476
   * - Second, ``hold`` at the last of the tile's clock gate enables
     - 693 (T20q)
     - 755

The first cycle has more than 400 ps to spare. In the second, the copy for
the tiles starts at its register's clock-to-output, about 50 ps, and crosses
up to 380 um at the 0.7 ps per um that C12's request showed (147 to 381 ps
over about 330 um), which brings ``hold`` to the far tile at about 350 ps. In
the tile, the gates' clock arrives 167 ps before the registers' mean (T20q),
so the enables need ``hold`` by 952 - 167 - 30 = 755 ps. T20q takes 217 ps
from the pin to the last enable, gate setup included, since it missed by
223.8 ps with ``hold`` at 80%. At 50% the last enable sees ``hold`` at
693 ps, 62 ps early. The other copies drive
the SRAM groups' address selects and gates and the spine's units, each a path
from a register at the centre that has the whole cycle less its gate's early
clock.

Exchange. A lane result takes two cycles to its destination. In T it leaves
the tile's result flop, crosses up to 380 um to the spine centre and loads one
of 40 transfer registers of 32 bits there. In E the owner's select picks it
from the transfer and head registers through a 48:1 AND-OR into the
destination. The transfer and head registers, the E-stage selects, the observe
registers, the hold registers and the cycle counters are set down in the band
between the SRAM rows within 100 um of the spine centre, next to the
multiplexers.

.. list-table::
   :header-rows: 1

   * - Cycle, path
     - Needs (ps)
     - Has (ps)
   * - T, result flop to the tile pin
     - 114
     - 114 (88%)
   * - T, up to 380 um to the transfer register, at 1.0 to 1.4 ps per um (C12)
     - 380 to 532
     - 808 after the uncertainty
   * - E, transfer register through the AND-OR to a destination at the centre
     - about 540 to 690 (*estimate*)
     - 922
   * - Next cycle, import register to the tile's ``import_word`` pin
     - 
     - 619 (65%)

The tile keeps 114 ps for ``result``, 84 ps after the uncertainty. The result
flops sit in notches at their pins, sized with their port buffers, and hold the
result as its complement, so each pin is driven by the flop's QN through the
port buffer. In T19 the worst result pin meets by 17.7 ps. T then has about
270 ps to spare even at the slowest wire that placement has read. For E, C13o
read the whole way from the result flops to the exchange registers at the
centre in one cycle, missing by up to 211 ps (about 1,130 ps from the clock).
Taking off the tile's 114 ps and the wire to the centre, and adding 50 ps of
clock-to-output, leaves 540 to 690 ps for E.

The import registers are left free for placement to put between the
multiplexers and their tile, so that the rest of E and the next cycle share
the way out. With the import registers at the centre, C13o read their paths
to ``import_word`` at -87 to -151 ps against 50%, which is 56 ps to -8 ps
against 65%. A short move toward the tile closes that leg from E's spare
time. Each bit of an import word feeds all 20 operand registers, so the import
words skip the operand crossbar and join at the last gate before each operand
register, where a registered select per word and slot waits for them. In T19
the fan-out across the tile takes about 160 ps and the last two gates about
115 ps, and the worst bit meets by 7.0 ps. Each import word and observe pair
loads through a clock gate opened by the owner's load outside a hold.

The link transmit words take the same way. Their push into the edge transmit
queue in E starts at the transfer registers and carries the AND-OR and up to
about 375 um to the queue at the die's end, without the way from the tile.

Other spine paths. Each tile takes the core reset from a register beside it,
and the FORCE copies do the same, so the reset synchronizer's output has a
whole cycle to reach the eight tiles. MBIST keeps each SRAM group's compares,
fail bits, their clear and an any-fail bit beside the group, and register
reads of the fail bits come from a registered copy, so no MBIST path crosses
the spine in one cycle.

Clocks
------

``clk`` enters on the west edge at the height of the spine. Its trunk runs on
M6 to the spine centre (about 375 um), since M7 runs vertically, and the tree branches there to the
eight tiles, the two SRAM rows and the spine logic. The hold and transfer
registers sit beside that branch point, and both cycles of the hold loop and
of the exchange, like the SRAM-to-tile paths, start and end below it, which
keeps their uncommon clock paths short. Each tile's ``clk`` pin
is driven early by the tile's own insertion delay, taken from its timing view,
so that the tile's registers and the spine's registers see the clock at the
same mean time. Clock gating is per tile, with ``test_mode`` as the test
enable of every gate.

The trees behind the cluster's clock gates are built first, and the root
tree after them, so that it takes the time behind each gate as that gate's
insertion delay, as it does the tiles' own. Built in one step (C17), the
gated trees ended up to 620 ps after the tiles' clock pins. The SRAMs hang on
the root tree, which may clock them early, since their read data must reach
the tiles and the sequencer in the first third of the cycle while their
inputs come from registers beside them. In C18 the trunk takes 240 ps, the
cluster's registers see the clock at 620 ps on average (10% to 90% within
615 to 640 ps), the tiles' pins at 380 to 392 ps ahead of their own 210 to
260 ps, and the SRAMs at 560 to 593 ps. The tile's own tree (T17b) has 238.6
to 280.6 ps of insertion and 42 ps of skew.

``reg_clk`` enters on the north edge and drives only the register side, about
80 flops in the north strip. The request and acknowledge levels cross to the
core through two-flop synchronizers in the receiving domain. The captured
payload and the read data are held stable by the handshake while they are
read, so those paths get a maximum delay instead of a false path. The request
and the read data get one core period (952 ps), which is tighter than either
receiving clock needs. The payload into the
core gets two core periods less 104 ps, because the core reads it only at the
second edge after its request synchronizer's first flop has taken the
request, and the 104 ps cover the skew between the two trees.

In the shift mode ``clk`` and ``reg_clk`` both run at 100 MHz through the same
pins and trees. Every chain stays in one clock domain, so no shift path crosses
between the clocks.

Power
-----

VDD and VSS bumps alternate on a 50 um checkerboard. Bump ``(i, j)`` sits at
``(25 + 50i, 25 + 50j)`` um and is VDD when ``i + j`` is even, and a bump is
placed where its 16 um pad fits on the die. Over 751.9 x 267.8 um that gives
15 x 5 = 75 bumps, 38 VDD and 37 VSS, so each VDD bump serves about
5,300 um². The column pitch of 182.4 um does not match the bump pitch, so each
of the eight placements sees the bumps at a different offset, which the
cluster's mesh absorbs.

Peak power
~~~~~~~~~~

The peak workload has every lane issuing every cycle on random vectors and
every SRAM reading each cycle. Its activity comes from the bench's
``+test=peak`` run, traced to SAIF over 384 cycles of steady issue, from 32
cycles after the run starts and with no hold. The ports and registers of each
tile and of the cluster take the traced activity, and the power analysis
propagates it through the rest of the netlist. Registers toggle 0.23 times
per bit and cycle in the tiles and 0.34 in the cluster.

.. list-table::
   :header-rows: 1

   * - Part, on the clock-tree stages of 3f7d2b4
     - Basis
     - mW at peak
   * - Tiles
     - 8 tiles, 53.3 to 54.4 mW each
     - 431.6
   * - Cluster logic
     - 3,792 flops
     - 61.0
   * - SRAMs
     - 40 x 1.5 mW
     - 60.0
   * - Total
     - 
     - 552.6

At 1.25 times peak this is 691 mW, or 1.10 A at 0.63 V. Propagation treats the
inputs of each gate as independent and gives about 16% of the tile's gate
outputs more than one transition a cycle, which a cycle-based workload never
shows, so these figures are high. The sign-off command's power check, which
simulates the final netlist, will replace them.

Drop budget
~~~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times peak. The drops of the two
levels add, so the cluster takes 2.0% and the tile 1.0%. Static drop is linear
in current, so at the peak power itself, which is what the analysis runs, the
limits become 1.6% for the cluster and 0.8% (5.04 mV) for the tile. The
cluster's drop is taken at the tile's supply pins, and the grid note adds the
tile's own drop for each placement.

The tile's analysis feeds its grid where the cluster's M7 columns (19 VDD and
18 VSS) cross its M6 straps, 482 points, and takes the peak run's activity.
On the tile's clock-tree stage of 3f7d2b4 the worst drop is 6.6 mV (1.05%) on
VDD and 6.5 mV on VSS, over 0.8% only at two local spots (145 of 53,791 pins
over 5.04 mV on VDD, 18 on VSS). Halving the M5 strap pitch to 2.7 um took
36 to 45% off the drop in a trial, for twice the M5 tracks.

The cluster drops 11.6 to 18.4 mV at the tile pins against its 10.08 mV,
worst at the centre M6 strap of the upper tiles. On a die 267.8 um tall the
upper tiles (y = 189.5 to 261.4 um) have one bump row across them (y = 225),
while the lower tiles have the rows at 25 and 75 um, and a row at 275 um does
not fit. Doubling the M7 straps' width and halving their pitch took 30% off in
a trial, which is not enough alone. The worst placement in the grid note is
``u_tile_1`` on VDD at 30.8 mV (4.89%) at 1.25 times peak, and all 16
placement rails are over 3% (own grid note on the clock-tree stages of
3f7d2b4). The die of C18, 331.6 um tall, has the upper tiles at y = 239.8
to 325.1 um under the bump rows at 275 and 325 um, and the lower tiles under
those at 25 and 75 um, as the taller band moved them.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Straps
   * - cluster
     - M9, M8
     - vertical, horizontal
     - 1.6 um wide, VDD and VSS pairs at 10 um, placed so that two straps of
       each net lie under every 16 um bump pad
   * - cluster
     - M7
     - vertical
     - 0.544 um wide, 9.6 um per net, crossing every tile's M6 pins at the
       same places in all placements
   * - cluster
     - M6, M5, M2, M1
     - 
     - in the spine's standard-cell areas, M6 0.288 um every 5.376 um and M5
       0.12 um every 4.32 um per net, M5 straps every 2.16 um over the SRAMs'
       M4 rails
   * - tile
     - M6
     - horizontal
     - 0.576 um wide, 5.4 um per net, the tile's supply pins
   * - tile
     - M5
     - vertical
     - 0.216 um wide, 5.4 um per net
   * - tile
     - M1, M2
     - horizontal
     - followpins on every row

The tile's M5 straps were first kept sparse because the bank read ports, the
operand crossbar and the bypass loop need the same M5 tracks. At 0.12 um every
10.8 um per net the drop was 2.4%, so T8 and T9 moved them to the width and
pitch above.

Scan
----

Full scan runs in both domains, and every chain belongs to one clock domain.
The cluster has 40 scan ports, so the tile keeps four chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops per chain
   * - 4 per tile, 32 in all
     - ``scan_in[4t+c]``
     - about 2,000 (8,050 scan flops in T15)
   * - 7 on the cluster's ``clk`` flops
     - ``scan_in[38:32]``
     - about 770 (about 5,400 flops with the transfer, head, hold, reset and
       MBIST registers, *estimate*)
   * - 1 on the ``reg_clk`` flops
     - ``scan_in[39]``
     - about 80

A tile chain takes about 20 us to load at 100 MHz. The cluster's own chains
are held to 1,500 flops (15 us), which leaves them room to grow. Chains are
stitched by location after placement, and none ends on the first stage of a
synchronizer. No run has stitched them yet, so the lengths above are counts of
flops, not of stitched chains.

Workload sizing
---------------

The testbench's throughput workload must fit the 256 words per lane with its
copies, and keep every lane issuing in at least 85% of cycles. The 40 lanes
give 10,240 instruction slots per pass. A gate takes one slot, and every value
that crosses a tile, and every primary input that a tile reads, takes one copy
instruction in the receiving tile. The import word itself is loaded by the
owner lane's exchange select and costs no slot.

.. list-table::
   :header-rows: 1

   * - Sizing
     - Planned
     - Seed 1
   * - Gates, 1 to 4 inputs each (2.5 on average)
     - 6,000
     - 6,080
   * - Edges
     - about 15,000
     - 15,052
   * - Cut edges between tiles
     - about 1,600 (10 to 12%)
     - 1,579 (10.5%)
   * - Copies, input copies included
     - about 1,700
     - 1,697
   * - Instructions, per lane
     - 7,800, 195
     - 
   * - Words per lane after scheduling
     - about 205
     - 207

A value with several readers in one tile is copied once. The schedule
stretches the 195 instructions per lane by the input start-up (a vector word
is usable five words after its select), the tail of the critical path and the
slots left idle where no ready gate fits the bank ports. That leaves about 50
words of margin below 256. With the drain of seven cycles per pass a lane
issues in about 88% of the cycles (*estimate*), and ``+test=throughput``
reports the share of the lane that issues least. The copies of seed 1 need
about 8 import loads per issue cycle, half of the 16 import words.

Open points
-----------

* The tile does not route at 64% (T17b): the arbiter region gathers the
  specifier bits of all five lanes, and only M2 to M5 carry signals.
* The D and T stages and the registered hold have not been placed yet, so
  the margins of the hold loop and the exchange above are estimates from
  C12, C13o and T20q.
* The transfer and head registers add about 1,540 flops to the band around
  the exchange, where C12's global route already overflowed.
* Static drop is over 3% in every placement at the peak run's activity, and
  the upper tiles have only one bump row across them.
* The cluster's detailed route stops with about 108,000 violations (C11c),
  since the placement overflows.
