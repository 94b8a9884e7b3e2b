Evaluation cluster specification
================================

The cluster is one evaluation engine of a logic-simulation accelerator. A
compiler levelizes a gate netlist and splits it into one instruction stream per
lane. Every instruction evaluates one gate of up to four inputs for 32 test
vectors at once, one vector per bit of a 32-bit word, so one pass over the
program simulates the netlist on 32 vectors. The main use is parallel-pattern
fault simulation for diagnostic dictionaries: a fault is injected by forcing
bits of one gate's result, and the observe unit accumulates a per-vector detect
mask, the pass/fail syndrome of the fault ("Exclusive Test and its Application
to Fault Diagnosis", section "Introduction: Definitions for Diagnosis").

The cluster holds eight tiles (``tile``, hardened once and placed as
``u_tile_0`` to ``u_tile_7``) of five lanes each, 40 lanes in all, one
256 x 64 instruction SRAM per lane, the exchange crossbar, two neighbor links,
the load and result ports, the observe unit, memory BIST and a register port
on its own clock. This document describes how the cluster works inside. What
a host, a neighbor or a testbench sees at the ports and registers, with the
register map and the commands, is given in the cluster interface document.

Sizes
-----

The sizing parameter ``LANES`` (lanes per tile) is 5, set in ``husavik_pkg``.
Everything below is written for ``LANES = 5``.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Tiles
     - 8
   * - Lanes per tile, global lanes
     - 5, 40
   * - Register banks per tile (16 entries x 32 bits)
     - 10 (``2*LANES``)
   * - Operand slots and bank read ports per tile
     - 20 (``4*LANES``)
   * - Instruction SRAMs (``fakeram_256x64``)
     - 40 (``8*LANES``)

Global lane ``g`` is lane ``g mod 5`` of tile ``g div 5``. Its SRAM is
``imem`` number ``g``.

Pipeline
--------

All lanes of all tiles run in lock step from one program counter. An
instruction passes through seven stages, four of them in the tiles. Latencies
are counted in issue cycles, which are the clock cycles in which ``hold`` is
low. The table follows word ``a``, which is in F at issue cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Issue cycle
     - Where
     - Work
   * - F
     - ``n``
     - cluster and tile
     - The SRAM word of each lane arrives with the fetch-valid flag. The tile
       registers the word and its valid flag, together with one bit that tells
       whether the word needs more than one R pass.
   * - D
     - ``n+1``
     - tile
     - From the registered word, the arbiter finds the entries that each bank
       reads, the number of R passes, the bypass matches against the word in R
       and the slot controls, and registers them for R.
   * - R
     - ``n+2``
     - tile
     - Bank read ports, the bypass and the import words fill the 20 operand
       registers through the operand crossbar, in one or more passes.
   * - X
     - ``n+3``
     - tile
     - Each lane evaluates its truth table, applies the force mask, writes its
       destination entry at the end of the cycle and loads its result
       register.
   * - T
     - ``n+4``
     - cluster
     - Every lane result is copied into its transfer register beside the
       exchange, and the queue heads that E will read are loaded into their
       head registers.
   * - E
     - ``n+5``
     - cluster
     - The exchange loads each destination register from the transfer or head
       register that its owner lane selects. Queue pops and link pushes take
       effect at the end of the cycle.
   * - O
     - ``n+6``
     - cluster
     - Each observe pair loaded in E is XORed and ORed into its detect
       accumulator.

A result of word ``a`` can be used:

* by word ``a+1`` of any lane of the same tile through the bypass,
* by word ``a+2`` and later from the register bank,
* by word ``a+4`` and later of any tile through an import word.

For example, lane 2 of tile 1 (global lane 7) evaluates a gate in the word at
address 20, and tile 6 needs the value. Import word 1 of tile 6 belongs to
global lane 13, so lane 13's word at address 20 selects code 7. The selects of
a word act on that word's own results, and the import word takes the value at
the end of E of word 20. The first word of tile 6 that can read it is at
address 24, while any lane of tile 1 can use it at address 21 through the
bypass.

Instruction word
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - op
     - 0 NOP, 1 EVAL, 2 EVAL with force, 3 END
   * - 61:46
     - tt
     - truth table
   * - 45:38, 37:30, 29:22, 21:14
     - src3, src2, src1, src0
     - source specifiers
   * - 13:9
     - dst
     - destination entry: bank ``2k + dst[4]`` of lane ``k``, entry ``dst[3:0]``
   * - 8
     - we
     - write the result to the destination entry
   * - 7:2
     - xsel
     - exchange select for the destination that this lane owns
   * - 1
     - pop link
     - pop the link receive queue that this lane owns
   * - 0
     - pop vector
     - pop the vector queue, if this lane owns it

A source specifier from ``0x00`` to ``0x9F`` names entry ``spec[3:0]`` of
bank ``spec[7:4]`` in the lane's own tile. ``0xF0`` and ``0xF1`` name import
words 0 and 1 of the tile, and ``0xFF`` marks a source as unused. An unused
specifier, like every other code, reads zero and needs no bank port.

A lane evaluates each bit ``i`` as
``result[i] = tt[{op3[i], op2[i], op1[i], op0[i]}]``. With op 2 the lane then
computes ``result = (result & ~force_mask) | (force_value & force_mask)`` with
its own force registers. EVAL and EVAL with force load the lane's result
register and, when ``we`` is set, write the destination entry. NOP and END
change neither. A word whose fetch-valid flag is low acts as a NOP, and its
xsel and pop bits act as "none".

The xsel and pop fields act in E whatever the op is, so a NOP word can move
data through the exchange.

Exchange
--------

The exchange reads only registers that stand beside it at the spine centre.
In T, each of the 40 lane results is copied from its tile's result port into a
32-bit transfer register, and the two receive queues and the vector queue load
their head registers with the head that E will read in the next cycle, which
takes that cycle's pops into account. In E, each destination picks its source
from these registers by a 6-bit select code.

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0 to 39
     - transfer register of global lane ``code``, which holds its result
   * - 40, 41
     - east receive head register, word 0 and word 1
   * - 42, 43
     - west receive head register, word 0 and word 1
   * - 44 to 47
     - vector head register, words 0 to 3
   * - 63
     - none
   * - 48 to 62
     - reserved, act as none

A code that acts as none loads no destination, pushes no transmit beat and
raises no hold.

The table below gives the destinations and their owners. Each global lane owns
at most one destination or one pop bit. The xsel fields of lanes 24 to 26 and
every field of lanes 27 to 39 are ignored, as are pop bits in every lane not
listed.

.. list-table::
   :header-rows: 1

   * - Destination
     - Owner (global lane)
   * - import word ``w`` of tile ``t``
     - ``2t + w`` (lanes 0 to 15)
   * - east transmit word 0, word 1
     - 16, 17
   * - west transmit word 0, word 1
     - 18, 19
   * - observe pair 0 faulty word, fault-free word
     - 20, 21
   * - observe pair 1 faulty word, fault-free word
     - 22, 23
   * - vector queue pop (bit 0)
     - 24
   * - east receive pop (bit 1)
     - 25
   * - west receive pop (bit 1)
     - 26

The receive and vector codes follow the lane results, so they move with the
lane count. At four lanes (32 global lanes) the ownership table holds as it
is, and lanes 27 to 31 own nothing. At three lanes (24 global lanes) the
specifiers shrink to 7 bits (96 entries), the four freed bits and the two
freed pop positions form a second 6-bit select, and the pops move to the
second select field of lanes 0 to 2. At two lanes (16 global lanes) lane ``g``
owns destination ``g`` with its first select and destination ``16 + g`` (for
``g < 8``) with its second, and the pops go to the second field of lanes 8 to
10. Only ``LANES = 5`` is built.

The destinations behave as follows.

* An import word loads when its owner selects a source, and keeps its value
  otherwise.
* A link transmit beat is pushed in E when the owner of word 0 or word 1 of
  that direction selects a source. A word whose owner selects none is sent as
  zero.
* An observe pair is loaded when its faulty-word owner selects a source. The
  fault-free word is then the fault-free owner's source, or zero if that owner
  selects none. The pair is accumulated in O.
* A pop removes the queue head at the end of E, after that cycle's selects have
  read it.

Register banks, arbiter and hold
--------------------------------

Each tile has ten banks of 16 entries x 32 bits, each with two read ports and
one write port. Lane ``k`` writes only banks ``2k`` and ``2k+1``. Every lane
may read every bank of its tile. Entries have no reset.

The arbiter decides in F only whether a word needs more than one R pass,
which is the case when some bank has three or more distinct reads. Only the
lanes whose op is EVAL or EVAL with force, in a word with fetch-valid high,
read their specifiers, so NOP and END lanes never cause a second pass. The
rest of the schedule is worked out in D from the registered word. Specifiers
that name the same entry are served by one read. The distinct entries of one
bank are ranked by entry number, and the entry of rank ``r`` is read in R pass
``r div 2`` on port ``r mod 2``. For example, a word that reads entries 9, 2,
4 and 2 of bank 0 reads entries 2 and 4 in pass 0 and entry 9 in pass 1. An
instruction whose busiest bank has ``m`` distinct reads needs
``P = max(1, ceil(m/2))`` R cycles, at most 8. Reads served by the bypass are
still counted, since F flags the word from its own specifiers alone.

We write ``e(n)`` for the condition that a tile's R word is in a pass before
its last in cycle ``n``, so a word needing ``P`` passes has ``e`` high for
``P-1`` cycles. The cluster's ``hold`` is high in cycle ``n`` exactly when
``e(n)`` is high in some tile or a cluster hold condition holds in cycle
``n``, and every tile and the sequencer apply it in that same cycle.

``hold`` is the output of a register at the spine centre. Each tile must
therefore give ``e(n+1)`` early in cycle ``n``, before the cluster knows
whether cycle ``n`` will issue. It has two request outputs, one for each
outcome, both driven from the tile's registers alone.

.. list-table::
   :header-rows: 1

   * - Output
     - High in cycle ``n`` when the R word of cycle ``n+1`` will be in a pass
       before its last, if
   * - ``hold_req[0]``
     - cycle ``n`` is an issue cycle
   * - ``hold_req[1]``
     - cycle ``n`` is held

If ``e(n)`` is low, ``hold_req[0]`` is the more-than-one-pass flag of the word
in D, and ``hold_req[1]`` is low because a held tile repeats its last pass. If
``e(n)`` is high, the cluster holds in cycle ``n`` anyway, and both bits tell
whether at least two passes remain after the current one. Neither bit
depends on the tile's inputs in cycle ``n``. The flag of the word in D is the
one that F worked out from ``instr`` in the cycle before, so the way from
``instr`` through the flag into the requests is part of the F stage.

At the end of cycle ``n`` the centre register loads, if ``hold`` is high, the
OR of every tile's ``hold_req[1]`` and of the cluster conditions prepared for
a held cycle, and if ``hold`` is low, the OR of every ``hold_req[0]`` and of
the conditions prepared for an issue cycle (section Cluster hold conditions).
Copies beside it share its next value, one for each group of loads. A second
register at the centre follows the same rule with the tiles' bits alone. It
is high exactly when some tile's ``e`` is high and drives CONFLICT_CYCLES.

While ``hold`` is high, every pipeline register of the cluster keeps its value.
F, D, R and X keep their words, the transfer registers keep their results,
and no result load, exchange load, link push or pop, vector pop, observe
accumulation or result dump happens. Traffic at the ports goes on. Link
receive beats and vector beats are accepted, the transmit queues and the
result queue send their heads, and register accesses are carried out. The
head registers always hold the heads that E will read next, so they take in a
beat that arrives during a hold. Besides them, only the hold registers, the
tiles' hold request flops and pass state, and the conflicting tile's staging
registers load during a hold. The operands read in a pass before the last are
kept in a staging register per slot, and all 20 operand registers load
together in the issue cycle that ends the hold, from staging or from the
crossbar. The operand registers that feed X therefore never change while X's
word waits, and X's outputs and the bypass stay valid through the hold.

The word in X writes its destination entry in every held cycle as well. The
value cannot change while X waits, and the only word that reads the entry in
that window is the word in R, which takes the bypass for it, so the repeated
write is invisible. It keeps ``hold`` off the bank clock gates.

A tile whose own passes end before the hold falls repeats its last pass until
it does. This is harmless, because bank contents, X outputs and import words
cannot change meanwhile.

Bypass
------

An operand that names the destination entry of the EVAL in X of the same tile,
with ``we`` set, takes that lane's X output instead of the bank port. D finds
these matches against the word in R, which is the word that will be in X. The
one-cycle loop is operand register, truth table, force mask, bypass, crossbar,
operand register.

Sequencer
---------

A run starts when a RUN command is accepted. If that happens in core cycle
``c``, RUNNING is set from cycle ``c+1`` and word 0 is in F in cycle ``c+2``.
Words are executed in address order. A pass ends at the first address whose
word in global lane 0 is END, and the other lanes' words at that address
execute normally. If no word of lane 0 is END, the address wraps from 255 to 0
and the pass goes on.

After END, no valid word is fetched until END's observe pairs have been
accumulated and dumped (the drain). With END in F at issue cycle ``n``, the
dump is the issue cycle ``n+7``, right after END's O stage, and word 0 of the
next pass is in F at ``n+8``. Each pass therefore costs seven issue cycles on
top of its words, and a run of ``P`` passes whose END sits at address ``a``
has ``1 + P(a+8)`` issue cycles with RUNNING set. RUN_CYCLES ends at that
number plus HOLD_CYCLES. For example, a program of ten words (END at address
9) run for three passes without a hold ends with RUN_CYCLES at
``1 + 3 x 17 = 52``.

During a run the SRAMs are enabled in every cycle, held cycles and the drain
included. In an issue cycle the address pins carry the next address. During a
hold they carry the address of the word in F, so that word is read again. In
the drain the SRAMs read the word after END and then address 0, with
fetch-valid low. While the sequencer is stopped, the same address and write
registers carry the instruction writes of the load port and the operations of
the memory test.

The pass number counts from 0 in every run and is 16 bits wide. At every dump
the sequencer compares it with the current value of PASSES, and the pass whose
number equals PASSES - 1 modulo 65,536 is the last, so PASSES = 0 gives 65,536
passes.

A STOP carried out while RUNNING is set sets STOP_PENDING from the next cycle,
and the first dump with STOP_PENDING set is the last one of the run.

RUNNING stays set through the drain and the dump of the last pass, and falls
at the edge that ends that dump cycle. STOP_PENDING is low from the same edge
on. A run ends only at a dump, so a run that is held for good, or whose
program has no END in lane 0, can be ended only by a core reset.

Cluster hold conditions
-----------------------

Each condition raises ``hold`` in the cycle in which the stated stage would
otherwise act. The vector and dump conditions are exact functions of the
state at the start of that cycle (the occupancy of the vector queue, the free
entries of the result queue, the word in E, the dump flag and the pair
enables), so a beat that enters or leaves one of these queues during a cycle
counts from the next cycle. The two link conditions use the occupancy at the
start of the cycle before, with that cycle's own pop or push.

* E of a word that selects a vector word, or pops the vector queue, while the
  vector queue is empty. A vector beat is registered at the load port in the
  cycle after it moves and enters the queue at the end of that cycle, so it
  counts for this condition two cycles after it moves.
* E of a word that selects a word of a receive queue, or pops it, while that
  queue is empty. A beat that arrives through the port counts for this
  condition two cycles after it moves, so that ``rx_valid`` never reaches the
  hold in the cycle it arrives.
* E of a word that pushes a transmit beat while that transmit queue is full.
  A beat that leaves through the port frees its entry for this condition two
  cycles after it leaves, so that ``tx_ready`` never reaches the hold in the
  cycle it arrives.
* The dump of a pass while the result queue has fewer free entries than the
  enabled observe pairs.

The centre register needs these conditions for the next cycle, so we compute
them one cycle ahead for both outcomes of the current one. The word that will
be in E next is the word now in T if the current cycle issues, and the word
now in E if it is held. In the same way, the dump comes next if END is now in
O and the cycle issues, or if the dump is now pending and the cycle is held.
The register's own output picks the candidate, together with the matching
request bit of every tile (section Register banks, arbiter and hold).

Observe unit and result queue
-----------------------------

Each pair ``p`` has a 32-bit accumulator. In O, a loaded pair ORs
``faulty ^ fault_free`` into it if the pair is enabled in OBS_CTRL in that
cycle. The dump is the issue cycle after END's O stage. In it, each pair that
is enabled in that cycle is copied into the result queue as one beat, pair 0
first, and both accumulators are cleared, enabled or not. A beat carries the
detect mask, the pass number and the pair (format in the cluster interface,
section Result port).

A pair thus collects only the cycles of the current pass in which it was
enabled. A pair that is disabled and enabled again within a pass keeps what it
collected before, but it never carries bits into the next pass. OBS_CTRL acts
from the cycle after its write, for the accumulation, the dump and the dump
hold alike.

The result queue has four entries. It keeps sending during a hold, which is
what ends a dump hold.

Neighbor links
--------------

Each direction is a 64-bit valid/ready channel on ``clk`` carrying two words.
The receive queue has four entries. Its ``rx_ready`` is a flop, set from the
queue's next state, and is high in a cycle exactly when at least two entries
are free in that cycle. A beat can only arrive while ``rx_ready`` is high, so
the queue never holds more than three beats, and the fourth entry stays
unused. The transmit queue has three entries. Its hold condition sees the
occupancy before the cycle's departure, and the third entry keeps a link that
is sent a beat in every issue cycle at full rate under that rule.

Clusters are not in lock step, so a receive that waits for a beat holds the
whole cluster. Neighbor programs must therefore keep the program rule given in
the cluster interface, section Neighbor links.

LINK_STALL is set at the edge that ends the 256th consecutive cycle in which
the transmit-full hold condition holds, in either direction, and again at the
end of every later cycle while the condition lasts, so a CLEAR during that
hold does not clear it. LINK_WAIT is set in the same way by the receive-empty
condition. A cycle without the condition restarts the count, and the count
runs whether or not another cause also holds the cluster. Both bits stay set
until CLEAR or a core reset.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``reg_clk``. Its
register side passes each access to the core over a level handshake. It
captures address, write flag and write data into registers without reset and
raises its internal request. The core takes the request through a two-flop
synchronizer, carries out the access in one ``clk`` cycle and raises its
acknowledge at the edge that ends that cycle. A read returns the register
values of that cycle (the fail bits excepted, see Memory BIST), and a write
takes effect at that edge, so a command acts from the next cycle. The core
holds its acknowledge until it sees the request fall.

The register side takes the acknowledge through its own two-flop
synchronizer. At the edge after it sees it, the register side captures the
read data, drops its internal request and raises ``reg_ack``. It drops the
request whatever ``reg_req`` does, so a core reset after that point cannot
carry the access out a second time. A new access is captured only once the
register side sees the core's acknowledge low again. The cluster interface
gives the phases of an access at the port and their length.

Memory BIST
-----------

MBIST runs March C- on all SRAMs in parallel: up(w0); up(r0, w1);
up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-zero and all-one
words, and compares each SRAM's read data separately. The controller issues
one operation per cycle, 2,560 in all (256 addresses, six elements, four of
them with two operations per address). An operation reaches the SRAM pins one
cycle after it is issued, and its read data is compared one cycle after that.

Each SRAM group (the five SRAMs of one tile) keeps its compares, its fail
bits, their clear and an any-fail bit in registers beside it, and register
reads take the fail bits from a registered copy. A fail bit is set as soon as
its SRAM miscompares, so while MBIST runs the fail bits show the failures
found so far. They keep their value until the next accepted MBIST or a core
reset.

MBIST_BUSY is high for 2,564 cycles, from the cycle after the accepted MBIST
command. MBIST_DONE is set at the edge at which MBIST_BUSY falls, and
MBIST_PASS with it if no SRAM failed, the last compare included. An accepted
MBIST clears MBIST_DONE and MBIST_PASS at its start and the fail bits two
cycles later, long before the first compare and before any register access
can follow the command. A read of MBIST_FAIL or MBIST_FAIL_HIGH returns the
fail bits of the cycle before the access.

MBIST leaves every SRAM at zero, so the program must be loaded again
afterwards. A core reset abandons MBIST and leaves the SRAMs partly
overwritten, so the program must be loaded again then too.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register) are active low, asynchronous at
the pins and synchronized on assertion and on release, each by a three-flop
synchronizer in its own domain. A synchronized reset clears the registers of
its domain synchronously, so the domain's clock must run while its reset is
low. Queue storage is cleared along with the queue pointers. The reset does
not clear the register-file entries, the tile's data registers that act only
behind a valid flag (instruction fields, read order, staging and operand
registers), the register port's captured address, write data and read data on
both sides, or the SRAM contents, which keep the program. The transfer
registers have no reset either. They load the tiles' results in every cycle
without a hold, and the reset clears the hold, so they take the tiles'
cleared results before the reset ends.

