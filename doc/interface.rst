Cluster interface
=================

The cluster is seen from outside through four data ports on the core clock
``clk`` (the load port, the result port and the east and west links), a
register port on its own clock ``reg_clk``, two resets and the scan ports.
This document gives what a host, a neighbor cluster or a testbench can observe
there. The internal behavior (pipeline, exchange, hold, drain) is in the
specification, which this document cites by section, and the sizes below are
for ``LANES = 5``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Period
     - Notes
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - core clock, every data port is timed to its rising edge
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - register port clock, asynchronous to ``clk``
   * - ``rst_n``
     - 
     - core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - 
     - register reset, active low, asynchronous at the pin

In the shift mode both clocks run at 100 MHz. Any other pair of clocks must
keep the ``clk`` period below twice the ``reg_clk`` period. Every transfer
happens at a rising edge. The minimum low time of each reset is given in the
specification, section Minimum reset lengths.

Ports
-----

The budget is the share of the clock period that the outside may use, as input
delay for an input and as output delay for an output. It is counted from the
mean clock arrival at the cluster's registers. Every port is modeled with a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - west, at the spine
     - 
     - 
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - north
     - 
     - 
   * - ``load_valid``
     - in
     - 1
     - south
     - ``clk``
     - 45%
   * - ``load_ready``
     - out
     - 1
     - south
     - ``clk``
     - 45%
   * - ``load_data``
     - in
     - 128
     - south
     - ``clk``
     - 45%
   * - ``result_valid``
     - out
     - 1
     - south
     - ``clk``
     - 45%
   * - ``result_ready``
     - in
     - 1
     - south
     - ``clk``
     - 45%
   * - ``result_data``
     - out
     - 64
     - south
     - ``clk``
     - 45%
   * - ``east_tx_valid``, ``east_tx_data``
     - out
     - 1, 64
     - east
     - ``clk``
     - 55%
   * - ``east_tx_ready``
     - in
     - 1
     - east
     - ``clk``
     - 55%
   * - ``east_rx_valid``, ``east_rx_data``
     - in
     - 1, 64
     - east
     - ``clk``
     - 55%
   * - ``east_rx_ready``
     - out
     - 1
     - east
     - ``clk``
     - 55%
   * - ``west_tx_*``, ``west_rx_*``
     - as east
     - as east
     - west
     - ``clk``
     - 55%
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - north
     - ``reg_clk``
     - 40%
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - north
     - ``reg_clk``
     - 40%
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - north
     - ``reg_clk``
     - 40%
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - both
     - shift mode only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - south
     - both
     - shift mode only

In the functional mode ``scan_en`` and ``test_mode`` must be held low.

Valid/ready channels
--------------------

The load port, the result port and the four link directions are valid/ready
channels on ``clk``. A beat moves at a rising edge at which valid and ready are
both high, and at no other edge. The cluster makes no other assumption about
the sender, so a host may raise or drop ``load_valid`` at any edge, and gaps
between beats are allowed.

The cluster's own valid outputs (``result_valid``, ``east_tx_valid``,
``west_tx_valid``) are high exactly while their queue holds a beat, and the
data outputs carry the queue head. Once high, such a valid stays high with its
data unchanged until the beat moves. The only exception is a core reset, which
drops every valid and ready of the core domain without a transfer.

Load port
---------

``load_data`` carries either instructions or test vectors. The type is not in
the beat. It is bit 31 of the register LOAD_PTR, which the host sets before it
sends the beats.

.. list-table::
   :header-rows: 1

   * - LOAD_PTR[31]
     - Beat type
     - ``load_data[63:0]``
     - ``load_data[127:64]``
   * - 0
     - instruction
     - word for global lane ``2p`` at address ``A``
     - word for global lane ``2p+1`` at address ``A``
   * - 1
     - vector
     - vector words 0 (bits 31:0) and 1 (bits 63:32)
     - vector words 2 (bits 95:64) and 3 (bits 127:96)

Here ``p`` is LOAD_PTR[12:8] (the lane pair) and ``A`` is LOAD_PTR[7:0] (the
address). Global lane ``g`` is lane ``g mod 5`` of tile ``g div 5``, so a pair
can span two tiles (pair 2 is lane 4 of tile 0 and lane 0 of tile 1). Pairs 0
to 19 exist.

