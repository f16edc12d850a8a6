004: slice placement with the settled flow
==========================================

This run took the current slice netlist (24,193 cells, 4,353 flops) through
the flow as it now stands: synthesis buffers removed and a BUFx2 at every
port before placement (``buffer_ports`` alone had picked the HB3xp67 delay
cell), tie cells split and left to global placement, and the scan enable
buffered after placement (run 001). The outline came out at a core of
162.86 x 116.64 um from 3,434 um2 of cells with scan.

.. code-block:: text

   Design area 9672 um^2 51% utilization.
   worst slack max -6.1
   tns max -12.1
   Total          1871657        340605           18.20%             0 /  0 /  0

Placed timing at SS misses by 6 ps on two endpoints, inside the 55 ps that
placement may leave. Every path of the forward select from run 001 now has
135 ps to spare. The worst endpoints by register, with scan_en held low as
in func:

.. list-table::
   :header-rows: 1

   * - endpoint
     - worst slack (ps)
   * - ``r1_partial_shift``
     - -6.1
   * - ``r1_block_shift``
     - +18.1
   * - ``r1_max_exponent``
     - +21.2
   * - ``out_lanes`` (ports)
     - +99.1
   * - ``n1_group_shift``
     - +110.8

The three worst are the R1 exponent path: the all-zero detect over the 256
mantissa bits of ``s0_block`` (six levels of AND4 and AND5), the block
exponent select, the compare with the partial's exponent and the shift
amounts, 1,027 ps in all. Repair also sized ``r1_partial_shift[4]`` up to
SDFHx4 for its fanout, whose setup time is 60 ps against 30 ps for the
SDFHx1 beside it.

.. code-block:: text

   s0_block[93]_reg/QN (SDFHx1_ASAP7_75t_R)     84.2   84.2
   _35676_/Y (AND4x1_ASAP7_75t_R)                86.3  170.5
   ...
   _35714_/Y (AND4x1_ASAP7_75t_L)                95.3  580.7
   place6064/Y (BUFx2_ASAP7_75t_R)               93.6  674.3
   ...
   _35865_/Y (OA31x2_ASAP7_75t_R)                86.5 1018.0
   r1_partial_shift[4]_reg/D (SDFHx4_ASAP7_75t_R)       1027.2
   library setup time                           -59.9
   slack (VIOLATED)                                       -6.1

Shift mode has 7.6 ns of setup slack. Hold with ideal clocks is +22 ps in
both modes. The global router found no overflow with 18% of the M2 to M6
resources in use, no pin is over its slew, load or fanout limit, and the
floorplan check passes. ``signoff run --early`` on this database ends
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passing.

The 51% placed includes 4,384 tie cells (192 um2, 1.0 point) that the chain
stitching will remove. From here the clock tree, hold buffers and repair
must add about 590 um2 (17% of the scan netlist's cell area) to reach 53% on
the routed database, within the 8 to 24% that such runs have grown.

Not checked here: clock tree, routing, hold at the fast corner, IR drop.
