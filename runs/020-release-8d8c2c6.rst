020: make signoff from a clean checkout of commit 8d8c2c6
=========================================================

The machine's build folder was lost between sessions, so every result was
rebuilt. ``make signoff THREADS=12 SIGNOFF_CORES=12`` ran on a clean clone
of commit 8d8c2c6, which starts the ECO's incremental global route on
loading, times hold on paths from input ports one corner a session before
the ECO, and sizes the slice for the 10% growth measured in run 012.

Slice
-----

The outline came out 2.2% smaller each way than before:

.. code-block:: text

   Outline: cells 3430 um2 (scan), macros 5969 um2, core 160.70 x 115.56 um, die 162.43 x 117.72 um

Detailed routing took 30 min on 12 threads (7,989, 806, 490, 18 and 0
violations), and the ECO's reroute of the whole slice another 31 min. The
ECO had little to do, and left no net without a wire:

.. code-block:: text

   ECO: 3 cells new, resized or moved, 6 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   Reroute: 0 nets without wires
   Design area 9863 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - global route, repaired
     - routed, before the ECO
     - final
   * - setup slack at SS (ps)
     - -11.4
     - +28.5
     - +29.7
   * - hold slack at FF (ps)
     - +2.3
     - -1.7
     - +8.7
   * - utilization
     - 53%
     -
     - 53%

