023: the top's clock tree by zones
==================================

The machine's build folder was lost again, so both levels were rebuilt from
RTL. The slice came through the unchanged flow (10 threads) and the top
through the clock tree of commit 88dbebf and its placement with repeaters
every 200 um (10 to 13 threads). The top's tree was built twice on one
placement: 023a measured the padding target again in every round, and
023b (the commit) holds it from the first measurement.

Slice
-----

The slice took 57 min from floorplan to views. Detailed routing took 16 min
on 10 threads, and the ECO's incremental route took up 20 changed cells and
43 nets:

.. code-block:: text

   ECO clock: 3 leaves over 60 um split, 3 buffers added, 16 registers moved
   ECO: 20 cells new, resized or moved, 43 nets to reroute
   ECO route: 0 nets of two pins or more without wires
   final slow setup: Group Slack ------------------------------------------- clk 29.2
   final fast hold: Group Slack ------------------------------------------- clk 5.0

``signoff run signoff/reduction_slice.toml -j 4`` took 17 min beside the
top's flow and passed:

.. code-block:: text

   SIGNOFF PASS reduction_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +29.6 ps, hold +5.0 ps, 31.5 mW, die 19,121 um2 (core 18,571 um2),
within the locked goal of 18,900 to 19,300 um2.

Placement of the top
--------------------

Cutting nets at 200 um put 749 buffers on 346 nets, where run 020 had found
the deal nets only at routing:

.. code-block:: text

   [INFO RSZ-0037] Found 344 long wires.
   [INFO RSZ-0038] Inserted 749 buffers in 346 nets.
   Design area 86665 um^2 72% utilization.
   worst slack max 153.1

Tree
----

The trunk script sorted the top's 10,118 registers and 101 clock gates
into nine zones with sinks (no register fell in the north bands over
slices 0 and 3) and copied 41 gates into the zones of their registers:

.. code-block:: text

   Clock trunk: 101 clock gates, 41 copies for registers in other zones
   Clock trunk: center_south 112, south_u_slice2 23, center_north 644, north_u_slice1 5, north_u_slice2 6, south_u_slice0 3, south_u_slice1 7, west 9, south_u_slice3 3 sinks
   Clock trunk: 9 zones, up to 5 buffers below the fork to a tap, fork at 398.7 um
   ECO clock: 15 leaves over 60 um split, 17 buffers added, 91 registers moved

