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
``u_tile_0`` to ``u_tile_7``) of four lanes each, 32 lanes in all, one
256 x 64 instruction SRAM per lane, the exchange crossbar, two neighbor links,
the load and result ports, the observe unit, memory BIST and a register port
on its own clock.

Sizes
-----

The sizing parameter ``LANES`` (lanes per tile) is 4, set in ``husavik_pkg``.
Everything below is written for ``LANES = 4``.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Tiles
     - 8
   * - Lanes per tile, global lanes
     - 4, 32
   * - Register banks per tile (16 entries x 32 bits)
     - 8 (``2*LANES``)
   * - Operand slots and bank read ports per tile
     - 16 (``4*LANES``)
   * - Instruction SRAMs (``fakeram_256x64``)
     - 32 (``8*LANES``)

Global lane ``g`` is lane ``g mod 4`` of tile ``g div 4``. Its SRAM is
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
     - Bank read ports, the bypass and the import words fill the 16 operand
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

Source specifier codes: ``0x00`` to ``0x7F`` name bank ``spec[6:4]``, entry
``spec[3:0]`` of the lane's own tile; ``0xF0`` and ``0xF1`` name import word 0
and 1 of the tile; ``0xFF`` is unused. An unused specifier, and every other
code, reads zero and needs no bank port.

Evaluation: for each bit ``i``,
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

Sources, by 6-bit select code:

.. list-table::
   :header-rows: 1

   * - Code
     - Source
   * - 0 to 31
     - result register of global lane ``code``
   * - 32, 33
     - east receive queue head, word 0 and word 1
   * - 34, 35
     - west receive queue head, word 0 and word 1
   * - 36 to 39
     - vector queue head, words 0 to 3
   * - 63
     - none
   * - others
     - reserved, act as none

Destinations and their owners at ``LANES = 4``. Each global lane owns at most
one destination or one pop bit. Lanes 27 to 31 own nothing, and their xsel and
pop fields are ignored, as are pop bits in every lane not listed.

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

Ownership at other lane counts: at five lanes (40 global lanes) the same table
holds and lanes 27 to 39 own nothing. At three lanes (24 global lanes) the
specifiers shrink to 7 bits (96 entries), the four freed bits and the two
freed pop positions form a second 6-bit select, and the pops move to the
second select field of lanes 0 to 2. At two lanes (16 global lanes) lane ``g``
owns destination ``g`` with its first select and destination ``16 + g`` (for
``g < 8``) with its second, and the pops go to the second field of lanes 8 to
10. Only ``LANES = 4`` is built.

Destination behavior:

* An import word loads when its owner selects a source, and keeps its value
  otherwise.
* A link transmit beat is pushed in E when the owner of word 0 or word 1 of
  that direction selects a source. A word whose owner selects none is sent as
  zero.
* An observe pair is loaded when its faulty-word owner selects a source; the
  fault-free word is then the fault-free owner's source, or zero if that owner
  selects none. The pair is accumulated in O.
* A pop removes the queue head at the end of E, after that cycle's selects have
  read it.

Register banks, arbiter and hold
--------------------------------

Eight banks of 16 entries x 32 bits per tile, each with two read ports and one
write port. Lane ``k`` writes only banks ``2k`` and ``2k+1``. Every lane may
read every bank of its tile. Entries have no reset.

