016: top clock trunk, register tree and slice balance
=====================================================

The stitched top of this build (35,275 synthesized cells, 10,118
registers, 101 clock gates) went through the clock tree stage for the first
time. We first let the tree builder do all of it, with the slices' clock
pins on its macro tree and their insertion delay from the slice Liberty.
It moved the clock multiplexer 356 um from the ``clk`` pin to the middle of
the registers, which left an unbuffered wire of 63 fF on the port, and it
reached the west-edge registers over as much again:

.. code-block:: text

    1     62.9  166.2  359.5  359.5 ^ clk (in)
    1732.11 source latency pin_rst_n_reg/CLK ^
    -827.38 target latency in_ready_reg/CLK ^

The registers' mean arrival at SS was 967 ps, and they spread over 758 ps. The
tree is therefore now built by ``flow/reduction_engine/clock_trunk.tcl``,
which ``flow/cts.tcl`` calls before and after the builder.

Structure
---------

The multiplexer stays where placement put it, 1 um from ``clk``, and is held
there while the builder runs. A feeder of five BUFx12 runs from it down the
west margin and east along the middle of the south band to the fork, under
the midpoint of the four slice clock pins (x = 385.2 um, in the center
column). Every clock gate and register moves from the multiplexer's output
to the feeder's end, and the builder grows the register tree from the fork.
It skips the feeder's nets, each of which has one sink:

.. code-block:: text

   [WARNING CTS-0041] Net "clk_trunk_feeder_3_net" has 1 sinks. Skipping...
   [INFO CTS-0011]  Clock net "clk_trunk_feeder_4_net" for macros has 101 sinks.
   [INFO CTS-0011]  Clock net "clk_trunk_feeder_4_net_regs" for registers has 635 sinks.

The slices' clock pins, the registers in the west margin and the ungated
registers in the bands outside the center column stay off the builder's
tree. Routed from the middle of the strip through H-tree buffers that
legalization had pushed into the north band, those registers had arrived
up to 500 ps late. They get seven chains of their own from the fork. Each
side of the strip gets a branch from the fork to the midpoint of its two
slices' pins, where it splits, so that every slice pin has the same length
of trunk and the same number of buffers behind it.

The builder leaves the groups of registers behind different clock gates up
to 280 ps apart, and the port registers must lie within 55.6 ps of the mean
arrival. Each group's mean is therefore brought up to the latest group's by
BUFx4 pads ahead of its gate. The slice branches are padded at the fork
until the slice registers, taken as the pin's arrival plus the middle of
the slice model's clock tree path (160.7 and 316.5 ps at SS), meet the mean
arrival of the top's registers:

.. code-block:: text

   Clock trunk: 109 groups, latest at 1183.2 ps, 825 pads, group means now 1171.3 to 1209.0 ps
   Clock trunk: 29 pads, top registers at 1186.7 ps, slice registers at 1186.8 ps (238.6 inside)

Three attempts on the way decided details of the script. Delay cells
(HB4xp67) as group pads took 80 ps each at SS and 38 at FF, so the padded
groups arrived 167 ps early at FF. Buffers as slice pads delivered the
falling edge 238 ps after the rising one at the slice pins, where the
lockup latches launch, so the slice pads are pairs of inverters. Pads
piled on one spot and legalized afterwards came out 95 ps slower than
measured, so the pads now stand in a row and each padding round is
legalized before the next one measures.

Figures
-------

From the repaired database, one corner per session, with estimated wires.
A slice's registers are its pin's arrival plus the middle of its model's
clock tree path (238.6 ps at SS, 160.4 at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers, mean arrival (ps)
     - 1,183.4
     - 741.6
   * - top registers, 1% to 99% (ps)
     - 1,155.7 to 1,208.8
     - 710.4 to 766.4
   * - slice clock pins, rising edge (ps)
     - 948.8 to 949.5
     - 614.9 to 615.6
   * - slice registers (ps)
     - 1,187.3 to 1,188.0
     - 775.3 to 776.0
   * - falling edge after rising at the slice pins (ps)
     - 46
     - 29

The slices' registers sit 4 ps after the top's at SS and 34 ps after them at
FF, since the slice's own tree shrinks less between corners than the pads.
``report_clock_skew`` gives 421.6 ps at SS, between a register and the clock
pin of the output register's clock gate, which is clocked ahead of its
registers by design.

The builder alone was tried on the stitched database of the previous
build, which has 64 registers fewer:

.. list-table::
   :header-rows: 1

   * - figure
     - builder alone
     - this run
   * - mean arrival at SS (ps)
     - 967
     - 1,183
   * - earliest to latest register at SS (ps)
     - 879 to 1,637
     - 1,150 to 1,229
   * - clock buffers, inverters and pads
     - 859
     - 1,817

Repair after the tree then met setup at SS with 1.7 ps and left hold at FF
at -10.3 ps, on the chip enables of the result FIFO SRAMs from ``out_ready``:

.. code-block:: text

   [INFO RSZ-0046] Found 7715 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   Design area 89114 um^2 73% utilization.
   cts slow setup: Group Slack ------------------------------------------- clk 1.7
   cts fast hold: Group Slack ------------------------------------------- clk -10.3

Constraint change
-----------------

Timed in ``func``, a slice's ``scan_out`` feeds the next slice's ``scan_in``
within half a cycle, since the lockup latch at the end of each slice segment
launches on the falling edge. The path missed by 128 ps and carries no data
while ``scan_en`` is held low. The ``func`` SDC gives it one more cycle for
setup and keeps its hold check, and the ``shift`` mode times it as before.

The clock trunk makes the insertion delay large: 1.18 ns at SS, of which
the part after the fork is not shared between groups and takes the 5%
derate. That costs setup and hold margin between groups, which repair
covers. The slice figures rest on the middle of the slice model's clock
tree path, not on flat timing of both levels.
