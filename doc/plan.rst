Floorplan and clocking plan
===========================

The cluster is eight copies of one hardened tile arranged in two rows of four
around a horizontal spine. The spine holds the 32 instruction SRAMs in two
rows, one row for each row of tiles, and between them the exchange, sequencer,
observe unit, MBIST, link queues and the load and result paths. Every tile
turns its pin edge to the spine, so the wide buses (instructions in, results
out, imports in) cross only the short distance between a tile and its SRAM row.
The behavior is in the specification and the ports in the interface document.
This plan derives the sizes and margins of the layout from the cell estimates
and the ASAP7 platform data. Figures marked *estimate* rest on cell counts
before synthesis or on the typical-only SRAM model, and are replaced by the
measured figures at the end.

Tile outline
------------

The tile is placed at 64% utilization because the operand crossbar is bound by
wires, and at about 2.5:1 so that one long edge can carry all wide ports. The
cell area comes from the unit estimates of about 38,000 cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Cell
     - Area (um²)
   * - Scan flops (banks 4,096, pipeline about 1,500)
     - 5,596
     - ``SDFHx1``, 0.365 um²
     - 2,040
   * - Bank clock gates
     - 128
     - ``ICGx1``, 0.262 um²
     - 34
   * - Other cells, average 0.10 um² (estimate)
     - 32,276
     - 
     - 3,228
   * - Total
     - 38,000
     - 
     - 5,301

At 64% the outline needs 8,283 um², which at 2.5:1 is 143.9 x 57.6 um. We
round the height to 216 rows of 0.27 um (58.32 um) and the width to a multiple
of 1.728 um, the common grid of the site (0.054 um) and the M5 and M7 track
pitches (0.048 and 0.064 um), so that the rows hold whole sites and the edges
fall on whole tracks. The outline is then 145.152 x 58.32 um
(8,465 um², 2.49:1), and the estimate fills 62.6% of it. The first synthesis
sets the final width on the same grid.

Tile pins and the spine port order
----------------------------------

Every port except the scan ports sits on the south long edge, on M5. The scan
ports have no functional timing and go on the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Pins on the spine edge (``instr`` 256, ``result`` 128,
       ``import_word`` 64, ``cfg_*`` 38, ``instr_valid``, ``hold_req``,
       ``hold``, ``clk``, ``rst_n``)
     - 491
   * - M5 tracks along 145.152 um at 0.048 um
     - 3,024
   * - Tracks under the M5 power straps (17 per net, 4 tracks each)
     - 136
   * - Free tracks
     - 2,888
   * - Tracks needed at one pin every second track
     - 982 (34% of the free tracks)

The order of the pins along this edge is written once, in
``floorplan/spine_order.tcl``, and the tile's pin placement and the cluster's
SRAM and pin placement both read it. The idea is that lane ``k``'s 64
``instr`` pins lie directly over the place where lane ``k``'s SRAM sits in the
spine, so each SRAM word travels straight up to its tile. An SRAM is 16.72 um
wide, which gives 348 tracks for its 64 pins. The ``result`` and
``import_word`` pins lie in the gaps between the SRAM groups, where the
exchange cells sit, and the control pins (``hold_req``, ``hold``, ``clk``,
``rst_n``, ``cfg_*``) lie near the middle of the edge, which keeps the hold
path short. The lower tiles are mirrored about the x axis (MX), which keeps
the left-to-right order, so one order serves both rows.

Cluster outline
---------------

The width is set by four tiles and three channels. The tile column pitch must
be a whole multiple of the cluster's M7 strap pitch, so that every placement
sees the same M7 crossings over its M6 supply pins. With the M7 straps at
10.24 um per net the column pitch is 153.6 um (15 straps), and the channel
between tiles is 8.45 um, within the 12 um limit.

.. list-table::
   :header-rows: 1

   * - Width
     - um
   * - Four tiles
     - 580.6
   * - Three channels
     - 25.3
   * - East and west ends (link queues, ``clk`` entry)
     - 2 x 12.0
   * - Cluster
     - 630

The height is set by the two tile rows and the spine. A fakeram_256x64 is
16.72 um wide and 42 um tall, with all its pins on M4 along its west edge and
the read data in the 18 um at one end of that edge.

.. list-table::
   :header-rows: 1

   * - Height, north to south
     - um
   * - Register strip along the north edge (22 rows)
     - 5.94
   * - Upper tiles
     - 58.32
   * - Halo, upper SRAM row, central band, lower SRAM row, halo
     - 2 + 42 + 29.42 + 42 + 2
   * - Lower tiles
     - 58.32
   * - Cluster
     - 240

The SRAMs of the upper row are mirrored (MX) and those of the lower row are
placed R0, so the read-data end of every SRAM faces its tile. The spine offers
about 48,000 um² for standard cells in the central band and in the gaps between
SRAMs. The cluster's own logic, about 40,000 cells with the exchange at 22,000,
needs under 10,000 um² of it. The spine is therefore bound by wires and by the
SRAM rows, not by cell area. The load and result ports on the south edge reach
the spine over the lower tiles on M7, and the links enter at the spine's east
and west ends.