After every accepted instruction beat the pointer advances. ``A`` increments,
and after 255 it wraps to 0 while ``p`` increments, wrapping from 19 to 0. For
example, a host that writes LOAD_PTR = 0 and then sends 5,120 instruction
beats fills all 40 SRAMs, lanes 0 and 1 first, and leaves the pointer at 0
again. A read of LOAD_PTR returns the pointer as advanced so far.

LOAD_PTR also takes pairs 20 to 31 and reads them back. An instruction beat
for such a pair is accepted like any other, writes no SRAM and advances the
pointer, and after address 255 the pointer goes on at pair 0.

An instruction beat is accepted only while RUNNING and MBIST_BUSY are low and
no RUN or MBIST command is accepted in the same cycle. Any other instruction
beat is still consumed, then dropped, and it sets ERROR and leaves the pointer
where it was. While LOAD_PTR[31] is 0, ``load_ready`` is therefore high in
every cycle outside a core reset, run or no run.

An accepted instruction beat is registered at the load port in the cycle
after it moves and written into its two SRAMs in the cycle after that.
STATUS.LOAD_EMPTY is low in exactly those two cycles, and RUN and MBIST need
LOAD_EMPTY high. Beats may move back to back, so LOAD_EMPTY stays low through
a burst and for two cycles after its last beat.

A vector beat is registered at the load port in the cycle after it moves and
enters the vector queue at the end of that cycle. The queue and that register
hold four beats between them. While LOAD_PTR[31] is 1, ``load_ready`` is low
exactly in the cycles that begin with four beats held. A LOAD_PTR write changes the rule for ``load_ready`` from the
cycle after the write. Vector beats are accepted in every state of the
sequencer, during a hold and during MBIST. The program reads the head and
pops it through the exchange (specification, section Exchange).

Result port
-----------

In the dump at the end of each pass, every enabled observe pair writes one
beat into the result queue, pair 0 first (specification, section Observe unit
and result queue). The port sends the queue head. The beats enter the queue at
the edge that ends the dump, whose issue cycle after the pass's END word the
specification gives in section Sequencer, so with an empty queue
``result_valid`` rises in the next cycle.

.. list-table::
   :header-rows: 1

   * - ``result_data`` bits
     - Field
   * - 31:0
     - detect mask (bit ``i`` set when vector ``i`` showed a difference)
   * - 47:32
     - pass number within the run, from 0
   * - 48
     - pair
   * - 63:49
     - zero

For example, pass 3 with pair 1 detecting on vector 4 gives
``0x0001_0003_0000_0010``. With OBS_CTRL = 0 no beat is written and the dump
never waits for the result queue. A dump that needs more free entries than the
queue has holds the cluster until the host has taken enough beats.

Neighbor links
--------------

Each direction is a 64-bit valid/ready channel to the neighbor cluster on
``clk``. A beat carries word 0 in bits 31:0 and word 1 in bits 63:32. The
queues behind the ports and their ``rx_ready`` rule are described in the
specification, section Neighbor links, and the program pushes, reads and pops
them through the exchange (specification, section Exchange). A beat enters its
transmit queue at the end of the sending word's E stage, whose issue cycle
the specification gives in section Pipeline, so with an empty queue
``tx_valid`` rises in the next cycle.

Clusters are not in lock step, and a receive that waits for a beat holds the
whole cluster. A pair of programs is free of deadlock when, in each direction:

1. every send that a receive of the neighbor depends on has a lower address than
   any receive of the sender that depends on the neighbor's reply, and
2. the sender is never more than six beats ahead of the receiver's pops.

Six beats is what the two clusters can buffer between them, three in the
sender's transmit queue and three in the receiver's receive queue, whose
``rx_ready`` lets no more in. A seventh beat finds the transmit
queue full and holds the sender until the receiver pops. If the receiver
waits in turn for that sender, neither can move.

As an example of the first rule, cluster A sends a word at address 10 and pops
the neighbor's answer at address 40, while cluster B pops A's word at address
12 and sends its answer at address 20. Each send reaches its transmit queue in
its own E stage, before a later hold can freeze it, so neither cluster waits
for good. If A's send sat at address 40 together with its receive, both
clusters could hold with empty receive queues.

