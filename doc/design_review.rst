Design review
=============

The plan was checked before any design work by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across the tile boundary, the clock and power plans, and the design's own
hazards. Every finding below comes with the case that fails, and the fix is
now part of the specification and the plan. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word in tile 0 needs two R cycles while X works on the word before it.
       If X and the exchange go on, the result register moves ahead while the
       import words stand still, so a later import takes the wrong result and a
       link transmit register sends one word twice.
     - serious
     - A hold freezes every pipeline register of the cluster, X, the exchange,
       link pushes and pops, vector pops and the observe unit included. Only the
       conflicting tile's operand staging loads.
     - ``+test=conflict``, with up to eight passes, cross-tile imports, bypass
       and link sends in flight, checked against the model.
   * - R2
     - ``tx_ready`` falls and reaches the pins at 55% of the cycle. A hold cannot
       reach the far tiles in the same cycle (about 1,019 ps flat against
       952 ps), so the next word overwrites the one that was not taken.
     - serious
     - A two-entry transmit queue per direction, with the hold taken from its
       registered occupancy.
     - ``+test=link`` with random neighbor ``ready`` on both links, every word
       received once and in order.
   * - R3
     - The host starts a run before the first vector beat, or pauses
       ``load_valid``. An instruction imports a stale vector word and the detect
       mask is wrong without any error. Nothing said when a queue head is
       consumed.
     - serious
     - The cluster holds when a needed vector or link word is missing, decided
       a cycle ahead from registered state. Pop bits in the owning lane's word
       consume the heads.
     - ``+test=load`` with gaps in ``load_valid`` and a run started before any
       vector beat.
   * - R4
     - The kit's SRAM model ORs writes together and drives X while ``ce_in`` is
       low, so March C- fails on every SRAM and program reloads merge. MBIST
       could also start during a run, and its backgrounds leave END or NOP in
       every word.
     - serious
     - Our own behavioral model of ``fakeram_256x64`` in which a write replaces
       the word. Fetch-valid qualifies IR and ``hold_req``. RUN, MBIST and
       instruction beats are interlocked, refused commands set ERROR, STOP ends
       a run, and the program is reloaded after MBIST.
     - ``+test=mbist`` on RTL and on the final netlist, with one injected SRAM
       bit fault that MBIST must flag. ``+test=register`` checks that MBIST is
       refused during a run.
   * - R5
     - A core reset during the acknowledge phase of a register write. After the
       release the core sees the request high and its acknowledge low, and
       starts the run a second time.
     - serious
     - The register side drops its internal request as soon as it sees the
       acknowledge. An access caught before its acknowledge is carried out once
       after the reset.
     - ``+test=reset_core``, with a core reset in each phase of a register
       write.
   * - R6
     - ``load_ready`` is a flop with a synchronous clear and stays high through
       the cycle in which ``rst_n`` falls. The beat taken at the next edge is
       lost.
     - serious
     - Reset assertion is synchronized as well as release, and the handshake
       outputs fall one cycle before the state behind them is cleared.
     - ``+test=reset_core``, ``+test=reset_register`` and ``+test=reset_both``,
       each reset asserted in each cycle of a transfer on every port.
   * - R7
     - Two clusters each send six beats to the other before reading any. Each
       direction holds only its queue depth, so both clusters hold for good.
     - serious
     - A program rule bounds the unread beats per direction, the workload
       generator keeps it, and LINK_STALL flags a long hold with a full
       transmit queue.
     - ``+test=link`` at the rule's bound, and LINK_STALL seen set by a program
       that breaks the rule.
   * - R8
     - With ``instr`` arriving at 45%, the conflict count and the full read
       schedule in F miss the cycle by 50 to 150 ps at SS.
     - serious
     - ``instr`` input budget of 35%. F registers the entries each bank reads
       and whether any bank has three or more, each bank registers its own
       port selects, and each slot finds its port by comparing the banks'
       registered port addresses at the start of R (T18).
     - Placed timing of the tile at SS, in the tile's run record.
   * - R9
     - With ``hold_req`` out at 85% and ``hold`` in at 55%, the cluster has
       381 ps for about 595 um of wire, the OR and clock OCV, and misses by
       about 110 ps.
     - serious
     - ``hold`` input budget of 65%, the OR at the spine center routed on M6
       and M7, and the ``clk`` trunk run to the spine center before it
       branches.
     - Flat timing of the hold path after the first cluster placement.
   * - R10
     - The last observe pairs reach the accumulators two issue cycles after
       END's X, so a dump at END moves them into the next pass.
     - minor
     - The accumulators are copied and cleared in the issue cycle after END's
       O stage.
     - ``+test=observe``, whose last word's pair differs.
   * - R11
     - At two lanes per tile there are 24 exchange destinations but only 16
       lanes to own them.
     - minor
     - At two or three lanes the freed specifier bits give each lane a second
       select. The specification has the ownership table for each lane count.
     - The specification's table. No build at two lanes is planned.
   * - R12
     - The instruction depth had no budget. 6,000 gates over 32 lanes take 73%
       of the words before any copy or import.
     - minor
     - The workload is sized at about 5,000 gates, 217 of 256 words with
       copies, as derived in the plan.
     - ``+test=throughput``, whose program must fit.
   * - R13
     - The tile's drop along its M6 straps between the cluster's M7 crossings
       differs with the placement, and neither level's analysis sees it (1 mV
       at 20 um spacing, 6 mV at 50 um).
     - minor
     - The tile column pitch is a multiple of the M7 strap pitch, and the
       tile's own analysis feeds its grid at those crossings.
     - The grid note, per placement.
   * - R14
     - The exchange estimate is low. 768 bits of 40:1 multiplexing with select
       and broadcast buffering come to about 22,000 cells rather than 12,000,
       and about 14 mW at peak.
     - minor
     - None to the design. The first synthesis measures it, and the plan is
       corrected from the measurement without padding or cutting function.
     - The cell count per unit of the first synthesis.