Timing across the tile boundary
-------------------------------

The tile is timed alone with the budgets below, counted from the mean clock
arrival at the registers, and the whole cluster is then timed flat with the
tiles' parasitics. At 0.952 ns one percent is 9.52 ps.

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
     - 256, 1
     - input delay 35%
     - 333 ps
     - 619 ps
   * - ``hold_req``
     - out
     - 1
     - output delay 85%
     - 
     - 143 ps
   * - ``hold``
     - in
     - 1
     - input delay 65%
     - 476 ps after ``hold_req``
     - 333 ps
   * - ``result``
     - out
     - 128
     - output delay 80%
     - 762 ps
     - 190 ps
   * - ``import_word``
     - in
     - 64
     - input delay 50%
     - 476 ps
     - 476 ps
   * - ``cfg_*``, ``rst_n``
     - in
     - 38, 1
     - input delay 50%
     - 476 ps
     - 476 ps

``instr``. The SRAM's clock-to-output is 218 ps in the kit's model, which is
typical only, so we add 10% (240 ps). The read data then needs a buffer and
about 20 um of wire to the tile pin, about 60 ps, so the word arrives at about
300 ps (*estimate*), inside the 333 ps. The tile keeps 589 ps after the 30 ps
setup uncertainty for the per-bank read flags and the pass count, which is
why the read schedule itself is derived at the start of R rather than in F.

``hold``. The path starts at a tile's ``hold_req`` flop, runs to the OR at the
spine center, and returns to every tile, where ``hold`` gates all pipeline
registers. The outer tile's control pins are 230 um from the spine center
along x and 59 um along y, so the path has about 578 um of wire. ``hold_req``
leaves the tile at 15% of the period and ``hold`` must arrive at 65%, which
gives the cluster a window of 476 ps.

.. list-table::
   :header-rows: 1

   * - Part of the cluster share
     - ps
   * - 578 um on M6 and M7 with repeaters, 50 ps per 100 um at SS (*estimate*)
     - 289
   * - OR of eight ``hold_req`` and the cluster's own hold flop, two levels
     - 40
   * - OCV of 5% on the clock branches below the spine center, about 250 ps
       on each side
     - 25
   * - Setup uncertainty
     - 30
   * - Total
     - 384

This leaves about 90 ps. The margin depends on the common clock path. The
``clk`` trunk runs to the spine center before it branches, so launch and
capture share everything above the branch point. Inside the tile the 333 ps
carry ``hold`` to the enables of every pipeline register and bank write
gate.

``result``. The result flops sit at the tile pins and need about 90 ps of the
tile's 190 ps. The cluster's 762 ps carry the exchange, up to about 600 um of
wire from the outer tile to the far end of the spine and a 40:1 multiplexer
(*estimate* 300 ps and 150 ps), with room to spare.

``import_word``. The import registers sit next to their tile, so the cluster
needs little of its half. The tile's half carries the operand crossbar, as for
a bank read port.

Clocks
------

``clk`` enters on the west edge at the height of the spine. Its trunk runs on
M7 to the spine center (about 300 um), and the tree branches there to the
eight tiles, the two SRAM rows and the spine logic. The hold path, the exchange
and the SRAM-to-tile path all start and end below that branch point, which
keeps their uncommon clock paths short. Each tile's ``clk`` pin is driven early
by the tile's own insertion delay, taken from its timing model, so that the
tile's registers and the spine's registers see the clock at the same mean time.
Clock gating is per tile, with ``test_mode`` as the test enable of every gate.

``reg_clk`` enters on the north edge and drives only the register side, about
100 flops in the north strip. The request and acknowledge levels cross to the
core through two-flop synchronizers in the receiving domain. The captured
payload and the read data are held stable by the handshake while they are
read, so those paths get a maximum delay of one period of the receiving clock
instead of a false path.

In the shift mode ``clk`` and ``reg_clk`` both run at 100 MHz through the same
pins and trees. Every chain stays in one clock domain, so no shift path crosses
between the clocks.

Power
-----

VDD and VSS bumps alternate on a 50 um checkerboard. Bump ``(i, j)`` sits at
``(25 + 50i, 25 + 50j)`` um and is VDD when ``i + j`` is even. Over
630 x 240 um that gives 13 x 5 = 65 bumps, 33 VDD and 32 VSS, so each VDD bump
serves about 5,000 um². The tile pitch of 153.6 um does not match the bump
pitch, so each of the eight placements sees the bumps at a different offset,
which the cluster's mesh absorbs.

Peak power
~~~~~~~~~~

The peak workload has every lane issuing every cycle on random vectors and
every SRAM reading each cycle. For logic we take 0.64 uW per cell, the
exchange estimate of 14 mW for 22,000 cells, and apply it to every cell.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW at peak
   * - Tiles
     - 8 x 38,000 cells x 0.64 uW (*estimate*)
     - 194.6
   * - Cluster logic
     - 40,000 cells x 0.64 uW (*estimate*)
     - 25.6
   * - SRAMs
     - 32 x 1.5 mW
     - 48.0
   * - Total
     - 
     - 268

