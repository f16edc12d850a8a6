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

Sign-off
--------

A full ``signoff run`` of this database, with the slice it was built on
signed off beside it, failed on equiv, rtl, slack, clocks, electrical and
levels, and passed the rest, DRC and LVS among them (48 minutes with 5
cores, drc the longest at 16):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 162 s
           fail macros: 32 of 1756 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], u_slice3/scan_in[1], u_slice3/scan_in[2], u_slice3/scan_in[3], u_slice3/scan_in[4] and 27 more
   FAIL  electrical   11 of 13 items passed, 599 s
           fail slew/func/SS: 247 pins over; worst _32386_/Y 0.4849 ns (at most 0.32), _32277_/Y 0.4782 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 606 s
           fail setup/func/SS: -0.009177 ns (at least 0), u_round3.round_valid_reg/QN to u_egress.merge_data[312]_reg/D; 1 of 22074 endpoints miss, by 0.009177 ns in all
           fail hold/func/FF: -0.030857 ns (at least 0), rst_n to pin_rst_n_reg/D; 10 of 22074 endpoints miss, by 0.1696 ns in all
   FAIL  clocks       8 of 10 items passed, 1057 s
           fail slew/func/TT: 102.72 ps (at most 60), deal_block_a[248]_reg/CLK; 118 of 10118 pins over
   PASS  drc          3 of 3 items passed, 2868 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail reduction_slice: build/signoff/reduction_slice/report.json says FAIL
   figures: ... power_mw=152.75 period_ns=1.111 setup_slack_ns=-0.009177 hold_slack_ns=-0.032347 ...

- equiv and rtl: the RTL ties each slice's ``scan_in`` to 0, and the
  stitched chains drive it from the top's segment, so in functional mode
  the slices' scan inputs toggle where the RTL holds them. Nothing inside a
  slice sees it with ``scan_en`` low, but sign-off compares the inputs of
  every macro. ``[[inserted]]`` names only ports: with
  ``u_slice*/scan_in*`` added it refused the configuration ("matches no
  port of the final netlist").
- hold: every miss starts at an input port (``rst_n``, ``out_ready`` into
  the SRAM enables, ``scan_in``). The flow's two-corner session timed these
  about 22 ps better at FF than sign-off, which loads one corner at a time
  (``rst_n``: -8.7 ps in the final stage, -30.9 ps here). Paths between
  registers agreed within a picosecond.
- levels: the slice this top was built on is an older one than run 012,
  without the routed ECO stage, and fails hold by 7.5 ps on its own.

Flat timing
-----------

``scripts/flat_timing.tcl`` on this database's views and those of its
slice, one corner and mode a session, as ``make flat-timing`` runs it:

.. list-table::
   :header-rows: 1

   * - session
     - flat
     - top alone
     - slice alone
   * - func, setup at SS (ps)
     - -82.7 (13 endpoints)
     - -9.2
     - +20.3
   * - func, hold at FF (ps)
     - -15.1 (79 endpoints)
     - -30.9
     - -7.5
   * - shift, setup at SS (ps)
     - +4,183.8
     - +4,341.1
     - +4,512.7
   * - shift, hold at FF (ps)
     - -16.6 (79 endpoints)
     - -32.4
     - -7.5

The top alone equals sign-off's figures, both taking one corner in a
session. The flat setup miss crosses a slice pin: ``deal_entry[6]_reg`` into
``u_slice3/s0_entry[6]_reg``, where a top buffer drives 62 fF with 223 ps of
slew into the slice's first cell, a hold buffer (HB4xp67), which then takes
595 ps. The slice's timing model priced that input far lower. The deal nets
into the slices need a slew well under the 320 ps limit, which is next.
