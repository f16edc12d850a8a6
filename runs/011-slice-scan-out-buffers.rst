011: slice with scan-out buffers and the 300 ps scan-out budget
==============================================================

The SDC's scan-out budget changed to 300 ps, and the clock tree stage now
buffers each scan output behind its lockup latch (run 010). Placement came
out the same, so the stitched database was kept and the flow ran from the
clock tree on. Detailed routing was clean again.

.. code-block:: text

   cts slow setup: clk 18.9
   cts fast hold: clk 12.1
   grt slow setup: clk -1.8
   grt fast hold: clk -16.0
   [INFO RSZ-0046] Found 336 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   repaired slow setup: clk 2.0
   repaired fast hold: clk -8.6
   [INFO DRT-0199]   Number of violations = 0.
   Design area 9872 um^2 52% utilization.
   final slow setup: clk 13.8
   final fast hold: clk -7.5

Setup now has 14 ps to spare at SS. Hold at FF does not: repair on the
global route's parasitics brought every endpoint to its 15 ps margin, and
the legalization and incremental reroute after it took 24 ps from the
worst ones. The ten misses left (at most 7.5 ps) are short paths between
registers of two gated branches, ``a1_block`` to ``g_align[23]`` and
``hold_lanes`` to ``aligned_partial``. In run 010 the same step lost 10 ps
and hold ended at +1.1 ps.

Next: a second hold repair on the global route's parasitics after the
incremental reroute, or a hold ECO on the routed database, and a margin
that covers what legalization takes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - this run
   * - setup slack at SS, final (ps)
     - -6.7
     - +13.8
   * - hold slack at FF, final (ps)
     - +1.1
     - -7.5
   * - hold buffers at global route
     - 376
     - 74
   * - design area (um2)
     - 9,877
     - 9,872
   * - utilization
     - 52.0%
     - 52.0%
