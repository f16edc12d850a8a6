005: top placement with the settled flow
========================================

The top was floorplanned from the slice abstract of run 004 (164.59 x
118.80 um): a strip of 785.70 x 157.14 um, 5:1, with channels of 7.78 um
between slices 0 and 2 and between slices 1 and 3, an 18 um west margin and
a center column of 92.47 um. Its netlist has 35,112 cells and 10,046 flops
of its own, three times the 12,000 cells the specification estimates for the
top, and the scan stage swapped every flop. Global placement ran timing
driven without the routability mode (run 003).

.. code-block:: text

   Design area 88321 um^2 73% utilization.
   worst slack max 148.6
   tns max 0.0
   worst slack min 18.8
   Total          6274193        893926           14.25%             0 /  0 /  0

Timing at SS met with 148.6 ps to spare. The top's slack leaves out the
paths inside the slices, which the slow timing model covers only at their
pins. The worst endpoints by register:

.. list-table::
   :header-rows: 1

   * - endpoint
     - worst slack (ps)
   * - ``u_egress.u_result_fifo.stored_count``
     - +148.6
   * - ``u_egress.u_result_fifo.write_pointer``
     - +169.8
   * - result FIFO SRAM ``we_in`` and ``ce_in``
     - +186.4
   * - ``in_ready_reg``
     - +203.3
   * - ``round_mantissa``
     - +218.5

All of them start at ``out_ready``, whose 500 ps budget leaves 546 ps for
the output register's enable and the FIFO's read advance. The dealt blocks
reach slices 0 and 3, up to 330 um from the deal register, without a miss.

The global router found no overflow in the bands, with 14% of the M2 to M7
resources in use. Two buffered nets of the reset path from
``pin_rst_n_reg`` at the west edge stay over the 320 ps slew limit (418 and
346 ps). Repair buffers ``scan_en`` for its
10,225 pins as a chain of up to 91 buffers, mostly BUFx8, which takes 8.0 ns
from the pin to the farthest SE pin and leaves 1.3 ns of setup slack in
shift mode (at the slice, 19 buffers and 1.7 ns). The floorplan check passes, and
``signoff run --early`` ends SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing.

The grid reports 34 places where an M5 strap straddles the west edge of the
half B FIFO SRAM and no V4 fits over the pin (PDN-0110); the other straps
over that SRAM connect it, and the supply check passes.

Not checked here: clock tree, routing, hold at the fast corner, IR drop, and
timing through the slices (only their models are read).