LINK_STALL and LINK_WAIT in STATUS flag a long hold with a transmit queue full
or a needed receive queue empty (specification, section Neighbor links). They
show a program that breaks the rule, or a neighbor that has stopped.

Register port
-------------

The register port is a four-phase request/acknowledge port on ``reg_clk``.
Accesses are carried out one at a time, so two register accesses never meet.

.. list-table::
   :header-rows: 1

   * - Phase
     - Host
     - Cluster
   * - 1, request
     - Drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
       ``reg_req``, and holds all four until ``reg_ack`` rises.
     - The register side captures address and data at the first ``reg_clk``
       edge at which ``reg_req`` is high and the port is idle, and raises its
       internal request to the core.
   * - 2, acknowledge
     - Waits.
     - The core carries out the access and raises its acknowledge. The
       register side sees it, drops its internal request and raises
       ``reg_ack`` with ``reg_rdata``.
   * - 3, release
     - Drops ``reg_req``.
     - 
   * - 4, complete
     - Starts no new access until ``reg_ack`` is low.
     - Drops ``reg_ack`` at the first ``reg_clk`` edge at which ``reg_req`` is
       low, without waiting for the core.

Phase 2 takes three ``clk`` edges and then three ``reg_clk`` edges, counted
from the capture edge. The core carries out the access at its third edge (two
synchronizer edges, then the access), and ``reg_ack`` rises at the third
``reg_clk`` edge after that. A synchronizer that samples its input right at a
change can take one edge more. While the core is in reset, phase 2 does not
end.