Most of the top's registers are in the center column. The feeder's four
stages of 112 um took 52 ps each at SS on estimated wires (multiplexer
output at 32.7 ps, fork at 220.9 ps). Before any pad, the latest group (a
gated group of the center column's north zone) came at 714.6 ps and the
slices' registers at 692.0 to 706.8 ps, 253.9 ps of it inside the slice.
That is the target both trees padded to.

In 023a the target was measured again in each round. Pads rounded to the
nearest count overshot by up to half a pad, so the target rose to 744.1 ps
in three rounds and 672 group pads went in. 023b holds the target, and put
in 32 zone pads, 486 group pads and 9 slice pads:

.. code-block:: text

   Clock trunk: target 714.6 ps, latest group 714.6 ps, group means from 391.6 ps, slice registers 704.7 706.8 692.0 694.2
   Clock trunk: 149 groups, 32 zone pads, 486 group pads, 9 slice pads
   Clock trunk: group means 702.7 to 732.7 ps, top registers at 714.3 ps, slice registers 720.9 750.3 695.0 708.9 (253.9 inside)

The slices' pads did not balance them. ``trunk_slice_arrivals`` paired the
slices' clock pins, taken in database order, with their branch heads,
taken west to east, so one slice's arrival decided another's pads, and the
first pair of inverters ahead of a branch took about 35 ps at SS, not
13.5. ``u_slice1`` got four pairs and its registers arrive 67 ps after the
top's mean at global route. The pairing is fixed after this run, and slice
pads are now rounded down; the fix has not yet run on the top.

Figures
-------

One corner a session, ``scripts/clock_report.tcl`` on the global route's
database (023b), against run 020, whose figures are from its tree stage on
placement wires:

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - 023a
     - 023b
   * - top registers, mean at SS (ps)
     - 1,086
     - 780.8
     - 749.1
   * - top registers, 1% to 99% at SS (ps)
     -
     - 755.6 to 821.5
     - 728.0 to 772.0
   * - group means at SS (ps)
     - about 1,086 (padded to the latest)
     - 759.0 to 818.7
     - 724.3 to 773.3
   * - slice clock pins at SS (ps)
     - 835
     - 536.6 to 632.6
     - 502.3 to 562.3
   * - slice registers at SS (ps)
     - 1,084
     - 790.5 to 886.5
     - 756.2 to 816.2
   * - top registers, mean at FF (ps)
     - 685
     - 482.0
     - 462.2
   * - group means at FF (ps)
     -
     - 457.9 to 525.8
     - 439.4 to 491.3
   * - slice registers at FF (ps)
     -
     - 514.1 to 564.7
     - 487.0 to 524.6
   * - clock pads (zone, group, slice)
     - 448 group, slice pairs
     - 32, 672, 19
     - 32, 486, 9

The insertion fell by about a third at SS, not by half. The slices'
registers set the floor: the farthest slice pin is about 750 um of trunk
from ``clk``, seven BUFx12 stages of 50 to 60 ps on the estimated M5 wire,
and the slice adds 254 ps. Group means still spread over 49 ps at SS and
52 ps at FF once the wires come from the global route, since the pads were
sized on placement wires. The tree's design and what limits it are in the
specification's clocking section.

Timing through global route (023b against run 020):

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - 023b
   * - setup at SS, tree repaired (ps)
     - -71.7
     - +46.0
   * - hold at FF, tree repaired (ps)
     - -30.1
     - +12.8
   * - setup at SS, global route repaired (ps)
     - -25.8
     - +27.5
   * - hold at SS, global route repaired (ps)
     - -11.0
     - +36.0
   * - hold at FF, global route repaired (ps)
     - -27.3
     - +2.6
   * - overflow
     - 0
     - 0

Port paths at global route (023b), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - ``in_valid``, ``in_sop``, ``in_data``
     - +86.3
     - -5.3
   * - ``out_ready``
     - +27.5
     - +20.4
   * - ``rst_n``, ``scan_in``
     - +29.7
     - +42.6
   * - ``out_valid``, ``out_sop``, ``out_data``
     - +310.9
     - +43.9
   * - ``in_ready``
     - +382.2
     - +86.2
   * - ``scan_out``
     - +373.5
     - +66.8

In run 020 the worst ``in_data`` path after the tree was -71.7 ps, with
four hold delay cells on it and 138 ps between its two clock lines. The
worst hold path at FF now is an ``in_data`` path at -5.3 ps, left to the
ECO's port hold step.

Slew at global route did not close. With the repair at 10% under the limit,
26 pins stayed over 320 ps at SS (worst 333.6 ps at ``_32256_/Y``), the
INVx2 drivers of deal nets 175 to 190 um long that the 200 um cut leaves
whole. The ECO repairs slew again with 5% margin on the routed wires.

Detailed routing
----------------

Detailed routing of 023b ran for 1 h 43 min on 13 threads. The first
iteration left 17,792 violations (run 020: 17,177), most of them on M2
(3,714 end-of-line keep-out, 3,090 recheck, 1,731 shorts), and the count
fell to 83 by the tenth. It then stopped falling:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 82.
   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0      1     12      0
   Rect Only            6      0     15     48

Each iteration now took 7 min, and the router would have gone on to its
64th, so the run was stopped. M5 carries little but the clock's vertical
runs (34 mm of its 580 mm of wire), and the trunk nets had double width on
every layer, their pin access on M2 included. The trunk's rule is now
double spacing alone. The 52 trunk nets of 023b's tree database took the
new rule in place, and 023c is its global and detailed route from there.

The early stages of the top were held by ``make -o`` once the global
route's slew margin went into the top's settings, since that file is an
input of every stage and the change touches none before the global route.

023c: the trunk at double spacing
---------------------------------

With the trunk's wires at their normal width, the global route gave a
slower trunk than 023b's, and the tree, balanced on placement wires, came
apart:

.. code-block:: text

   grt slow setup: Group Slack ------------------------------------------- clk -49.4
   grt fast hold: Group Slack ------------------------------------------- clk -68.5
   [INFO RSZ-0032] Inserted 1244 hold buffers.
   repaired slow setup: Group Slack ------------------------------------------- clk 8.7
   repaired fast hold: Group Slack ------------------------------------------- clk -11.4

On the repaired database, one corner a session, the top's registers came
at 848.1 ps at SS (groups 798.9 to 923.9 ps) and 553.3 ps at FF (groups
505.3 to 634.7 ps), and the slices' registers at 889.4 to 957.3 ps at SS.
The trunk arrivals on the global route's wires against placement's, at SS
on the tree's own database:

.. code-block:: text

   clk_trunk_feeder_3       placement   256.6  grt   278.2
   clk_trunk_west_1         placement   408.6  grt   449.8
   clk_trunk_u_slice1_0     placement   556.1  grt   609.5
   clk_trunk_tap_west_2     placement   778.2  grt   839.6

The trunk runs on M4 at about its Manhattan length (115 um guides on M4
for a 115 um stage), where a stage's wire is about half its delay and does
not scale between corners, so it lost 7 to 10% against the estimate, and
the zones' trees lost more. In 023b the double width had halved the
trunk's resistance on the global route, which hid this.

Balance on the global route's wires
-----------------------------------

``trunk_rebalance`` measures each group on the global route's wires and
takes pads out of late groups and zones or puts them into early ones, two
rounds, each routed again before the next. It ran on 023c's tree database
in a scratch build (3 threads, not part of a make run). Two faults came
out on the way: a two-corner session gave each pin a mix of the slow
corner's late and the fast corner's early arrival, so the arrival is now
taken from the slow corner's paths, and the first ``insert_buffer`` of a
session that had not legalized yet stopped with a floating-point exception
in the legalizer, so the balance legalizes once first.

.. code-block:: text

   Clock balance: round 1, target 875.7 ps, group means 797.2 to 912.5 ps
   Clock balance: round 1, 187 pads in, 9 out
   Clock balance: round 2, target 874.1 ps, group means 860.1 to 901.4 ps
   Clock balance: round 2, 1 pads in, 5 out
   Clock balance: group means 861.2 to 901.4 ps, slice registers 875.0 911.3 847.9 862.2
   balanced slow setup: Group Slack ------------------------------------------- clk -2.3
   balanced fast hold: Group Slack ------------------------------------------- clk -40.9

The groups' spread fell from 115 to 40 ps at SS and setup before repair
from -49.4 to -2.3 ps. The late groups that keep it at 40 ps have no pads
of their own to give up, and the slices' pads are left as the tree stage
set them (848 to 911 ps).

The global route stage's repair then met both corners, with fewer hold
buffers than 023c's:

.. list-table::
   :header-rows: 1

   * - figure, global route repaired
     - 023b (double width)
     - 023c
     - 023c tree, balanced again
   * - setup at SS (ps)
     - +27.5
     - +8.7
     - +16.4
   * - hold at SS (ps)
     - +36.0
     - +27.2
     - +17.5
   * - hold at FF (ps)
     - +2.6
     - -11.4
     - +10.8
   * - hold buffers
     - 117
     - 1,244
     - 778

023c routed and signed off without its ECO
------------------------------------------

023c's own detailed routing (14 threads, from the global route without the
second balance) ended clean in 1 h 2 min, against 1 h 44 min for 023b's
ten iterations. No Rect Only violation came up with the trunk at normal
width:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17333.
   [INFO DRT-0199]   Number of violations = 1754.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 0 violations