The arbiter works on the 16 source specifiers of the word in F. Specifiers
that name the same entry are served by one read. The distinct entries of one
bank are ranked in slot order (slot ``4k + j`` is lane ``k``'s ``src j``), and
the entry of rank ``r`` is read in R pass ``r div 2`` on port ``r mod 2``. An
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
F, R and X keep their words, and no bank write, result load, exchange load,
link push or pop, vector pop, observe accumulation or result dump happens.
Outside arrivals continue: link receive beats, vector beats and the transmit
queue's departures. The only registers that load during a hold are the
conflicting tile's staging registers: the operands read in a pass before the
last are kept in a staging register per slot, and all 16 operand registers
load together in the issue cycle that ends the hold, from staging or from the
crossbar. The operand registers that feed X therefore never change while X's
word waits, and X's outputs and the bypass stay valid through the hold.

A tile whose own passes end before the hold falls repeats its last pass until
it does; bank contents, X outputs and import words cannot change meanwhile.

Bypass
------

An operand that names the destination entry of the EVAL in X of the same tile,
with ``we`` set, takes that lane's X output instead of the bank port. The
one-cycle loop is operand register, truth table, force mask, bypass, crossbar,
operand register.

Sequencer
---------

A run starts at address 0 and executes words in address order. A pass ends at
the first address whose word in global lane 0 is END; the other lanes' words
at that address execute normally. After END, no further word is fetched until
END's observe pairs have been accumulated and dumped (the drain), and the next
pass then starts at address 0. A run performs ``PASSES`` passes (0 means
65,536). A STOP request ends the run after the dump of the current pass.

During a hold the SRAM address is held and the word in F is read again. The
fetch-valid flag qualifies every word.

Cluster hold conditions
-----------------------

Each condition is computed from registered state and raises ``hold`` in the
cycle in which the stated stage would otherwise act.

* E of a word that selects a vector word, or pops the vector queue, while the
  vector queue is empty.
* E of a word that selects a word of a receive queue, or pops it, while that
  queue is empty.
* E of a word that pushes a transmit beat while that transmit queue is full.
* The dump of a pass while the result queue has fewer free entries than the
  enabled observe pairs.

Observe unit and result port
----------------------------

Each enabled pair ``p`` has a 32-bit accumulator. In O, a loaded pair ORs
``faulty ^ fault_free`` into it. In the issue cycle after END's O stage (the
dump), each enabled accumulator is copied into the result queue as one beat and
cleared. Pair 0's beat enters first.

.. list-table::
   :header-rows: 1

   * - ``result_data`` bits
     - Field
   * - 31:0
     - detect mask
   * - 47:32
     - pass number within the run, from 0
   * - 48
     - pair
   * - 63:49
     - zero

Neighbor links
--------------

Each direction is a 64-bit valid/ready channel on ``clk`` carrying two words
(word 0 in bits 31:0). A beat moves at a rising edge where valid and ready are
both high. The receive queue has four entries and a registered ``rx_ready``
that is high while at least two entries are free. The transmit queue has two
entries; ``tx_valid`` and ``tx_data`` come from its head.

Program rule. Clusters are not in lock step, so a receive that waits for a
beat holds the whole cluster. A program pair is deadlock-free when, in each
direction:

1. every send that a receive of the neighbor depends on is issued at a lower
   address than any receive of the sender that depends on the neighbor's reply
   (the send reaches the transmit queue in its own E, before a later hold can
   freeze it), and
2. the sender is never more than six beats (transmit plus receive depth) ahead
   of the receiver's pops.

The status bits LINK_STALL and LINK_WAIT flag a hold that has lasted
256 cycles with a transmit queue full or a needed receive queue empty.

Load port
---------

``load_data`` is 128 bits with ``load_valid`` and ``load_ready``. LOAD_PTR
bit 31 selects the beat type.

* Instruction beat (bit 31 = 0): ``load_data[63:0]`` is written to global lane
  ``2p`` and ``load_data[127:64]`` to lane ``2p+1`` at address ``A``, where
  ``p`` is LOAD_PTR[11:8] and ``A`` is LOAD_PTR[7:0]. The pointer then
  advances: ``A`` increments, and after 255 it wraps to 0 and ``p``
  increments (wrapping after 15). A beat is accepted only while the sequencer
  is stopped and MBIST is idle; otherwise it is consumed, dropped and sets
  ERROR.
* Vector beat (bit 31 = 1): the four words enter the vector queue (four
  beats), word ``i`` in bits ``32i+31:32i``. ``load_ready`` is low while the
  queue is full.

The load path is empty when no accepted instruction beat waits to be written.

Register port
-------------

A four-phase request/acknowledge port on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata``, raises ``reg_req`` and holds all
of them until ``reg_ack`` rises; ``reg_rdata`` is valid while ``reg_ack`` is
high. The host then drops ``reg_req``, and ``reg_ack`` falls. A new access
starts only after ``reg_ack`` has fallen.

Every access is carried out in the core domain. The register side captures
address and data, raises its internal request, and the core acknowledges after
the access. The register side drops its internal request as soon as it sees
the acknowledge. The captured address, write data and read data registers have
no reset.