Checked and found sound in the same pass: the one-cycle bypass, distinct-read
counting per bank, bank reads after an X write, field widths at four and five
lanes, unit counts and port widths, the tile area at 2.5:1 and 64%, the
cluster's width and spine height, tile pins against free M5 tracks, scan chain
lengths, the exchange and SRAM-to-tile timing, and a register reset alone.

Second review
-------------

A second pass over the plan, with the specification written, worked the
pipeline and the protocols through their corner cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - A word needs several R passes while the word ahead of it waits in X.
       If each pass loads the operand registers, the operands of the word
       frozen in X change under it, and so do its outputs and the bypass.
     - serious
     - A staging register per operand slot keeps the reads of the earlier
       passes. All 20 operand registers load together in the issue cycle that
       ends the hold.
     - ``+test=conflict``.
   * - R16
     - Two clusters exchange words, and in each the send and the receive that
       waits for the neighbor's reply sit at the same address. Both receives
       find empty queues and hold, which also freezes both sends, so the link
       queues stay empty for good.
     - serious
     - The program rule puts every such send at a lower address than the
       receive. LINK_WAIT flags a long hold with a needed receive queue empty.
     - ``+test=link`` with two clusters in a loop.
   * - R17
     - The next pass starts before the last pass's observe pairs have been
       dumped and then waits for vectors. A host that sends the next vectors
       only after it has the result waits for ever, with the result held in
       the accumulators.
     - serious
     - After END nothing is fetched until END's pairs have been accumulated
       and dumped (the drain).
     - ``+test=load`` with a host that waits for each result before it sends
       more vectors.
   * - R18
     - A core reset arrives while the register side is finishing an access
       that it has seen acknowledged. The reset clears the read data before
       the capture, and the access completes with wrong data.
     - serious
     - The captured payload and the read data have no reset, and the minimum
       core reset outlasts the register side's capture and the release of its
       request.
     - ``+test=reset_core``.

