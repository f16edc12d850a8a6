022: the top's ECO with the global route started after the repairs (stopped)
============================================================================

The ECO of commit d099127 ran on run 020's routed top (14 threads,
outside make, from the same database), timed with the views of run 021's
slice, whose abstract equals run 020's. The one-corner sessions listed the
same 297 port endpoints at FF as in run 020. The repairs then ran through
without GRT-0703, since the incremental global route now starts after
them:

.. code-block:: text

   ECO clock: 61 leaves over 60 um split, 77 buffers added, 453 registers moved
   [INFO RSZ-0037] Found 349 long wires.
   [INFO RSZ-0038] Inserted 366 buffers in 419 nets.
   ECO port hold: 307 delay cells at 297 endpoints
   [INFO RSZ-0032] Inserted 1573 hold buffers.
   [INFO RSZ-0094] Found 16 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -88.610 |    -2084.8 |     -655.9 |     16 | u_ingress.g_buffer\[0\].buffer_data\[47\]_reg/SI
       final |       6 |      24 |        0 |      0 |     0 |    -0.0% |  -17.871 |    -1641.1 |      -17.9 |      1 | u_ingress.g_buffer\[0\].buffer_data\[47\]_reg/SI
   ECO: 2504 cells new, resized or moved, 4885 nets to reroute
   Design area 87699 um^2 73% utilization.

The port delay cells were 178 HB1xp67, 56 HB2xp67, 55 HB3xp67 and 18
HB4xp67, where run 020 had put an HB4xp67 or more on every endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 022
   * - buffers for slew and wire length
     - 1,170 (120 um)
     - 366 (200 um)
   * - setup slack at SS before the setup repair (ps)
     - -151.1
     - -88.6
   * - endpoints over setup before the setup repair
     - 177
     - 16
   * - setup slack at SS after the setup repair (ps)
     - (stopped)
     - -17.9

The one endpoint left is the first flop of scan chain 7, behind
``scan_in[7]``, which lacked 84.1 ps of hold at FF and took three delay
cells. The changed nets got their global routes, and the detailed routing
of the whole block had begun when the session ended, which stopped the
run. Its routed result, final database and sign-off are not known.
