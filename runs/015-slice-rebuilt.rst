015: the slice rebuilt by the merged flow, signed off and recorded
=================================================================

After the slice's closure and the top's clock trunk were merged, the slice
was rebuilt from its routed database by ``make views-reduction_slice
gds-reduction_slice`` (6 threads), through the ECO stage of run 012, and
signed off in full with ``--record``. The ECO did what it did in run 012,
to the picosecond:

.. code-block:: text

   ECO: 5 cells new, resized or moved, 10 nets to reroute
   ECO route: 0 violations
   eco slow setup: Group Slack ------------------------------------------- clk 34.0
   eco fast hold: Group Slack ------------------------------------------- clk 6.6

Sign-off left one item open, the pin at the slew limit listed in
``signoff/pending`` since run 012:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 582 s
           fail slew/func/SS: 1 pins over; worst _31403_/A1 0.32 ns (at most 0.32)
   SIGNOFF OPEN reduction_slice (not signed off): 26 passed; open: electrical

``runs/signoff.csv`` now holds this run's figures for the slice:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +34.0 ps
   * - hold slack, func and shift FF
     - +6.6 ps
   * - port register skew (SS)
     - 31.4 ps
   * - clock pin slew at TT
     - 39.6 ps
   * - clock latency at SS
     - 281.7 ps
   * - static IR drop
     - 0.33% (2.3 mV)
   * - power (workload, TT)
     - 31.4 mW, 25.8 of it in the SRAMs
   * - wire length
     - 214,456 um, M2 to M6
   * - cell area, utilization
     - 3,765 um2 of cells, 51.7% with the SRAMs
   * - DRC markers
     - 0

These are the slice views that the top's ECO of run 019 is timed with.
