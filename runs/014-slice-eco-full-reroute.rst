014: slice ECO with a fresh global route
========================================

To avoid the open nets of run 013, the ECO took every wire off first and
routed the block globally and in detail from scratch, after the same
repairs as in run 013. The routing was clean, but the fresh global route
put the nets on other tracks than the global route stage had, and timing
moved by far more than the reroutes of runs 012 and 013 had moved it:

.. code-block:: text

   Total          1871483        375802           20.08%             0 /  0 /  0
   ECO route: 0 violations
   eco slow setup: clk 10.6
   eco fast hold: clk -6.9

Sign-off failed on hold and slew, which the repair on the old routing had
met:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst output4833/A 0.3433 ns (at most 0.32), _38701_/A1 0.3388 ns (at most 0.32)
   fail hold/func/FF: -0.006851 ns (at least 0), g_align[29].partial_operand[14]_reg/QN to out_lanes[477]_reg/SI; 1 of 9308 endpoints miss, by 0.006851 ns in all
   fail wire_length_um: 2.1648e+05, recorded as 2.1211e+05 (within 4.24e+03)

A repair on extracted parasitics only holds if the routing afterwards
keeps the old guides, so a fresh global route is no way out. We went back
to the ECO of run 012, whose database is the best so far (one pin at 320.0
ps of slew against 320), and rebuilt final, layout and views from it. The
next ECO should take the wires off before the incremental global route,
keep the 5% slew margin of run 013, and be checked for open nets before
sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 013
     - this run
   * - setup slack, func SS (ps)
     - +34.0
     - +39.0
     - +10.6
   * - hold slack, func FF (ps)
     - +6.6
     - +6.4
     - -6.9
   * - pins over the slew limit at SS
     - 1
     - 0
     - 11
   * - open nets
     - 0
     - 8
     - 0
