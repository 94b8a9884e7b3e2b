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
instruction passes through five stages. Latencies are counted in issue cycles,
which are the clock cycles in which ``hold`` is low.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Work
   * - F
     - cluster and tile
     - The SRAM word of each lane arrives with the fetch-valid flag. The tile's
       arbiter counts the distinct register reads per bank and registers the
       word (IR), the read schedule and the number of R cycles needed.
   * - R
     - tile
     - Bank read ports, the bypass and the import words fill the 20 operand
       registers through the operand crossbar.
   * - X
     - tile
     - Each lane evaluates its truth table, applies the force mask, writes its
       destination entry at the end of the cycle and loads its result
       register.
   * - E
     - cluster
     - The exchange loads each destination register from the source that its
       owner lane selects. Queue pops and link pushes take effect at the end
       of the cycle.
   * - O
     - cluster
     - Each observe pair loaded in E is XORed and ORed into its detect
       accumulator.

Word ``a`` in F at issue cycle ``n`` is in R at ``n+1``, X at ``n+2``, E at
``n+3`` and O at ``n+4``. Its result can be used:

* by word ``a+1`` of any lane of the same tile through the bypass,
* by word ``a+2`` and later from the register bank,
* by word ``a+3`` and later of any tile through an import word.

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

The exchange picks each source by a 6-bit select code.

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0 to 39
     - result register of global lane ``code``
   * - 40, 41
     - east receive queue head, word 0 and word 1
   * - 42, 43
     - west receive queue head, word 0 and word 1
   * - 44 to 47
     - vector queue head, words 0 to 3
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

The arbiter works on the 20 source specifiers of the word in F. Only the
lanes whose op is EVAL or EVAL with force, in a word with fetch-valid high,
read their specifiers, so NOP and END lanes never raise ``hold_req``.
Specifiers that name the same entry are served by one read. The distinct entries of one
bank are ranked by entry number, and the entry of rank ``r`` is read in R pass
``r div 2`` on port ``r mod 2``. For example, a word that reads entries 9, 2,
4 and 2 of bank 0 reads entries 2 and 4 in pass 0 and entry 9 in pass 1. An
instruction whose busiest bank has ``m`` distinct reads needs
``P = max(1, ceil(m/2))`` R cycles, at most 8. Reads served by the bypass are
still counted, since the arbiter does not compare against the instruction
ahead.

The tile's ``hold_req`` output is a flop. It is high in each cycle in which
the tile's R instruction is in a pass before its last, so a word needing ``P``
passes raises ``hold_req`` for ``P-1`` cycles. The cluster ORs the eight
``hold_req`` outputs and its own hold conditions into ``hold``, which every
tile and the sequencer apply in the same cycle.

While ``hold`` is high, every pipeline register of the cluster keeps its value:
F, R and X keep their words, and no result load, exchange load,
link push or pop, vector pop, observe accumulation or result dump happens.
Traffic at the ports goes on. Link receive beats and vector beats are
accepted, the transmit queues and the result queue send their heads, and
register accesses are carried out. The only pipeline registers that load
during a hold are the conflicting tile's pass state and staging registers: the
operands read in a pass before the last are kept in a staging register per
slot, and all 20 operand registers load together in the issue cycle that ends
the hold, from staging or from the crossbar. The operand registers that feed X therefore
never change while X's word waits, and X's outputs and the bypass stay valid
through the hold.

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
with ``we`` set, takes that lane's X output instead of the bank port. The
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
dump is the issue cycle ``n+5``, and word 0 of the next pass is in F at
``n+6``. Each pass therefore costs five issue cycles on top of its words. As
an example, a run of ``P`` passes whose END sits at address ``a`` has
``1 + P(a+6)`` issue cycles with RUNNING set, and RUN_CYCLES ends at that
number plus HOLD_CYCLES.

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
otherwise act. It is an exact function of the state at the start of that cycle
(queue occupancies, the word in E, the dump flag and the pair enables), so a
beat that arrives or leaves during the cycle counts from the next cycle.

