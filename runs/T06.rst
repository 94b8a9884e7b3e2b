T6: placement seeds
===================

T4 placed the first five-lane tile (36,372 cells, 157.2 x 63.7 um at 71%) at
-42.8 ps with the flow's default seed. T5 placed the same netlist with two
other seeds and read -117 ps and -102 ps. The failing ends of seed 2 showed
why: 1,004 ends ran from ``entry_now`` to the held operand registers, through
the port-address logic, the bank read multiplexer and the crossbar.

::

   u_arbiter.entry_port[17]          55 ps
   address of bank 4 at the select  300 ps
   bank 16:1 read multiplexer       660 ps
   port data to 20 slot muxes       780 ps
   operand held D                   918 ps   required 898

The tile sat on a knife edge in two places, both RTL depth: this R path, and
the F path from ``instr`` into the arbiter. T6 put the arbiter in a region in
the middle of the tile, which helped some seeds (-27.8 ps) and not others
(-55.8 ps). T7 placed three times, kept the best and placed it again, and read
-40.9 ps on 143 ends.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS ps over seeds
   * - T4, T5
     - default, then seeds 2 and 3
     - -42.8, -117, -102
   * - T6
     - arbiter region in the middle
     - -55.8, -27.8, -31.7, -49.1
   * - T7
     - best of three, placed again
     - -40.9

The outcome was that a best-of-several result cannot be repeated, so from T12
on the flow pins one seed and four threads, and the failing paths are fixed by
their cause in the RTL (registered bank port selects, a shallower ``hold_req``,
bank writes off ``hold``). The spread remains: one-line RTL changes far from
the F path still move the WNS by 30 to 50 ps (T16), so single runs do not
resolve 10 to 20 ps. Figures at placement on an ideal clock.