``signoff run`` in full on the slice (12 checks at a time, run beside the
top's flow with ``--out`` of its own) passed 24 checks, DRC and LVS among
them, with setup at +38.4 ps and hold at +9.4 ps, static IR drop 0.37%,
and 31.5 mW. The one pin at the slew limit of run 012 is gone. A new clock
pin is over the clock slew bar at TT:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1302 s
           fail slew/func/TT: 69.188 ps (at most 60), out_valid_reg/CLK; 1 of 4369 pins over
   FAIL  electrical   13 of 15 items passed, 919 s
           fail pending/slew/func/SS: nothing fails under the pending row reduction_slice:electrical:slew/func/SS: remove the row
   FAIL  record       15 of 17 items passed, 0 s
           fail core_area_um2: 18571, recorded as 18996 (within 380)

The record rows for the outline were renewed by ``--only placement
--record``. ``out_valid_reg`` stands at the south edge beside its port,
and the tree put it on a leaf of the control registers whose buffer and
other registers are 74 to 100 um north of it:

.. code-block:: text

   out_valid_reg at 80136 1890 SDFHx1_ASAP7_75t_R
   net clknet_1_1__leaf_clk_regs pins 11
     clkbuf_1_1__f_clk_regs BUFx12_ASAP7_75t_L Y 79812 76140
     s0_valid_reg SDFHx1_ASAP7_75t_R CLK 81810 102330

Top
---

The top's floorplan follows the smaller slice:

.. code-block:: text

   Outline: die 780.300 x 156.060 um, slices 162.432 x 117.720 um, center column 95.71 um

Placement, the clock trunk and global routing went as in runs 016 and 017.
The trunk balanced 109 register groups with 448 pad buffers at about 1,086
ps at SS, and the slices' clock pins were padded to 835 ps so that their
registers (249 ps inside) meet the top's. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (estimate)
     - tree, repaired
     - global route
     - global route, repaired
   * - setup slack at SS (ps)
     - +130.1
     - -71.7
     - -75.3
     - -25.8
   * - hold slack at SS (ps)
     -
     - +13.2
     - +12.3
     - -11.0
   * - hold slack at FF (ps)
     -
     - -30.1
     - -19.1
     - -27.3
   * - design area (um2)
     - 86,605
     - 87,361
     -
     - 87,436

The worst setup paths after the tree start at ``in_data`` and carry four
HB4xp67 cells that the tree stage's hold repair put in for FF:

.. code-block:: text

   Startpoint: in_data[422] (input port clocked by clk)
   Endpoint: u_ingress.input_data[422]_reg
                        1150.4 1150.4   clock network delay (propagated)
                         445.0 1595.4 v input external delay
        1    1.9   54.6  121.9 1720.8 v hold27072/Y (HB4xp67_ASAP7_75t_R)
        1    1.3   44.5  127.6 1848.4 v hold19529/Y (HB4xp67_ASAP7_75t_R)
        1    2.0   55.2  131.0 1979.4 v hold27073/Y (HB4xp67_ASAP7_75t_R)
        1    1.2   41.3  112.8 2139.8 v hold19530/Y (HB4xp67_ASAP7_75t_R)
                        1011.9 2122.9   clock network delay (propagated)
                                -71.7   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival,
and the capturing register is close to that mean at SS without derates
(1,076 ps against 1,085 for all 10,118 top registers, measured on the
tree's database one corner a session). The 138 ps between the two clock
lines is the 5% derate, late on the reference pin and early on the
register, over about 1.1 ns of insertion. OpenSTA gives no reconvergence
credit between a reference pin's clock path and the register's, so every
port path pays it in full: about 110 ps of the 1,111 ps period at SS, and
about 70 ps of hold at FF, where the minimum input delay is 0 and the
ingress registers sit 30 ps after the mean (715 ps against 685). The hold
repair then strings delay cells on every input path, and setup on those
paths fails at SS. The cure is a shorter insertion delay at the top; the
slices' own 249 ps and the pads that bring the top's registers and the
slices together at 1,086 ps are where it goes.

Detailed routing of the top took 2 h 5 min on 12 threads (17,177 and
1,670 violations in the first two iterations, 0 in the seventh), 583,292
um of wire and up to 21.5 GB.

The ECO
-------

The one-corner sessions of ``flow/port_hold.tcl`` found no port path short
of the ECO's 15 ps at SS and 297 at FF: 268 ``in_data`` registers, most of
them under 10 ps short, 22 endpoints behind ``out_ready`` (the result FIFO
SRAMs' enables among them, about 50 ps short), five first flops of scan
chains and ``rst_n``. Before any repair, and after the top's own netlist
and clock changes:

.. code-block:: text

   ECO netlist: 32 slice scan inputs gated by scan_en
   ECO clock: 61 leaves over 60 um split, 77 buffers added, 453 registers moved
   routed slow setup: Group Slack ------------------------------------------- clk -47.9
   routed slow hold: Group Slack ------------------------------------------- clk -49.4
   routed fast hold: Group Slack ------------------------------------------- clk -69.1
   [WARNING RSZ-0065] max wire length less than 203u increases wire delays.
   [INFO RSZ-0037] Found 634 long wires.
   [INFO RSZ-0038] Inserted 1170 buffers in 640 nets.
   ECO port hold: 306 delay cells at 297 endpoints
   [INFO RSZ-0032] Inserted 1658 hold buffers.
   [INFO RSZ-0094] Found 177 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -151.086 |    -4478.1 |    -3277.5 |    177 | pin_rst_n_reg/SI
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The setup repair stopped at its first move with GRT-0703, and ``make
signoff`` stopped there: the top has no ECO database, GDS or sign-off in
this run, and the project's own checks did not run. The incremental
global route, started on loading so that it would see every new net,
followed each of the repair's changes, and the setup repair's first move
left it a pin with no segment. On the slice the repair found no setup
violation, so the call was never reached there.

Three changes followed. The incremental round starts again after the
repairs, and each changed net is made again under its own name, type and
non-default rule once it has started, which the router takes for a new
net (the reroute of run 019's opens gave them their guides this way). The
port delay cells are chosen by what each endpoint lacks, the shortest of
HB1xp67 to HB4xp67 that covers it, since one HB4xp67 on each ``in_data``
path for a deficit of a few picoseconds costs 70 to 90 ps of setup at SS.
The maximum wire length of the slew repair is 200 um, under which the
repair warned that it adds delay.

Clock insertion and the port paths
-----------------------------------

The setup misses that the port delay cells made worse come from the
insertion delay. At FF the ingress registers' clock comes 30 ps after the
mean, and the 5% derates, late on the register and early on the reference
pin, add about 70 ps more over about 700 ps of insertion. With a minimum
input delay of 0, each ``in_data`` path needs that much delay at FF, which
costs about twice as much at SS, where the same derates have already taken
about 110 ps of the period. Until the top's insertion delay is shorter,
its input paths are squeezed from both sides.