* E of a word that selects a vector word, or pops the vector queue, while the
  vector queue is empty.
* E of a word that selects a word of a receive queue, or pops it, while that
  queue is empty. A beat that arrives through the port counts for this
  condition one cycle later, so that ``rx_valid`` never reaches the hold in
  the cycle it arrives.
* E of a word that pushes a transmit beat while that transmit queue is full.
  A beat that leaves through the port frees its entry for this condition one
  cycle later, so that ``tx_ready`` never reaches the hold in the cycle it
  arrives.
* The dump of a pass while the result queue has fewer free entries than the
  enabled observe pairs.

We compute the conditions one cycle ahead into a single cluster flop, so
``hold`` is an OR of nine flops. The late ``hold`` only chooses between the
values prepared for a held cycle and for an issue cycle.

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
the transmit-full hold condition holds, in either direction. LINK_WAIT is set
in the same way by the receive-empty condition. A cycle without the condition
restarts the count, and the count runs whether or not another cause also holds
the cluster. Both bits stay set until CLEAR or a core reset.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``reg_clk``. Its
register side passes each access to the core over a level handshake. It
captures address, write flag and write data into registers without reset and
raises its internal request. The core takes the request through a two-flop
synchronizer, carries out the access in one ``clk`` cycle and raises its
acknowledge at the edge that ends that cycle. A read returns the register
values of that cycle, and a write takes effect at that edge, so a command acts
from the next cycle. The core holds its acknowledge until it sees the request
fall.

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

MBIST_BUSY is therefore high for 2,563 cycles, from the cycle after the
accepted MBIST command. MBIST_DONE is set at the edge at which MBIST_BUSY
falls, and MBIST_PASS with it if no SRAM failed. An accepted MBIST clears
MBIST_DONE and MBIST_PASS at its start. The fail bits clear one cycle later,
since they stand beside their SRAMs along the whole spine. That is still
before the first compare, and no register read can fall in between. A fail bit is set as
soon as its SRAM miscompares, so while MBIST runs the fail bits show the
failures found so far. They keep their value until the next accepted MBIST or
a core reset.

MBIST leaves every SRAM at zero, so the program must be loaded again
afterwards. A core reset abandons MBIST and leaves the SRAMs partly
overwritten, so the program must be loaded again then too.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register) are active low, asynchronous at
the pins and synchronized on assertion and on release, each by a three-flop
synchronizer in its own domain. A synchronized reset clears the registers of
its domain synchronously, so the domain's clock must run while its reset is
low. Queue storage is cleared along with the queue pointers. The reset leaves
alone the register-file entries, the tile's data registers that act only
behind a valid flag (instruction fields, read order, staging and operand
registers), the register port's captured address, write data and read data on
both sides, and the SRAM contents, which keep the program.

The handshake outputs of a domain (``load_ready``, ``result_valid``, the link
valids and readies, ``reg_ack``) are flops that fall at the third edge that
samples the reset pin low, the edge at which the internal reset is asserted,
so they are low one cycle before the first edge that clears the state behind
them. A transfer at the third edge is still taken by the running logic and is
then cleared with it. No port accepts a transfer while the logic behind it is
in reset. The
internal reset is released at the third edge that samples the pin high.
``load_ready`` and the two ``rx_ready`` outputs rise one cycle after that, the
valids rise once their queues hold a beat again, and the register side can
capture a ``reg_req`` at its first edge after the release.

* A core reset alone stops the sequencer and abandons MBIST. The queues,
  accumulators, import words, counters, force registers and status bits clear,
  so queued vectors, results and link beats are lost. The register side runs
  on, and a register access that meets the reset is completed, waits or is
  repeated as the cluster interface lists per phase.
* A register reset alone drops ``reg_ack`` and abandons the access in flight,
  with the outcomes per phase that the cluster interface lists. The core
  domain runs on.
* Both resets together have all of the above effects.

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
32 to 38 (``clk``) and chain 39 (``reg_clk``). In the ``shift`` mode
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
Clock gates take ``test_mode`` as their test enable.
