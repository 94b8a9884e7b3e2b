T15: SLVT guard
===============

T14 placed the T12 RTL at 63.5% and -94.2 ps with 27.2% SLVT cells. Its
``port_select`` flops stayed in the arbiter region in the middle, 76 um from
bank 0's read multiplexer, and the R path from them missed by 46 ps. T14a let
them go to their banks and read -87.5 ps, but repair then spent SLVT on
repeaters and reached 30.2%, over the 28% limit. A higher placement effort
(T14h) moved nothing. T14b kept inverters and buffers LVT and fell to
-101.7 ps, because the logic lost its SLVT too.

T15 keeps only the buffers LVT. SLVT gains more a cell in logic than in a
repeater, and the long wires of the tile are what repair buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS ps
     - TNS ns
     - SLVT
     - Placed
   * - T14
     - shallow notches
     - -94.2
     - -17.4
     - 27.2%
     - 63.5%
   * - T14a
     - selects free to leave the arbiter region
     - -87.5
     - -17.0
     - 30.2%
     - 64.2%
   * - T14b
     - no SLVT inverters or buffers
     - -101.7
     - -28.4
     - 17.5%
     - 65.0%
   * - T15
     - no SLVT buffers
     - -64.1
     - -18.3
     - 25.6%
     - 64.4%

T15 is the tile the cluster is planned on: 180.0 x 71.82 um, 53,423 cells. It
repeats exactly: placed three times from a clean build folder and once from a
copy of the scan checkpoint, it gave the same DEF each time. Its failing
groups:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Worst ps
     - Ends
   * - ``instr`` to ``hold_req``
     - -64.1
     - 1
   * - ``instr`` to ``port_select``
     - -58.8
     - 300
   * - ``port_select`` to held operands
     - -54.8
     - 228
   * - ``word_bank`` to ``port_select``
     - -44.9
     - 20
   * - held to held
     - -40.0
     - 17
   * - result flops to ``result``
     - -21.4
     - 160
   * - ``truth_table`` to held
     - -20.4
     - 2
   * - ``port_select`` to staged
     - -19.5
     - 16
   * - ``hold_req`` flop to ``hold_req``
     - -4.8
     - 1

``hold`` to the clock gate enables meets. The worst path::

   333.2  instr[295] (input delay 35%)
   601.1  after the input buffer and the specifier's fan-out tree
   956.1  hold_req D after 16 cells of compare, present bits and threshold
          required 891.9

The R path's -55 ps runs from bank 0 (x = 6 um) to lane 4's slot 17
(x = 174 um), the crossbar's reach across a 2.5:1 outline. The early sign-off
passed its lock, tap, constraint and exception checks, with the 8,050 scan
inputs open until stitching. The drop analysis at the upper-bound activity
(56.5 mW) read 8.52 mV (1.35%) on VDD and 6.02 mV on VSS, over the 0.8% limit
at one spot, two abutting arbiter clock gates taken at full clock power. Only
15 of the 53,423 VDD pins drop more than 5 mV. That stays open until the bench's peak
activity replaces the bound or the two gates are spread. Figures at placement
on an ideal clock, with no clock tree or routing.