The handshake outputs of a domain (``load_ready``, ``result_valid``, the link
valids and readies, ``reg_ack``) are flops that fall at the third edge that
samples the reset pin low, the edge at which the internal reset is asserted,
so they are low one cycle before the first edge that clears the state behind
them. At the core ports, a transfer at the third edge is still taken by the
running logic and is then cleared with it. No port accepts a transfer while
the logic behind it is in reset. The internal reset is released at the third
edge that samples the pin high. ``load_ready`` and the two ``rx_ready`` outputs
rise one cycle after that, the valids rise once their queues hold a beat
again, and the register side can capture a ``reg_req`` at its first edge after
the release.

The tiles take the core reset one clock after the cluster's own registers,
each through a register beside it, and so do the register groups out on the
spine that act only behind a valid flag, such as the copies that carry FORCE
writes to the tiles. On assertion, what a tile does in its extra cycle reaches
the ports only through the cluster's pipeline, whose valid flags and queues
are already cleared, and through the bank entries that a later run reads. The
destination entries of the words in R and X when the reset reaches the tiles,
at the fourth edge that samples the pin low, may take those words' results.
Every other entry keeps its value. On release, the tiles are out of reset
before anything can reach them, because the earliest RUN or FORCE write is
carried out at the third edge after the core's release (two synchronizer
edges, then the access).

