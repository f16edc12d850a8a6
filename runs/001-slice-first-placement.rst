001: first placement of the slice
=================================

The first synthesized slice (25,070 cells, 4,352 flops, five SRAMs) went
through floorplan, grid, scan swap and placement. Every DFFHQN became an
SDFH flop before placement, so the outline and the placed timing count the
scan flops. The outline was solved from that area (3,531 um2 of cells with
scan, 5,969 um2 of SRAM, 16% growth to routing) for 53% and the top's 5:1
strip, which gave a core of 161.57 x 118.80 um.

The placement itself was clean: timing met at SS with ideal clocks and the
global router found no overflow. The electrical report was not.

.. code-block:: text

   worst slack max 51.5
   tns max 0.0
   Pin                                    Limit    Slew   Slack
   s0_block[49]_reg/SE                   320.00 26481.00 -26161.00 (VIOLATED)
   (4,360 violators, every one an SE pin)

The func SDC holds ``scan_en`` at 0 by case analysis, and ``repair_design``
leaves a constant net alone. The scan enable of 4,352 flops therefore stayed
on one wire with a 26 ns transition. Shift timing would have inherited that
net as it stood.

Fix: the placement stage frees ``scan_en`` and cuts its paths with a false
path, in the flow only. Repair then buffers the net for slew and load, and
shift timing stays with the shift mode. Run 002 moved this step behind
global placement. The same run
also showed that snapping the core height to 2.16 um added 1.7 um to the
slice and 17 um to the top's center column (108 um against 90), so the core
height is now snapped to 0.54 um.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the fixes (runs 004 and 005)
   * - SE pins over the slew limit
     - 4,360
     - 0
   * - slice core (um)
     - 161.57 x 118.80
     - 162.86 x 116.64
   * - top center column (um)
     - 108.45
     - 92.47

The later runs also read a newer netlist (24,193 cells), so their core
follows from its area as well as from the finer snap.

The worst path starts at ``s0_entry`` and ends at the aligned partial
operands of a lane group. It is the R1 forward select: the 8-bit entry
compare against the result and write-hold registers drives the select of
every partial bit, through four buffer levels (556 ps of the 1,008 ps path).