The ECO would have routed the whole top once more, which the rest of the
session could not hold, so the routed database went by hand, outside make
and in a scratch checkout of commit 859c9d7, through fill, GDS and views,
and then to ``signoff`` (12 at a time, 17 min) and the project's routed
checks and flat timing. None of the ECO's changes is in it: no gated slice
scan inputs, no port hold cells, no slew repair on routed wires.

.. code-block:: text

   final slow setup: Group Slack ------------------------------------------- clk -23.9
   final fast hold: Group Slack ------------------------------------------- clk -7.1
   PASS  lvs          7 of 7 items passed, 380 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  drc          3 of 3 items passed, 974 s
   FAIL  equiv        5 of 6 items passed, 256 s
           fail macros: 32 of 1756 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
   OPEN  electrical   11 of 13 items passed, 316 s
           fail slew/func/SS: 114 pins over; worst _32351_/Y 0.4617 ns (at most 0.32), _32203_/Y 0.4541 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 319 s
           fail setup/func/SS: -0.023893 ns (at least 0), u_ingress.release_index[0]_reg/QN to deal_block_a[215]_reg/D; 2 of 22115 endpoints miss
           fail hold/func/FF: -0.034685 ns (at least 0), scan_in[5] to deal_block_a[50]_reg/SI; 5 of 22115 endpoints miss
   SIGNOFF FAIL reduction_engine (not signed off): 20 passed; failed: equiv, rtl, routing, parasitics, slack, clocks, levels, record; open: electrical

Routing, parasitics, clocks and levels failed only because their pending
rows had nothing left under them: no net is without wires, every net has
parasitics, the clock pins are within the slew bar, and the top is timed
with the slice of its own run. DRC, LVS, the IR drop and the goals passed.
The failures that remain are those that the ECO exists for (the scan input
gates that equivalence needs, the port hold cells, slew on the routed deal
nets) and two setup endpoints. ``scripts/check_routed.tcl`` passed both
levels (top: 49,919 routed signal nets up to M7, 0 unrouted; LVT 3.9%, RVT
96.1%, no SLVT). Flat timing:

