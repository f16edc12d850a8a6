008: slice routed, first sign-off
=================================

The slice of run 007 was routed in 20 minutes on 8 threads, filled with
plain filler cells of both flavours, streamed with the platform's layer
map, and its views were written one corner a session. Detailed routing
ended clean, and timing on the extracted final database was met at both
corners:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   final slow setup: clk 17.5
   final fast hold: clk 3.3

The first full sign-off of this database (the chains not yet stitched)
passed timing, electrical, routing, grid, ir, drc and lvs:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       6 of 10 items passed
           fail port_skew/func/SS/clk: 0.070705 ns (at most 0.05555), s0_valid_reg/CLK at 0.3394, mean 0.2686; 1 of 798 port registers over
           fail slew/func/TT: 196.32 ps (at most 60), block_exponent[5]_reg/CLK; 19 of 4361 pins over

Both clock misses are on the two leaves of the ungated register tree. The
SRAMs' clock pins had been hung on those leaf nets (run 007), up to 89 um
from the leaf buffer, so each leaf drove a long wire and two or three SRAM
clock pins besides its registers. Its registers, ``s0_valid_reg`` among
them, came 70 ps after the mean arrival, and their clock slew reached 196
ps at TT.

Fix: each SRAM now gets a clock buffer of its own beside its clock pin,
of the same cell as the nearest leaf buffer and fed from that leaf's input
net, so it is clocked in step with the registers and loads no leaf. The
other failures (structure on the unstitched scan ports, gatesim on an
assertion that fired before reset, coverage, mutants and the record) are
not the layout's and were left to the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - limit
   * - setup slack, func SS (ps)
     - +22.6
     - 0
   * - hold slack, func FF (ps)
     - +3.3
     - 0
   * - port register skew, SS (ps)
     - 70.7
     - 55.6
   * - clock slew at TT (ps)
     - 196.3
     - 60
   * - static drop
     - 0.30%
     - 0.5%
   * - utilization
     - 53.6%
     - 53% within one point
   * - DRC markers
     - 0
     - 0
