T18: bank reads scheduled in the banks
======================================

T17 missed by 93.5 ps on three groups. The F path went through 190 pairwise
compares, a rank in slot order, an address AND-OR and a decode before the
port-select flops (21 cells, -91.6 ps for the later passes, -93.5 ps into
``hold_req``). The R path from selects sitting between the middle and their
banks missed by 79.6 ps, 426 ps of it in buffers. Legalizing dragged
repeaters and port buffers back into their fences, from -65 ps before the
last legalization to -421 ps after it.

In T18 F only marks which entries each bank reads and whether any bank has
three or more. Each bank ranks its entries by entry number, registers the two
lowest as the next pass's port selects beside its read multiplexers and
keeps the rest, and each operand slot finds its port at the start of R by
comparing the banks' registered port addresses with its own entry. The
number of passes is unchanged. The arbiter fell from 13,102 to 4,957 cells.
The flow keeps a four-row port strip under the bank band, releases repeaters
that repair left outside their fence before each legalization, and keeps
inverters LVT.

.. list-table::
   :header-rows: 1

   * - Group
     - T17 ps
     - T18 ps
   * - R path
     - -79.6
     - +28.7
   * - bypass loop
     - -35.8
     - +19.7
   * - later passes
     - -91.6
     - +463
   * - ``hold_req`` port
     - -31.2
     - +19.9

T18 reads -18.0 ps and -0.098 ns on 16 ends, all on the same F chain:
``instr[318]`` arrives at 333.2 ps, the fetch-valid decode is fanned out at
516.7, the present bit is ready at 633.1, and the ``hold_req`` flop's input
at 921.8 against 903.7 required. T18 repeated exactly three times. Trials
without the arbiter fence (-115.1 ps) and with a grouped threshold (-60.0 ps)
were reverted. The clock tree, routing and the drop analysis were not run on
this tile.
