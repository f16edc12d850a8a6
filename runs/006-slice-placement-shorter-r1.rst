006: slice placement on the shorter R1 path
===========================================

The slice was synthesized again from the RTL with the shorter R1 and
decision paths (24,179 cells, five SRAMs) and taken through floorplan,
grid, scan swap and placement with the flow of run 004. The outline came
out at a core of 162.43 x 116.64 um from 3,427 um2 of cells with scan.

.. code-block:: text

   Outline: cells 3427 um2 (scan), macros 5969 um2, core 162.43 x 116.64 um, die 164.16 x 118.80 um
   Design area 9664 um^2 51% utilization.
   worst slack max 134.2
   tns max 0.0
   worst slack min 20.6
   Total          1880515        334940           17.81%             0 /  0 /  0

The R1 exponent path that missed by 6 ps in run 004 now has room, and the
worst path is the N1 group shift select from ``a2_sum`` (873 ps, through
three AND4 levels of the zero detect and a MAJ). Shift mode has 7.5 ns of
setup slack. The global router found no overflow with 18% of the M2 to M6
resources in use.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - this run
   * - cells (synthesis)
     - 24,193
     - 24,179
   * - worst setup slack at SS (ps)
     - -6.1
     - +134.2
   * - worst path
     - R1 exponent to ``r1_partial_shift``
     - ``a2_sum`` to ``n1_group_shift``
   * - design area (um2)
     - 9,672
     - 9,664
   * - die (um)
     - 164.59 x 118.80
     - 164.16 x 118.80