Changes after the first synthesis
---------------------------------

A third pass checked the plan, the specification and the interface after the
move to five lanes, the later budgets and the changes to the hold, the links
and the resets. It worked each point through at ``LANES = 5``, with the
geometry of the placed tile and the cluster floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The plan still described four lanes: 491 spine pins instead of 587,
       32 SRAMs and 48 mW instead of 40 and 60 mW, a 153.6 um column pitch,
       the 65% and 80% budgets, 1,400-flop tile chains and a workload divided
       by 32 lanes. The specification refers to the plan, so the documents
       contradicted each other.
     - serious
     - The plan is rewritten for five lanes, with the measured figures of the
       layout runs and the name of the run behind each.
     - The plan, runs T15 and C4.
   * - R20
     - A 182.4 um column pitch is not a whole number of 10.24 um M7 pitches,
       so the M7 crossings over the tiles' M6 pins would shift by 1.92 um from
       column to column, and the tile's drop analysis would hold for two of
       the eight placements only.
     - serious
     - None needed. The M7 straps are at 9.6 um per net, and
       182.4 = 19 x 9.6, so every column sees the M7 centres at 2.448 um
       (VDD) and 7.248 um (VSS) from its west edge. The plan now states the
       9.6 um pitch.
     - Cluster floorplan from C4 on, and the tile's feed points in T15.
   * - R21
     - A write to PASSES is captured, and ``reg_rst_n`` falls before the core
       has seen the request. The interface said such an access is not carried
       out, yet the internal request stays high until the fourth ``reg_clk``
       edge after the pin falls, the core sees it within a few ``clk`` edges,
       and PASSES changes. An access captured just after the pin fell behaves
       the same.
     - serious
     - The interface says that an access captured before the register side's
       internal reset clears its request is carried out exactly once, and
       that one not captured by then is not carried out.
     - ``+test=reset_register``, which writes PASSES at ten phases of a
       register reset. It still accepts the old or the new value, so it does
       not yet tell the two outcomes apart.
   * - R22
     - A program pushes an east beat in every issue cycle to a neighbor that
       keeps ``tx_ready`` high. With two transmit entries and the occupancy
       counted before the cycle's departure, the whole cluster holds in one
       cycle of three. The interface and the hold-condition list also
       disagreed on which occupancy counts.
     - minor
     - The transmit queue has three entries, and the hold sees the link
       occupancy before the cycle's arrival or departure, so neither
       ``rx_valid`` nor ``tx_ready`` reaches the hold in its own cycle and a
       streamed link runs at full rate. The program rule becomes six beats.
     - ``+test=link``, with random neighbor ``ready`` and valid and a
       loopback within the rule. The rate of a streamed link is not measured
       yet.
   * - R23
     - At 88% the tile keeps 114 ps for the ``result`` path, 84 ps after the
       setup uncertainty, less than the path takes.
     - minor
     - The result flops and their port buffers are sized and kept in the
       notches at the pins, and the worst result pin meets by 17.7 ps (T19).
     - Tile placed timing, runs T15 and T16a.
   * - R24
     - The reset text predated the handshake change. The 25 ns register reset
       held by 2.1 ns, not the stated margin, and as counted did not prove
       the figure. A register access seen by the core at the first or second
       ``clk`` edge after ``rst_n`` falls is carried out at the third by the
       running logic, and no phase covered it. An instruction beat taken at
       the third edge was written at the fourth, the first clearing edge, and
       the text left open whether it lands.
     - minor
     - The register reset length counts four ``reg_clk`` edges (20 ns) to
       the clear of the internal request. The interface judges the phase of a
       register access at the third ``clk`` edge that samples ``rst_n`` low,
       and states that an instruction beat accepted at that edge is written
       into its SRAMs, whose contents survive the reset. Since the load
       port registers each beat before the write, a beat accepted at the
       third edge is cleared with the port and writes nothing, as R40 states.
     - ``+test=reset_core``, ``+test=reset_register``, ``+test=reset_both``.
   * - R25
     - A tile holds about 8,000 flops, so each of its four chains holds about
       2,000, over the plan's limit of 1,500 flops per chain.
     - minor
     - The limit applies to the cluster's own chains. The tile chains hold
       about 2,000 flops and load in about 20 us at 100 MHz, as the plan now
       states, and the 40 scan ports stay.
     - Scan flop count of T15. The chains are not stitched yet.
   * - R26
     - The host writes LOAD_PTR with lane pair 20 and sends an instruction
       beat. The interface did not say whether the beat is written, dropped
       or flagged, nor how the pointer advances.
     - minor
     - The interface states what the RTL does: the beat is accepted, writes
       no SRAM and advances the pointer, which goes on at pair 0 after
       address 255.
     - No bench run yet. ``+test=load`` covers the wrap from pair 19 only.
   * - R27
     - The workload sizing still divided by 32 lanes, so it gave 217 words
       per lane instead of 173 at 5,000 gates, and wrongly ruled out
       6,000 gates.
     - minor
     - The plan sizes the workload at 6,000 gates over 40 lanes, as the
       workload generator does, about 205 words per lane.
     - ``+test=throughput``, whose smallest lane issue share is 89.1%.

