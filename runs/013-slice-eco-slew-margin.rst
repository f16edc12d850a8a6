013: slice ECO with a slew margin
=================================

The ECO of run 012 rerouted every net, and one flop output came back at
320.0 ps of slew at SS against its limit of 320 (318 ps before). The ECO
now repairs slew to 5% under the limit, and it found two such nets on the
same routed database:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 8 cells new, resized or moved, 15 nets to reroute
   ECO route: 0 violations
   eco slow setup: clk 39.0
   eco fast hold: clk 6.6

Slew passed at sign-off (worst 301 ps at SS), and so did timing and the
clocks. The changed nets were still routed globally by the incremental
router among the old wires, before those were taken off, and 8 of them
came out open, although the detailed router reported no violation:

.. code-block:: text

   fail opens: 8 of 27575 signal nets open: net9637 (_31439_/A on M1 at 93.339 77.371 um does not reach _20253_/A), net9636 (_31695_/A1 on M1 at 120.555 76.833 um does not reach _31485_/A1), net9638 (hold9639/Y on M1 at 82.577 2.196 um does not reach input4668/A) ...
   SIGNOFF FAIL reduction_slice (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, clocks

Their guides missed pins, as the routes read from the database's guides
did in the RSZ-0074 stops of run 012. In run 012 the same round had left
no net open. Fix for run 014: the wires are taken off first, and the whole
block is routed globally and in detail again, as in the two route stages.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - this run
     - limit
   * - setup slack, func SS (ps)
     - +34.0
     - +39.0
     - 0
   * - hold slack, func and shift FF (ps)
     - +6.6
     - +6.4
     - 0
   * - worst slew at SS (ps)
     - 320.0
     - 301.2
     - 320
   * - port register skew, SS (ps)
     - 28.0
     - 27.7
     - 55.6
   * - clock pin slew, TT (ps)
     - 39.6
     - 39.8
     - 60
   * - open nets
     - 0
     - 8
     - 0
   * - utilization
     - 51.7%
     - 51.7%
     - 53% within one point