Register map (word addresses). Unmapped addresses read zero and ignore writes;
every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - W
     - bit 0 RUN, bit 1 STOP, bit 2 MBIST, bit 3 CLEAR; writing 1 acts
   * - 0x001
     - STATUS
     - R
     - bit 0 RUNNING, 1 MBIST_BUSY, 2 MBIST_DONE, 3 MBIST_PASS, 4 ERROR,
       5 LINK_STALL, 6 LINK_WAIT, 7 LOAD_EMPTY, 8 STOP_PENDING
   * - 0x002
     - PASSES
     - RW
     - bits 15:0, passes per run
   * - 0x003
     - LOAD_PTR
     - RW
     - bit 31 beat type, bits 11:8 lane pair, bits 7:0 address
   * - 0x004
     - OBS_CTRL
     - RW
     - bits 1:0 pair enables, reset value 3
   * - 0x005
     - MBIST_FAIL
     - R
     - bit ``g`` set when SRAM ``g`` failed the last MBIST
   * - 0x006
     - RUN_CYCLES
     - R
     - clock cycles with RUNNING set since the last accepted RUN
   * - 0x007
     - HOLD_CYCLES
     - R
     - of those, cycles with ``hold`` high
   * - 0x008
     - CONFLICT_CYCLES
     - R
     - of those, cycles with some tile's ``hold_req`` high
   * - 0x009
     - PASS_DONE
     - R
     - passes dumped since the last accepted RUN
   * - 0x100 to 0x1FF
     - FORCE
     - W
     - address ``0x100 + 32t + 2k + s``: lane ``k`` of tile ``t``,
       ``s = 0`` force mask, ``s = 1`` force value

Commands. RUN and MBIST are accepted only while the sequencer is stopped,
MBIST is idle and the load path is empty. A refused command, a FORCE write
while running and an instruction beat while running or during MBIST set ERROR
and change nothing else. CLEAR clears ERROR, LINK_STALL and LINK_WAIT and acts
before the other bits of the same write. RUN and MBIST written together are
both refused. STOP is ignored while stopped.

Memory BIST
-----------

MBIST runs March C- on all 32 SRAMs in parallel: up(w0); up(r0, w1);
up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-zero and all-one
words, and compares each SRAM's read data separately. MBIST_DONE and
MBIST_PASS are set at the end, and MBIST_FAIL holds one bit per SRAM. MBIST
leaves every SRAM at zero, so the program must be loaded again afterwards.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register) are active low, asynchronous at
the pins and synchronized on both edges. A synchronized reset clears every
register of its domain synchronously, except register-file entries, the
register port's captured payload and the SRAM contents, which keep the
program. The handshake outputs of a domain (``load_ready``, ``result_valid``,
the link valids and readies, ``reg_ack``) fall one cycle before its state is
cleared and rise only after it is released. No port accepts a transfer while
the logic behind it is in reset.

* Core reset alone: the sequencer stops, MBIST is abandoned, queues,
  accumulators, counters, force registers and status bits clear. A register
  access whose acknowledge the register side has not seen waits and is carried
  out once after the reset ends. An access whose acknowledge it has seen is
  complete, with the read data from before the reset.
* Register reset alone: ``reg_ack`` falls and the access in flight is
  abandoned. If the core had already seen it, it has been carried out once;
  otherwise it is not carried out. The core domain runs on.
* Both together: all of the above.

Minimum lengths. ``rst_n`` must be low for at least 25 ns: the register side
needs up to three ``reg_clk`` cycles (15 ns) to see an acknowledge already in
its synchronizer, capture the read data and drop its request, and the core's
own synchronizer needs three ``clk`` edges. ``reg_rst_n`` must be low for at
least 25 ns, so that the core sees the internal request fall and drops its
acknowledge before the register side accepts a new access.

Test
----

Full scan in both domains. Each tile has four chains, brought to cluster ports
``scan_in[4t+c]`` and ``scan_out[4t+c]``. The cluster's own flops form chains
32 to 38 (``clk``) and chain 39 (``reg_clk``). In the ``shift`` mode
``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.
Clock gates take ``test_mode`` as their test enable.