* A core reset alone stops the sequencer and abandons MBIST. The queues,
  accumulators, import words, counters, force registers and status bits clear,
  so queued vectors, results and link beats are lost. The register side runs
  on, and a register access that meets the reset is completed, waits or is
  repeated as the cluster interface lists per phase.
* A register reset alone drops ``reg_ack`` and abandons the access in flight,
  with the outcomes per phase that the cluster interface lists. The core
  domain runs on.
* Both resets together have all of the above effects, and the cluster
  interface gives the outcome for a register access that meets both.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``reg_rst_n`` must each be low for at least 25 ns, and in any
case for at least five ``reg_clk`` cycles and four ``clk`` cycles of the clocks
as they run. With both clocks at 100 MHz (shift mode, or a testbench) this is
50 ns.

``rst_n`` must last until the register side has finished with an acknowledge
that the core raised just before its own reset took effect. Otherwise the core
would leave reset, still see the internal request high, and carry out the
access a second time.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - The core's reset synchronizer asserts the internal reset, which clears
       the core state at the next edge; until then the core can still raise an
       acknowledge
     - 4 ``clk`` edges
     - 3.8 ns
   * - The register side sees that acknowledge, captures the read data and
       drops its internal request
     - 3 ``reg_clk`` cycles
     - 15.0 ns
   * - Sum
     - 
     - 18.8 ns

