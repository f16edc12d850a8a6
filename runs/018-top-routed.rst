018: top detailed route, final database, GDS and views
======================================================

The global route of run 017 went through detailed routing on M2 to M7 with
8 threads. It took 1 h 45 min and 18.6 GB, and the last violations went in
the sixth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15898.
   [INFO DRT-0199]   Number of violations = 1790.
   [INFO DRT-0199]   Number of violations = 1029.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:41:13, elapsed time = 01:44:52, memory = 15134.60 (MB), peak = 18647.10 (MB)
   Total wire length = 589506 um.

M7 carries 5,768 um, the wires that cross the slices. The final stage filled
the rows, checked the supplies and timed the extracted database at both
corners:

.. code-block:: text

   Design area 89247 um^2 73% utilization.
   final slow setup: Group Slack ------------------------------------------- clk -33.4
   final slow hold: Group Slack ------------------------------------------- clk 16.1
   final fast setup: Group Slack ------------------------------------------- clk 189.6
   final fast hold: Group Slack ------------------------------------------- clk -8.7
   tns max -154.1

``flow/stream.sh`` merged the slice's GDS into the top's (185 MB), and the
views were written from the final database: abstract, netlist, one Liberty
and SPEF per corner, and the two SDCs.

.. code-block:: text

   stream: build/reduction_engine/final/final.gds written, 0 errors

.. list-table::
   :header-rows: 1

   * - figure
     - global route, repaired (run 017)
     - final, extracted
   * - setup slack at SS (ps)
     - -26.5
     - -33.4
   * - TNS at SS (ps)
     - -160.5
     - -154.1
   * - hold slack at FF (ps)
     - -26.0
     - -8.7
   * - DRC markers
     -
     - 0
   * - design area (um2)
     - 89,247
     - 89,247
   * - utilization
     - 73%
     - 73%

Setup now misses on input paths from ``in_data`` (-33.4 ps) and
``out_ready`` (-12.3 ps), and on ``u_round3.round_valid_reg`` into the
merge register (-9.2 ps). Hold at FF misses on ``rst_n`` into
``pin_rst_n_reg`` (-8.7 ps) and on ``out_ready`` into the chip enables of
the result FIFO SRAMs (-6.2 ps). The worst input path carries two HB4xp67
hold buffers that repair put in at the tree for hold at FF, and its register
is clocked 181 ps before the register that the port budgets count from,
derates included:

.. code-block:: text

   1229.5 1229.5   clock network delay (propagated)
    445.0 1674.5 ^ input external delay
     88.1 1765.2 ^ hold21243/Y (HB4xp67_ASAP7_75t_R)
    240.0 2083.4 ^ hold21244/Y (HB4xp67_ASAP7_75t_R)
   1048.5 2159.5   clock network delay (propagated)

On the extracted parasitics the clock came out faster than the estimate
it was balanced on, and not by the same amount everywhere:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS, estimate (run 016)
     - SS, extracted
     - FF, extracted
   * - top registers, mean
     - 1,183.4
     - 1,126.1
     - 704.2
   * - top registers, 1% to 99%
     - 1,155.7 to 1,208.8
     - 1,088.3 to 1,173.8
     - 667.2 to 741.4
   * - slice registers, west (slices 0 and 2)
     - 1,187.4 and 1,187.5
     - 1,168.1 and 1,176.8
     - 763.6 and 772.3
   * - slice registers, east (slices 1 and 3)
     - 1,188.0 and 1,187.3
     - 1,139.1 and 1,130.3
     - 739.0 and 730.2

The slices' registers now sit 4 to 51 ps after the top's mean at SS and
26 to 68 ps after it at FF, the west pair later than the east pair. The
east branch came out 40 ps faster than the west one once routed. The tree
is balanced on estimated wires. Balancing it again on the global route's
parasitics is the next step for the clock.

The extracted database has 247 pins over the 320 ps slew limit, up to
485 ps. They are the deal nets in the north band, each of which drives the
same input of two slices up to 250 um away (``deal_block_a[15]`` drives
``u_slice0/in_block[15]`` and ``u_slice2/in_block[15]``). Repair at global
route counted them as met and left 119 of them by the report after it.
