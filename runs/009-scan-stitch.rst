009: scan chains stitched at both levels
=======================================

The eight chains were stitched into the placed slice of run 006 and into
the top's placed database in the build (88,127 um2), then flushed in
simulation at both levels. At each level a chain leaves the scan pin edge
on one half of the core and comes back on the other half. Each half's
flops are dealt to the chains as lanes by their distance from the middle
line, and a chain takes its lane in stripes of 1.5 um across the way,
which took a third of the wire of 10 um stripes. Every SI tie that the
chains replaced was removed, and the added cells were legalized in place.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - flops
     - 4,361
     - 10,046 and 8 added
   * - chain length (flops)
     - 545 to 546
     - 3,436 to 3,441 with the slice segments
   * - wire between chain neighbours, per chain (um)
     - 935 to 1,158
     - 2,739 to 3,418
   * - longest hop (um)
     - 124
     - 452
   * - cells added
     - 8 ``DLLx1_ASAP7_75t_R``
     - 8 ``SDFHx1_ASAP7_75t_R``
   * - tie cells removed
     - 4,369
     - 10,086
   * - largest legalization move (um)
     - 0.6
     - 1.0
   * - design area (um2)
     - 9,475 (9,664 placed)
     - 87,883 (88,127 placed)

A slice segment ends in a lockup latch beside its ``scan_out`` pin, open
while the clock is low and clocked by the segment's last flop. A top chain
ends in a flop of its own at the west edge, 1 um from its ``scan_out``
pin, which takes its clock and scan enable from ``pin_rst_n_reg`` beside
it. Each chain's flops and parity are written to ``stitch/chains.txt``,
which the top's stitching reads for the slice segments.

Simulation
----------

The scan shift bench drives ``test_mode`` and ``scan_en`` high and flushes
a block of 0s, a block of 1s and a block of 0011 through every chain, each
block as long as the longest chain, with odd chains taking the complement.
Every bit is checked at the cycle and value that the chain's length and
parity give. The reset bench runs the top in Icarus from unknown
registers, holds ``rst_n`` low for 8 cycles, and then sends a
``WORKER_COUNT`` write of 1, a data packet that completes slot 5, and a
read, with 6 cycles of back-pressure.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``scan-sim``, slice
     - PASS, 2,190 shift cycles
     - 44 s to build, under 1 s to run
   * - ``scan-sim``, top with four slices
     - PASS, 13,773 shift cycles
     - 156 s to build, 4 s to run
   * - ``scan-sim-fault``
     - chain 3 fails (824 bits) with the SI of ``s0_block[129]_reg`` tied low, the others pass
     - 45 s
   * - ``xcheck``
     - PASS, control outputs known from the third cycle of reset on, 2 packets (6 flits) out
     - 40 s
   * - ``xcheck-fault``
     - fails with ``out_valid_reg`` fed from its own output
     - 40 s

The outputs were unknown in the first two cycles of reset and known from
the third, as "Reduction engine interface" gives under Reset. Verilator's
DFG optimization took 137 s of the top's build, so the bench is built
without it and with unoptimized C++.

Timing
------

Timing at SS from the stitched databases, with estimated wires and ideal
clocks, against the same analysis of the placed ones:

.. list-table::
   :header-rows: 1

   * - figure
     - slice placed
     - slice stitched
     - top placed
     - top stitched
   * - func WNS (ps)
     - +134.2
     - -163.8
     - +136.1
     - -142.1
   * - func WNS at flop D pins (ps)
     - +134.2
     - +121.8
     - +137.6
     - +148.2
   * - func WNS at slice inputs (ps)
     -
     -
     - +136.1
     - -71.5
   * - func TNS (ps)
     - 0
     - -1,306.7
     - 0
     - -610.4
   * - hold (ps)
     - +20.6
     - -2.4
     - +18.8
     - +18.8
   * - shift WNS (ps)
     - +7,547.6
     - +4,280.7
     - +1,460.0
     - +1,434.4
   * - pins over the slew limit
     - 0
     - 12
     - 0
     - 66

At the slice, every func miss is a ``scan_out`` port. The lockup latch
opens at the falling edge, 555 ps into the cycle, and the port's 600 ps
budget leaves 481 ps after uncertainty. Hold misses by 2.4 ps from the
``scan_in`` ports, whose minimum input delay is 0, to the first flop of
each segment.

At the top, the misses are long hops. Each chain turns from the north to
the south half at the east end with a hop of 306 to 452 um, and its first
flop lies 240 to 426 um from the ``scan_in`` pins in the northwest corner.
Those nets carry slews up to 1.9 ns, and the SI pins at their ends miss
by up to 142 ps. Where a hop starts at a deal register, it also loads the
register's path into a slice (``u_slice3/in_block[254]``, -71.5 ps). Two
rounds of ``repair_design`` and legalization on the stitched top, tried
apart from the flow, brought func WNS back to +130.2 ps with 45 buffers
and left no slew violation. The top's ``scan_out`` ports meet their 555 ps
budget in func with 418.5 ps to spare.

The top was timed here with the slice views written before the slice's
chains were stitched, which have no timing arc to ``scan_out``. The
project's constraint check therefore finds 29 unconstrained flop inputs
behind the slices until the views are written from the stitched slice.

Not checked here: hold with the clock tree, shift timing through the
slices' own scan paths at the top, and the chains in the routed netlists.
