T16: complemented result flops
==============================

At 88% the tile has 84 ps after the setup uncertainty from the clock to a
``result`` pin. In T15 every result bit missed by up to 21.4 ps::

   result[94]: flop QN 54 ps, inverter 17 ps, port buffer 26 ps, wire 8 ps
               105 ps against 84 ps

The RTL for T16 holds each result as its complement (reset to ones), so the
flop's QN drives the port buffer with no gate after it, and gives ``hold_req``
a flop of its own whose only load is the port, with an equal flop for the
internal loads. T16 placed it with the normal flow and missed worse on the
results (-57.0 ps, 104 ends): the notch pattern of the flow named the old
result register, so the result flops had no notch. T16a repeated T16 with the
pattern fixed.

.. list-table::
   :header-rows: 1

   * - Group
     - T15
     - T16
     - T16a
   * - ``instr`` to ``hold_req``
     - -64.1
     - -89.7
     - 
   * - results
     - -21.4
     - -57.0
     - -15.3
   * - ``hold_req`` port
     - -4.8
     - -1.3
     - -31.2
   * - WNS
     - -64.1
     - -89.7
     - -93.5

The result path in T16a is flop QN 58 ps, port buffer 34 ps and wire 7 ps,
about 99 ps against 84 ps, so the result pins remain a tile miss of about
15 ps. The rest is the port buffer, which no RTL change removes. In T16a
repair left the ``hold_req`` flop at x2, hence its -31 ps. The F path is
unchanged in logic, yet it moved from -64.1 to -89.7 ps, which is the spread
between runs (record T6). A variant that decoded each specifier once and
flattened the threshold of three placed at -139 ps and was not kept, because
synthesis rebuilt the one-hot compares and the decoded lines carried as many
loads as the raw bits.

Figures at placement on an ideal clock. The flow's notch pattern now names the
complemented register, as in T16a, but no full run has been made with it. The
``instr`` to ``hold_req`` path still has no fix inside the F cycle.