``reg_rst_n`` must last until the core has seen the internal request fall and
has dropped its acknowledge. Otherwise the register side, once released, could
take the stale acknowledge for the next access.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Time
   * - The register side's reset synchronizer asserts its internal reset,
       which clears the internal request at the next edge
     - 4 ``reg_clk`` edges
     - 20.0 ns
   * - The core's request synchronizer sees the request fall
     - 2 ``clk`` edges
     - 1.9 ns
   * - The core drops its acknowledge
     - 1 ``clk`` edge
     - 1.0 ns
   * - Sum
     - 
     - 22.9 ns

At the functional clocks the 25 ns minimum leaves 6.2 ns for ``rst_n``, more
than one ``reg_clk`` period, which covers the unknown phase between the pin
and the first synchronizer edge, and 2.1 ns for ``reg_rst_n``, whose table
already counts that phase in its fourth edge. We count no credit for the release here and
keep it as margin.

At slower clocks one clock's cycles can dominate, so we count in periods
(``Tc`` of ``clk``, ``Tr`` of ``reg_clk``) and take the release into account.
After its pin rises, each domain stays in reset for three more edges of its
own clock and only then samples the other side's handshake level again. That
credit is three ``clk`` cycles for ``rst_n`` and three ``reg_clk`` cycles for
``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Steps, with the phase
     - Credit at release
     - Low time must exceed
   * - ``rst_n``
     - ``3 Tc + 3 Tr``
     - ``3 Tc``
     - ``3 Tr``
   * - ``reg_rst_n``
     - ``4 Tr + 3 Tc``
     - ``3 Tr``
     - ``Tr + 3 Tc``