The register side drops its internal request at the edge at which ``reg_ack``
rises. The core drops its acknowledge at its third ``clk`` edge after that,
and the register side sees it low two ``reg_clk`` edges later. Only then is a
new access captured. A ``reg_req`` raised before that waits and is captured at
the next ``reg_clk`` edge. At the functional clocks the three ``clk`` edges
fit within one ``reg_clk`` cycle, so an access by a host that answers at once
looks as follows.

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` edge
     - Event
   * - 0
     - ``reg_req`` high, the access is captured
   * - between 0 and 1
     - The core carries out the access.
   * - 3
     - ``reg_ack`` rises with ``reg_rdata``.
   * - 4
     - ``reg_ack`` falls, since the host dropped ``reg_req`` after edge 3.
   * - 5
     - ``reg_req`` is high again for the next access, which is not yet
       captured.
   * - 6
     - The next access is captured.

One access thus takes at least six ``reg_clk`` cycles from capture to
capture. ``reg_rdata`` is loaded at the edge at which ``reg_ack`` rises and
keeps its value until the next access completes. A register reset can also
load it, without ``reg_ack``, with the read data of the access that it cuts
off. It carries the read value, or zero for a write.

Register map
------------

Addresses are word addresses on ``reg_addr``. Reset values are those after a
core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - W
     - 
     - bit 0 RUN, bit 1 STOP, bit 2 MBIST, bit 3 CLEAR (writing 1 acts)
   * - 0x001
     - STATUS
     - R
     - 0x080
     - bits 8:0, status bits, see Status
   * - 0x002
     - PASSES
     - RW
     - 0
     - bits 15:0, passes per run (specification, section Sequencer)
   * - 0x003
     - LOAD_PTR
     - RW
     - 0
     - bit 31 beat type (1 vector), bits 12:8 lane pair, bits 7:0 address
   * - 0x004
     - OBS_CTRL
     - RW
     - 3
     - bit ``p`` enables observe pair ``p``
   * - 0x005
     - MBIST_FAIL
     - R
     - 0
     - bit ``g`` set when SRAM ``g`` (0 to 31) failed the last MBIST
   * - 0x006
     - RUN_CYCLES
     - R
     - 0
     - bits 31:0, ``clk`` cycles with RUNNING set since the last accepted RUN
   * - 0x007
     - HOLD_CYCLES
     - R
     - 0
     - bits 31:0, of those, cycles with ``hold`` high
   * - 0x008
     - CONFLICT_CYCLES
     - R
     - 0
     - bits 31:0, of those, cycles in which some tile's R word is in a pass
       before its last
   * - 0x009
     - PASS_DONE
     - R
     - 0
     - bits 16:0, passes dumped since the last accepted RUN
   * - 0x00A
     - MBIST_FAIL_HIGH
     - R
     - 0
     - bit ``g - 32`` set when SRAM ``g`` (32 to 39) failed the last MBIST
   * - 0x100 to 0x1FF
     - FORCE
     - W
     - 0
     - force mask and force value of each lane

Reads of CTRL, of FORCE and of unmapped addresses (0x00B to 0x0FF and 0x200
to 0xFFF) return zero, and so do the bits of each register that the table
does not list. Writes to read-only registers and to unmapped addresses are
ignored, and every access is acknowledged.

The four counters wrap. The cycle counters count only while RUNNING is set,
and PASS_DONE counts each dump. The specification gives RUN_CYCLES for a
whole run in section Sequencer. An accepted RUN clears all four at the edge at
which RUNNING rises, so they keep the figures of the last run until the next
RUN or a core reset. The fail bits in MBIST_FAIL and MBIST_FAIL_HIGH behave as
the specification describes in section Memory BIST.

A FORCE address is ``0x100 + 32t + 2k + s``. It reaches lane ``k`` of tile
``t``, the force mask for ``s = 0`` and the force value for ``s = 1``. For
example, 0x163 is the force value of lane 1 of tile 3. The offsets 10 to 31
within each tile's block of 32 name no register. A FORCE write while RUNNING
is low is carried out, during MBIST too, and one to an unused offset changes
nothing. A FORCE write to any address from 0x100 to 0x1FF while RUNNING is
high sets ERROR and changes no force register.

Commands
--------

A write to CTRL acts on each bit that is 1. The bits act separately, each
against the state in the core cycle in which the write is carried out. CLEAR
acts first, then the others.

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - Accepted when
     - Effect
     - Otherwise
   * - 0
     - RUN
     - RUNNING and MBIST_BUSY low, LOAD_EMPTY high, and MBIST not in the
       same write
     - starts a run at address 0 (specification, section Sequencer) and
       clears RUN_CYCLES, HOLD_CYCLES, CONFLICT_CYCLES and PASS_DONE
     - refused, sets ERROR
   * - 1
     - STOP
     - RUNNING high
     - sets STOP_PENDING, so that the run ends at a dump (specification,
       section Sequencer)
     - ignored, no error
   * - 2
     - MBIST
     - RUNNING and MBIST_BUSY low, LOAD_EMPTY high, and RUN not in the
       same write
     - runs March C- on all SRAMs (specification, section Memory BIST)
     - refused, sets ERROR
   * - 3
     - CLEAR
     - always
     - clears ERROR, LINK_STALL and LINK_WAIT
     - 

RUNNING covers the drain and the dump of the last pass, so the interlocks on
RUNNING hold until that dump is over. ERROR is set by a refused RUN or MBIST,
by a FORCE write while RUNNING is high, and by a dropped instruction beat. A
refused command changes nothing but ERROR. A RUN leaves the queues, import
words, force registers and bank entries as they are. After MBIST the program
must be loaded again.

Status
------

A core reset clears every STATUS bit except LOAD_EMPTY, which it sets.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set
     - Cleared
   * - 0
     - RUNNING
     - in the cycle after an accepted RUN
     - at the edge that ends the dump of the last pass (specification,
       section Sequencer)
   * - 1
     - MBIST_BUSY
     - in the cycle after an accepted MBIST
     - at the end of MBIST (specification, section Memory BIST)
   * - 2
     - MBIST_DONE
     - at the end of MBIST
     - by an accepted MBIST
   * - 3
     - MBIST_PASS
     - at the end of MBIST, when every SRAM passed
     - by an accepted MBIST
   * - 4
     - ERROR
     - by a refused command, a FORCE write while RUNNING is high or a dropped
       instruction beat
     - by CLEAR
   * - 5
     - LINK_STALL
     - after a long hold with a transmit queue full (specification, section
       Neighbor links)
     - by CLEAR
   * - 6
     - LINK_WAIT
     - after a long hold with a needed receive queue empty (specification,
       section Neighbor links)
     - by CLEAR
   * - 7
     - LOAD_EMPTY
     - while no accepted instruction beat waits to be written
     - in the two cycles after an accepted instruction beat
   * - 8
     - STOP_PENDING
     - in the cycle after a STOP accepted while running
     - when the run ends, together with RUNNING

Requests that meet
------------------

The table lists every case in which two requests can reach the same address,
register or queue in one cycle or one write, with the outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - RUN and MBIST in one write
     - Both refused, ERROR set.
   * - CLEAR with other bits in one write
     - CLEAR acts first. An error caused by the other bits sets ERROR again,
       so CLEAR together with a refused RUN leaves ERROR set.
   * - CLEAR in the cycle in which ERROR, LINK_STALL or LINK_WAIT is set
     - The bit stays set.
   * - RUN and STOP in one write while running
     - RUN is refused and sets ERROR. STOP is accepted.
   * - RUN and STOP in one write while stopped
     - STOP is ignored and RUN is handled as if alone, so a new run performs
       all its passes.
   * - MBIST and STOP in one write
     - While running, MBIST is refused and sets ERROR, and STOP is accepted.
       While stopped, STOP is ignored and MBIST is handled as if alone.
   * - STOP while stopped or during MBIST
     - Ignored. STOP does not end MBIST.
   * - STOP in the dump cycle of a pass
     - STOP_PENDING is not yet set in that cycle, so that dump ends the run
       only if its pass is the last anyway, and STOP_PENDING then stays low.
       Otherwise STOP_PENDING is set and the run ends at the next dump.
   * - FORCE write while running
     - ERROR set, force registers unchanged, whatever the offset.
   * - FORCE write during MBIST, sequencer stopped
     - Carried out.
   * - Instruction beat during a run or MBIST
     - Consumed, dropped, ERROR set, pointer unchanged.
   * - Instruction beat in the cycle in which RUN or MBIST is accepted
     - As during a run: dropped, ERROR set, pointer unchanged.
   * - RUN or MBIST in either of the two cycles after an accepted
       instruction beat
     - Refused, ERROR set, since LOAD_EMPTY is low in those cycles.
   * - LOAD_PTR write in the cycle in which a beat moves
     - The beat uses the old pointer, beat type included. The written value
       replaces the advanced pointer.
   * - PASSES written during a run
     - Allowed. PASSES is read at every dump, so the write acts from the next
       dump. A value at or below the current pass number lets the run go on
       until the pass number wraps around to it.
   * - OBS_CTRL written during a run
     - Allowed. It acts as the specification describes in section Observe unit
       and result queue.
   * - Vector beat while the vector queue is full
     - ``load_ready`` is low, the beat waits. This holds even when the head is
       popped in the same cycle.
   * - Vector beat in the cycle in which an instruction needs the empty queue
     - The cluster holds for that cycle and the next, in which the beat is
       registered at the port. The vector condition is decided from the
       queue's state at the start of each cycle, and the word goes on in the
       cycle after.
   * - Link beat arriving while a needed receive queue is empty
     - The cluster holds in the cycle in which the beat moves and in the next,
       since a received beat counts for the hold from the second cycle after
       it moves. The word goes on in the next issue cycle.
   * - Transmit push while the queue is full and the head leaves in the same
       cycle
     - The cluster holds for that cycle and the next, since a departure frees
       its entry for the hold from the second cycle after it.
   * - Dump while the result queue lacks entries and a beat leaves in the same
       cycle
     - The cluster holds for that cycle. The dump condition uses the free
       entries at the start of each cycle, so the departure counts from the
       next cycle.
   * - Selects and pop of one queue head in one word
     - Every select reads the head, and the pop removes it at the end of E.
       A word can therefore use a vector or link beat and release it at once.
   * - Two pops of one queue, or two sources for one exchange destination
     - Impossible. Each pop bit and each destination has exactly one owner
       lane.
   * - Two lanes writing one bank entry
     - Impossible. Lane ``k`` writes only banks ``2k`` and ``2k+1``, and one
       entry per word.
   * - Two specifiers of one word naming one entry
     - One bank read serves both.
   * - Bank write in X and read of the same entry in R
     - The reader takes the bypass, so it sees the new value.
   * - Counter or STATUS read during a run or MBIST
     - Returns the value in the core cycle in which the access is carried out.
   * - MBIST_FAIL or MBIST_FAIL_HIGH read during MBIST
     - Returns the fail bits one cycle late, as the specification describes in
       section Memory BIST.
   * - END in lane 0 with work in other lanes at that address
     - The other lanes' words execute normally, selects and pops included.
   * - ``reg_req`` raised before the core's acknowledge of the last access has
       fallen
     - The access waits and is captured once the register side sees the
       acknowledge low.
   * - Register access during a core reset
     - See `Resets`_, per phase.
   * - Core reset between acknowledge and capture
     - The access completes with the read data from before the reset.
   * - Register reset during an access
     - See `Resets`_.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized on
assertion and on release. What each reset clears and stops, when the
handshake outputs fall and rise, and the minimum low times are given in the
specification, section Resets. The program in the SRAMs survives both. An
instruction beat accepted at the second edge that samples ``rst_n`` low, or
earlier, is still written into its two SRAMs, at the latest at the fourth
edge. A beat accepted at the third edge is taken by the load port and cleared
with it at the fourth, so it writes nothing and must be sent again after the
reset. No port
accepts a transfer while the logic behind it is in reset, and a transfer
offered in the first cycle after the outputs rise again is handled normally.
When both resets are applied, the order of their release is free, and an
access started after the register reset ends waits until the core is out of
reset. An access captured before both resets is carried out at most once after
the core reset, and not at all when the register reset clears its request
while the core is still in reset.

A register access meets a core reset in one of these phases, judged at the
third ``clk`` edge that samples ``rst_n`` low. An access that the running logic
carries out at that edge counts as carried out by the core.

.. list-table::
   :header-rows: 1

   * - Phase of the access when the core reset starts
     - Outcome
   * - Not yet captured, or captured with the request not yet seen by the core
     - Waits and is carried out once after the reset ends.
   * - Carried out by the core, acknowledge not yet seen by the register side
     - Waits and is carried out once more after the reset ends. The reset has
       cleared the registers that the first execution wrote, and a read
       returns the state after the reset. An MBIST started by the first
       execution has already overwritten part of the SRAMs.
   * - Acknowledge seen by the register side
     - Complete, with the read data from before the reset.
   * - Acknowledge seen and ``reg_req`` already low
     - Complete. The next access waits for the end of the reset.

Whether an acknowledge raised just before the core reset counts as seen is
decided by the register side's synchronizer. A testbench must therefore accept
either of the two middle outcomes for an access whose acknowledge rises in the
last cycles before the reset reaches the core.

The register side captures no new access from the third ``reg_clk`` edge
that samples ``reg_rst_n`` low, and its reset clears the internal request at
the fourth such edge. Until then the core can still see the request, so a
register access meets a register reset in one of these phases.

.. list-table::
   :header-rows: 1

   * - Phase of the access when the register reset clears the request
     - Outcome
   * - Not captured
     - Not carried out.
   * - Captured, ``reg_ack`` not yet high, a capture at the first or second
       edge after the pin fell included
     - Carried out exactly once. The core drops its acknowledge when it sees
       the internal request fall.
   * - ``reg_ack`` high, ``reg_req`` not yet dropped
     - Complete. ``reg_ack`` falls with the reset.

In every case the host sees ``reg_ack`` low after the reset and cannot tell
from the port which outcome applied. A ``reg_req`` that is high at the first
``reg_clk`` edge after the register side leaves reset starts a new access with
the address and data then on the port, whether it was raised anew or held
through the reset. A host that does not want an interrupted access carried out
again must therefore drop ``reg_req`` while the reset is low.

Scan ports
----------

In the shift mode ``scan_en`` and ``test_mode`` are high. ``scan_in[4t+c]`` and
``scan_out[4t+c]`` are chain ``c`` of tile ``t``. Chains 32 to 38 hold the
cluster's own ``clk`` flops, and chain 39 its ``reg_clk`` flops. Each chain
belongs to one clock domain.
