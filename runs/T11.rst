T11: bank port selects registered in F
======================================

T4 to T10 failed mostly on the R path (record T6), where about 300 ps went to
the port-address AND-OR over 20 slots and the fan-out of each 4-bit address to
its 32-bit read multiplexer. The RTL for T11 registered the bank port selects
at the end of F, so that the read multiplexers take their selects straight
from flops.

That moved the AND-OR into F without making F shorter, and F was already the
second knife edge. 305 ends from ``instr`` to the select flops failed, and
``instr`` to ``hold_req`` read -94 ps::

   instr[273]                              333 ps
   after input and fan-out buffers         470 ps
   hold_req D, after 19 levels of arbiter  991 ps   required 897

.. list-table::
   :header-rows: 1

   * - Run
     - Arbiter cells
     - WNS ps
     - TNS ns
     - Worst group
   * - T10
     - 7,956
     - -44.2
     - -1.2
     - R path
   * - T11
     - 13,780
     - -93.7
     - -22.6
     - F path to the selects and ``hold_req``

The registered selects stayed, and the RTL was reworked around them for T12:
``hold_req`` from a threshold of three present entries per bank instead of the
ranking, and bank writes enabled from X's flops alone. T11 also placed three
times and refused one placement over the SLVT limit, which T12 dropped with the
single seed. Figures at placement on an ideal clock. A trial with a virtual
clock that follows the tree and without derates reads 50 to 100 ps better on
these port paths, so the port figures here are on the safe side.