The three ``reg_clk`` cycles of the ``rst_n`` steps already include the
phase, since they count from the acknowledge. The ``reg_rst_n`` steps add one
``reg_clk`` cycle for the phase of the pin against the first synchronizer
edge. Five ``reg_clk`` cycles cover both bounds whenever ``clk`` is at least
as fast as ``reg_clk`` (``5 Tr >= Tr + 4 Tc``). Four ``clk`` cycles cover the
``reg_rst_n`` bound whenever ``clk`` is the slower clock
(``4 Tc >= Tr + 3 Tc``), and they also let the core's synchronizer sample the
pin low at three edges at least.

Test
----

Both domains have full scan. Each tile has four chains, brought to cluster ports
``scan_in[4t+c]`` and ``scan_out[4t+c]``. The cluster's own flops form chains
32 to 38 (``clk``) and chain 39 (``reg_clk``). The D, transfer, head and
hold registers and the reset registers beside the tiles are scan flops of
these chains like every other register. In the ``shift`` mode
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
Clock gates take ``test_mode`` as their test enable.

RTL freeze
----------

The RTL is frozen from commit 63b512d, which gave each SRAM group its own
copies of the test pattern and the write words. A later change to ``rtl/``
must name its reason in its commit: a sign-off or layout report, a review row
in the design review, or a test that fails.
