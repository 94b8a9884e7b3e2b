T19: import words at the operand registers
==========================================

The cluster needs ``import_word`` at 65% and ``hold`` at 80% (run C12). At
65% T18 missed by 121 ps, since each bit went through the 22-source crossbar
and the staging select. The RTL for T19 takes the import words out of the
crossbar and ORs them in at each operand register's input, with a registered
select per word and slot. A slot reads an import only when it reads no bank,
so the OR is exact. The first placement met both budgets but missed on the
results by 25.8 ps, because the second repair round had left the result
flops at x1. The flow now sizes the output flops and their port buffers and
keeps both in the notches at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T19
   * - WNS, TNS
     - -18.0 ps, -0.098 ns
     - -41.6 ps, -1.566 ns
   * - ``import_word``
     - +12.3 ps at 50%, -121.0 at 65%
     - +7.0 ps at 65%
   * - ``hold`` at 80%
     - +8.1 ps
     - +1.4 ps
   * - ``hold_req`` leaves at
     - 90.5 ps
     - 78.9 ps
   * - worst result port
     - -1.85 ps
     - +17.7 ps
   * - cells placed, SLVT, utilization
     - 48,592, 17.3%, 63.5%
     - 47,164, 13.9%, 62.0%

The F path is unchanged and moved from -18 to -42 ps, within the spread
between runs seen in T6 (-28 to -63 ps in the trials for T19). ``hold``
meets by only 1.4 ps, and the clock gates' early clock may cost that after
the tree. The clock tree, routing and the fast corner were not checked.
