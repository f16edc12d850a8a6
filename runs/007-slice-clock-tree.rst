007: slice clock tree, repair and global route
==============================================

The placed slice of run 006 went through the new clock tree stage and
global route. Before the tree, the 171 buffers that repair had strung on
``scan_en`` were removed and the 4,368 SE and clock gate test enable pins
regrouped by place: leaves of at most 24 pins, one BUFx4 each at the
group's centre, and a second level the same way.

.. code-block:: text

   [INFO RSZ-0026] Removed 171 buffers.
   Fanout tree: scan_en drives 4368 loads through 272 buffers in 2 levels (171 buffers removed)

The first attempt built the tree in a session with both corners loaded and
stopped while balancing the gated branches:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

Fix: the tree is built with the slow corner alone, and the repair after it
runs in a second session with both corners, where the SDC is read with
``::clock_tree_built`` set so that the port budgets count from the tree's
mean arrival. The SRAMs' clock pins were taken off the net before the tree
and hung on the leaf of the ungated register tree nearest each of them (29
to 89 um away, since only two leaves of that tree are not behind a clock
gate).

.. code-block:: text

   Total number of Clock Roots: 9.
   Total number of Buffers Inserted: 280.
   Total number of Sinks: 4368.
   [INFO RSZ-0046] Found 1150 endpoints with hold violations.
       final |       8 |      30 |            0 |    +3.7% |  15.039 |   0.000 | s0_block[106]_reg/D
   Design area 10100 um^2 53% utilization.
   cts slow setup: clk 2.7
   cts fast hold: clk 4.3

The registers see about 375 ps of insertion at SS, and the clock gates 114
ps. The worst of the 1,150 hold misses at FF was an SRAM data input
(``wd_in``), whose 50 ps hold time a short path from a flop does not cover.
Legalization and mirroring after the hold repair took 11 ps of its 15 ps
margin.

Global route found no overflow. On its parasitics setup missed by 8 ps and
hold at FF by 22 ps, and one round of repair with incremental rerouting
closed both:

.. code-block:: text

   Total          1880480        354186           18.83%             0 /  0 /  0
   grt slow setup: clk -7.9
   grt fast hold: clk -21.7
   [INFO RSZ-0032] Inserted 540 hold buffers.
   Design area 10154 um^2 54% utilization.
   repaired slow setup: clk 2.2
   repaired fast hold: clk 2.6

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 006)
     - after the tree
     - global route, repaired
   * - setup slack at SS (ps)
     - +134.2 (ideal clock)
     - +2.7
     - +2.2
   * - hold slack at FF (ps)
     -
     - +4.3
     - +2.6
   * - design area (um2)
     - 9,664
     - 10,100
     - 10,154
   * - utilization
     - 51.0%
     - 53.3%
     - 53.6%