Changes after the first routes
------------------------------

A fourth pass checked the bank-scheduled reads, the import words joined at
the operand registers with the later ``hold`` and ``import_word`` budgets, the
exchange registers at the spine centre behind clock gates, the MBIST compare
per SRAM group, the split cycle counters, the register payload bound, and a
taller die for the bump rows. It used the tile after its clock tree (built
from T19) and a cluster placement with the 67.5 um tile. The counter read at
``0x0000FFFF`` to ``0x00010000``, the rank rule against the pass count, the
slot-to-port match, the import OR, the observe dump with the clock gates, a
hold arriving while a gate's enable changes, MBIST fail bits after a start,
the payload bound's proof and the ``rst_n`` false path were worked through and
found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - ``hold`` at 80% cannot be met after the tile's clock tree. The 17
       ``hold`` loads are clock gate enables, and the gates' clock arrives
       about 129 ps before the registers' mean (133.2 against 262.0 ps), so
       even with no logic in the tile the enable misses by 19.4 ps, and with
       the real fan-out by 163.3 ps. At 72% the cluster missed instead (C12),
       so no split of the budget closes the loop: it needs about 143 ps out of
       the tile, 660 ps in the cluster and 210 ps in the tile.
     - serious
     - The registered hold below: the tile decides its passes in a D stage
       and sends two request flags for the next cycle, and ``hold`` is a
       register at the spine centre, in at 50%.
     - Tile timing after the tree at SS, flat timing of the loop.
   * - R29
     - ``import_word`` at 65% and ``instr`` at 35% meet at placement but miss by
       159 and 163 ps after the tree, because every tile input had a minimum
       delay of 0 and hold repair padded them (131 ps and 92 ps of buffers).
     - serious
     - The tile's SDC gives ``instr`` at least 5%, ``hold`` 4% and
       ``import_word`` 3% as earliest arrival, which the cluster delivers by
       construction, and hold on these paths is repaired on the cluster side.
     - Tile setup at SS and hold at FF after the tree, flat hold at FF. Not
       yet run with the new minimums.
   * - R30
     - The link transmit queues still sit at the die's ends. A far result
       crosses at least 575 um through the central multiplexers into the
       east queue in one cycle, and a cluster placement reads -189 ps on 186
       ends into ``u_east_transmit``.
     - serious
     - The T stage below: the exchange multiplexers read only the transfer
       registers at the centre, so the push into the edge queue starts at a
       register, and the queue and its full-rate argument stay as they are.
     - ``+test=link`` with random ``ready`` and a measured streaming rate;
       flat timing of the transmit paths.
   * - R31
     - The MBIST compares are local, but the clear of the fail bits, the fail
       bits into MBIST_PASS and the fail bits into the read data still span
       the spine in one cycle; a cluster placement reads -23, -169 and
       -39 ps on them, and nothing tests that MBIST_PASS includes the last
       compare.
     - minor
     - A clear per SRAM group, a registered any-fail bit per group and a
       registered copy for register reads, with the counts of R37.
     - ``+test=mbist`` with a fault armed only for the last read.
   * - R32
     - The taller die proposed for the bump rows puts all its growth in the
       spine, so the lower tiles keep one bump row inside and each tile to
       centre leg grows by 11.9 um (about 23 ps on the hold loop).
     - minor
     - Put about 9.2 um of the growth under the lower tiles and 14.6 um in the
       band, so that rows 25 and 75 lie over the lower tiles and rows 225 and
       275 over the upper ones. The die is not changed yet.
     - The grid note per placement on the new outline. Open.
   * - R33
     - The plan gave the read data one receiving period while the SDC bounds
       it at 952 ps, still said the design had no SLVT share left, and R15
       counted 16 operand registers at five lanes.
     - minor
     - The plan now states one core period for the request and read data and
       about 20% SLVT from T19 and C12, and R15 says 20 operand registers.
     - The sign-off sdc check, the SLVT share script.