.. code-block:: text

   flat_timing: MISS setup: func SS setup, flat: WNS -23.9 ps, TNS -39.7 ps, 2 failing endpoints
   flat_timing: MISS hold: func FF hold, flat: WNS -9.3 ps, TNS -23.7 ps, 10 failing endpoints
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS -2.5 ps, 2 failing
   flat_timing: MISS hold: shift FF hold, flat: WNS -10.8 ps, TNS -29.6 ps, 10 failing endpoints

On the extracted wires the clock is faster than the global route's
estimate said, and the balance made on estimates does not hold there
(``scripts/clock_report.tcl`` on the final database, one corner a
session):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - top registers, mean (ps)
     - 732.8
     - 568.2
     - 471.6
   * - top registers, earliest to latest (ps)
     - 695.9 to 772.7
     - 533.6 to 615.7
     - 438.4 to 524.2
   * - group means (ps)
     - 697.2 to 772.7
     - 534.8 to 612.6
     - 439.6 to 521.2
   * - slice registers (ps)
     - 775.7 to 826.5
     - 615.5 to 657.1
     - 523.1 to 559.9
   * - top registers in ``shift``, mean (ps)
     - 757.9
     -
     -

Sign-off's own clock arrival at SS is 733 ps, and its clock slew 54.0 ps
and port skew 52.7 ps (bars 60 and 55.6). The top's registers arrive at 733
ps at SS against 848 ps on the global route's estimate of the same tree,
and the groups spread over 76 ps, with the slices' registers 43 to 94 ps
after the top's mean. Pads sized on estimates overshoot on extracted
wires, so balancing on extracted parasitics, in the ECO or after a trial
extraction of the global route, is the next work on the tree.

The first version of the report script read the extraction without
loading it into the timer, and gave 474 ps at SS. It now writes the SPEF
and reads it back, as the final stage does, and the figures above are from
that version.

023c through its ECO
--------------------

Once the first landing was made, ``make views-reduction_engine`` took
023c's routed top through the ECO, the reroute check, fill, GDS and views,
with every earlier stage held by ``make -o`` (14 threads). The ECO gated
the 32 slice scan inputs, put 16 port hold cells at 12 endpoints, 86
repeaters and 73 resized drivers on 142 nets for slew, and 18 hold
buffers, and routed the whole top again in 43 min:

.. code-block:: text

   ECO port hold: 16 delay cells at 12 endpoints
   ECO: 331 cells new, resized or moved, 651 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   final slow setup: Group Slack ------------------------------------------- clk -0.4
   final fast hold: Group Slack ------------------------------------------- clk 1.6

``signoff run signoff/reduction_engine.toml -j 11`` (18 min):

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 836 s
           fail port_skew/func/FF/clk: 0.056266 ns (at most 0.05555), u_ingress.input_data[154]_reg/CLK at 0.5279, mean 0.4716; 11 of 1093 port registers over
   OPEN  electrical   7 of 13 items passed, 480 s
           fail slew/func/SS: 57 pins over; worst u_slice0_scan_in_7_gate/A 0.5206 ns (at most 0.32), _32213_/Y 0.4518 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 481 s
           fail setup/func/SS: -0.00043 ns (at least 0), u_ingress.release_index[0]_reg/QN to deal_block_b[108]_reg/D; 1 of 22083 endpoints miss
           fail hold/func/FF: -0.027174 ns (at least 0), scan_in[6] to deal_block_a[56]_reg/SI; 1 of 22083 endpoints miss
   SIGNOFF FAIL reduction_engine (not signed off): 24 passed; failed: equiv, rtl, clocks; open: slack, electrical, record

Equivalence and the RTL comparison failed only on their pending rows,
which had nothing left under them. DRC, LVS, routing, parasitics, IR drop
(1.94%), clock slew (53.2 ps), levels and the goals passed. What is left is
port skew at FF (11 port registers, 0.8 ps over), one hold endpoint behind
``scan_in[6]``, one setup endpoint 0.4 ps short, and slew at 57 pins.
``scripts/check_routed.tcl`` passed on the top (50,176 routed signal nets,
0 unrouted). Flat timing:

.. code-block:: text

   flat_timing: MISS setup: func SS setup, flat: WNS -0.4 ps, TNS -0.4 ps, 1 failing endpoints
   flat_timing: MISS hold: func FF hold, flat: WNS -2.8 ps, TNS -8.5 ps, 8 failing endpoints
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS -2.8 ps, 3 failing

The scan description was written from the final database (8 chains of
3,444 flops). The scan shift simulation, the reset simulation and the
hand-off checks did not run on this build.