At 1.25 times peak this is 335 mW, or 479 mA at 0.7 V. Over a tile the current
density is 5.1 uA/um², so a VDD bump over the tiles carries about 26 mA.

Drop budget
~~~~~~~~~~~

The limit is 3% static drop per rail at 1.25 times peak. The drops of the two
levels add, so the cluster takes 2.0% and the tile 1.0%. Static drop is linear
in current, so at the peak power itself, which is what the analysis runs, the
limits become 1.6% for the cluster and 0.8% for the tile. The cluster's drop is
taken at the tile's supply pins, and the grid note adds the tile's own drop
for each placement.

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
     - 4 um wide, 12.5 um per net, about 64% of each layer. Under every bump
       column a VDD and a VSS strap lie inside the 16 um pad, so every pad
       lands on a strap of its own net.
   * - cluster
     - M7
     - vertical
     - 0.544 um wide, 10.24 um per net, crossing every tile's M6 pins at the
       same places in all placements
   * - cluster
     - M5, M6, M1, M2
     - 
     - in the spine's standard-cell areas as in the tile, M5 straps over the
       SRAMs' M4 rails
   * - tile
     - M6
     - horizontal
     - at least 0.6 um wide, 5.376 um per net, the tile's supply pins
   * - tile
     - M5
     - vertical
     - 0.12 um wide, 8.64 um per net, 4.5% of the M5 tracks
   * - tile
     - M1, M2
     - horizontal
     - followpins on every row

The tile's M5 straps are kept sparse because the bank read ports, the operand
crossbar and the bypass loop need the same M5 tracks. The estimate below shows
that the tile can afford it.

.. list-table::
   :header-rows: 1

   * - Segment, at 1.25 times peak (*estimate*)
     - mV
   * - Cluster mesh, spreading from a bump over 5,000 um² at 26 mA
     - 4.4
   * - Cluster M7 between M8 straps
     - 0.8
   * - Cluster vias from M9 to the tile's M6
     - about 1
   * - Cluster total, against 14 mV (2.0% of 0.7 V)
     - 6.2
   * - Tile M6 between M7 crossings
     - 0.2
   * - Tile M5 between M6 straps
     - 0.6
   * - Tile followpins between M5 straps
     - 0.4
   * - Tile vias
     - about 0.3
   * - Tile total, against 7 mV (1.0% of 0.7 V)
     - 1.5

Both levels keep more than half their share in reserve, which covers a hot
spot of twice the average density or a per-cell power twice our estimate.

Scan
----

Full scan runs in both domains, and every chain belongs to one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Flops per chain
   * - 4 per tile, 32 in all
     - ``scan_in[4t+c]``
     - about 1,400 (5,596 / 4)
   * - 7 on the cluster's ``clk`` flops
     - ``scan_in[38:32]``
     - about 530 (about 3,700 flops, *estimate*)
   * - 1 on the ``reg_clk`` flops
     - ``scan_in[39]``
     - about 100

No chain exceeds 1,500 flops, so a load takes at most 15 us at 100 MHz. A tile
chain has about 7% of headroom, so a synthesis that keeps more registers than
estimated may push it to the limit. Chains are stitched by location after the
first global placement, and none ends on the first stage of a synchronizer.

Workload sizing
---------------

The testbench's workload must fit 256 words per lane with its copies and
imports, and keep every lane issuing in at least 85% of cycles. We size it at
about 5,000 gates, with one to four inputs per gate (2.5 on average) and a
partition that cuts at most 15% of the edges between tiles.

.. list-table::
   :header-rows: 1

   * - Words per lane
     - Count
   * - Evaluations, 5,000 / 32
     - 157
   * - Copies, at most one per cut edge, 0.15 x 2.5 x 5,000 / 32
     - 59
   * - END
     - 1
   * - Issuing words and END
     - 217 of 256

At the 85% target the 216 issuing words may take at most 254 cycles per pass,
so the NOPs between dependent levels, the hold cycles and the drain at the end
of the pass share 38 cycles, and the program stays under 256 words. Imports
need no words of their own, because they ride on the exchange
select fields of the words that are there anyway. The 1,875 cut edges over 217
issue cycles need 8.6 import loads per cycle, 54% of the 16 import words. At
6,000 gates the same count gives 260 words, which does not fit.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Tile cells and utilization
     - 38,000, 62.6%
     - *to be filled in*
   * - Cluster cells of its own
     - 40,000
     - *to be filled in*
   * - Worst slack of the hold path, flat, SS
     - about 90 ps
     - *to be filled in*
   * - Peak power (``+test=peak`` activity)
     - 268 mW
     - *to be filled in*
   * - Worst drop per rail at 1.25 times peak, cluster plus tile, per
       placement
     - 1.1%
     - *to be filled in*
   * - Longest scan chain
     - about 1,400 flops
     - *to be filled in*
   * - Program words per lane of the throughput workload
     - at most 256, 217 of them issuing or END
     - *to be filled in*
   * - Smallest lane issue share
     - at least 85%
     - *to be filled in*