A registered hold and a two-stage exchange
------------------------------------------

R28, R30 and R31, and the placement misses of the exchange, the fetch-valid
flag and the core reset, led to a change of the pipeline. The tile gains a D
stage between F and R, and its ``hold_req`` becomes two flags for the next
cycle, one for an issue cycle and one for a held cycle. ``hold`` is then a
register at the spine centre that picks between them. The cluster gains a T
stage that captures every lane result beside the exchange, so that E reads
only registers at the centre. A fifth pass read only the requirements, the
plan, the specification and the proposed change, and worked the request
flags for every mix of tiles in passes, back-to-back conflicts, a last pass
meeting a cluster hold, the first cycles of a run, the drain, queue pops and
arrivals at T and E, resets during a hold, MBIST and the budgets of every
path that the change moves.

The hold requests against the pass states in every mix of tiles, the pattern
of back-to-back two-pass words, the run start, the drain of seven cycles with
``1 + P(a+8)`` issue cycles per run, the dependency distances (bypass ``a+1``,
bank ``a+2``, import ``a+4``), the transmit queue at full rate, the core reset
with the tiles one clock late, the register reset, the MBIST clear and the
scan chain lengths were found sound. The recomputed budgets close with
margin on the hold requests into the centre register (+341 ps), the
registered hold to the tiles (+58 ps at 50%), the transfer registers
(+480 ps), the exchange multiplexers, the import words (+274 ps at 65%) and
the link transmit words (+133 ps).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - The change said that the hold requests never depend on ``instr`` in
       their own cycle. They do: a word that needs two passes, in F at
       ``k+1``, must set ``hold_req[0]`` at the end of ``k+1`` so that the
       centre register raises ``hold`` for its second pass, and with only
       the D word's flag the word would leave R after one pass. The F cone
       from ``instr`` to the flag is the tile's old worst path (T18 -18 ps,
       T19 -41.6 ps), when the fetch-valid flag qualified every slot first.
     - serious
     - F computes only the flag (present bits, three or more per bank, OR
       over the banks) into an internal register, with fetch-valid and the
       op decode applied last, and ``hold_req[0]`` is that register or one
       multiplexer of flops, at 80% out. A further stage in front of the flag
       was weighed and not taken, since it costs an eighth drain cycle per
       pass.
     - Tile placement at SS, the F path; ``+test=conflict`` with two-pass
       words right after one-pass words in every tile.
   * - R35
     - Head registers that keep their value under ``hold`` are stale after
       a hold. The east receive queue is empty, the E word selects its head,
       a beat arrives in the held cycle and counts a cycle later, and E then
       reads the head that was loaded before the beat came. A vector beat
       counts from the cycle after it is accepted, so the vector head must
       already hold it then.
     - serious
     - The head registers load in every cycle, held or not, with the head
       of the next cycle. An entry stays in storage until it is popped, so
       queue depths and the ``rx_ready`` rule are unchanged, and the vector
       head takes an arriving beat directly when its queue is empty or its
       last entry is popped in that cycle.
     - ``+test=link`` and ``+test=load`` with beats arriving while the word
       that needs them waits.
   * - R36
     - The change said that link and result beats leave one cycle later. E
       moves from F+3 to F+5, so they leave two cycles later relative to
       the word's fetch.
     - minor
     - The interface and the model use two.
     - ``+test=link``, ``+test=observe``.
   * - R37
     - The MBIST counts were left to the RTL.
     - minor
     - The specification derives them: the last compare at ``c+2562``, the
       group's any-fail bit at ``c+2563`` and MBIST_PASS at ``c+2564``, so
       MBIST_BUSY is high for 2,564 cycles.
     - ``+test=mbist`` with a fault armed only for the last read.
   * - R38
     - Fetch-valid copies beside each tile's SRAM group may miss: from lane
       0's SRAM, whose clock can come 99 ps late, to the near end of tile 3's
       or tile 7's group is 547 to 640 um, 676 to 954 ps against 922.
     - minor
     - Each copy is placed on the way to its tile, about 450 um from lane 0,
       by the placer's timing weights; the SRAM clocks hang on the register
       tree (C14).
     - Cluster placement at SS, the fetch-valid paths.
   * - R39
     - Throughput, sizing and power were not derived again. Two more drain
       cycles alone take the smallest lane share from 89.1% to about 88.3%,
       before the schedule stretches for the later imports, and the change
       adds about 1,800 cluster flops.
     - minor
     - The generator schedules imports at distance four and counts seven
       drain cycles; the throughput run measures the share.
     - ``+test=throughput``; the grid note.

