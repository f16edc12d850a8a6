010: slice with stitched chains, sign-off
=========================================

The RTL changed again (assertions that wait for the first reset), so the
slice was synthesized anew (24,224 cells, 4,361 flops) and placed in a core
of 162.86 x 116.64 um. The clock tree stage now takes the stitched
database of the scan stage (run 009). Each SRAM got its own clock buffer
beside its pin (run 008), and the flow went on to a clean detailed route:

.. code-block:: text

   SRAM clock: g_mantissa\[3\].u_mantissa_sram.u_ram on g_mantissa3_u_mantissa_sram_u_ram_clkbuf, fed from clknet_0_clk_regs beside leaf clkbuf_1_1__f_clk_regs, 89.9 um away
   [INFO DRT-0199]   Number of violations = 0.
   Design area 9877 um^2 52% utilization.
   final slow setup: clk -6.7
   final fast hold: clk 1.1

The tree and global-route repair ran against the scan-out budget of 600
ps, which the lockup latches at the chain ends cannot meet (they launch on
the falling edge, 190 ps short). The SDC now gives the top 300 ps of those
paths, and the final timing above is against it.

The full sign-off (a first attempt read the GDS of run 008, since it was
started before the new one had been streamed, and failed lvs on every
cell; it was stopped and run again) ended as follows:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   FAIL  slack        35 of 36 items passed
           fail output_setup/func/SS: -0.002318 ns (at least 0), out_lanes[195]_reg/QN to out_lanes[195]; 1 of 530 endpoints miss, by 0.002318 ns in all
   FAIL  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.072009 ns (at most 0.05555), scan_lockup_4/CLK at 0.206, mean 0.278; 2 of 812 port registers over
           fail slew/func/TT: 70.217 ps (at most 60), a1_partial[384]_reg/CLK; 1 of 4369 pins over
           fail port_skew/func/FF/clk: 0.055738 ns (at most 0.05555), g_align[0].partial_operand[10]_reg/CLK at 0.2223, mean 0.1666; 1 of 812 port registers over
   SIGNOFF FAIL reduction_slice (not signed off): 24 passed; failed: slack, clocks, electrical

The SRAM buffers took the clock slew from 196 to 70 ps (one pin left over
the limit). The scan outputs are driven straight by the lockup latches,
which the stitching placed after placement had buffered every port, and
the latches are port registers clocked 72 ps ahead of the mean arrival.

Fix for the next run: the clock tree stage puts a BUFx2 port buffer
between each lockup latch and its ``scan_out`` pin, and the tree and repair
run against the 300 ps budget. The latch skew and the last slew pin are
open.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - this run
     - limit
   * - setup slack, func SS (ps)
     - +22.6
     - -2.3
     - 0
   * - hold slack, func FF (ps)
     - +3.3
     - +1.1
     - 0
   * - port register skew, SS (ps)
     - 70.7
     - 72.0
     - 55.6
   * - clock slew at TT (ps)
     - 196.3
     - 70.2
     - 60
   * - static drop
     - 0.30%
     - 0.34%
     - 0.5%
   * - utilization (sign-off)
     - 53.6%
     - 52.0%
     - 53% within one point
   * - DRC markers
     - 0
     - 0
     - 0