Registers ahead of the control fan-out
--------------------------------------

Placement of the registered hold (run C16) left control paths that cross the
die in one cycle. The instruction load is the one whose fix is seen at the
ports, so it has a row of its own here. The other fixes (the pass compare a
cycle ahead, head candidates kept beside the queues, the queue-use flags one
stage earlier) change no port's behaviour, and a side-by-side simulation
against the earlier RTL over every bench test found no difference at any
port. This change has not had a review pass of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - ``load_valid`` arrives at 45% of the period and reached the write and
       next-address registers of all eight SRAM groups in the same cycle,
       up to 99 ps late at placement (C16).
     - serious
     - The load port registers each accepted beat with its address, and the
       address registers write it a cycle later. The interface now gives the
       write two cycles after the beat, LOAD_EMPTY low in both, RUN and
       MBIST refused in both, and a beat accepted at the third edge of a core
       reset cleared with the port.
     - ``+test=load`` and the reset runs load programs through the new
       path; the exact cycles of the write, LOAD_EMPTY and the refusals are
       not timed by the bench. Run C17.

Registered vector beats
-----------------------

Sign-off timing of the routed cluster (C24, with the routed T27 tile's views)
missed setup by 212.8 ps at SS, and every failing end of the functional mode
began at an input port. The worst class ran from ``load_valid`` and
``load_data`` through the vector queue's write and head selection into 768
queue flops and the exchange's vector head, inside the 55% of the period that
the port leaves. This change is after the RTL freeze, and its reason is that
report.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - ``load_valid`` and ``load_data`` reached the vector queue's entries,
       its two head candidates and the exchange's vector head in the cycle in
       which a beat moved, 212.8 ps late at SS in sign-off (C24).
     - serious
     - The load port registers a vector beat and pushes it in the next
       cycle. ``load_ready`` counts the registered beat with the queue, so
       four beats are still held at most, and a beat counts for the hold two
       cycles after it moves. The staging words load in every cycle.
     - ``+test=load`` (gaps in ``load_valid``, a run started before any
       vector beat, a full queue) and ``+test=throughput``; sign-off slack on
       the next layout.
