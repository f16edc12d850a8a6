Integration notes
=================

The reduction engine is a hard macro of 780.300 x 156.060 um (run 037), a
5:1 strip that holds four hardened slices, 23 SRAMs and the top's own logic.
The switch places it eight times, once in each pipeline quad, in the channel
between the quad's packet buffer (north) and its egress scheduler (south).
It cannot grow toward either neighbour. It runs at 900 MHz on ASAP7 without
SLVT cells, and everything that the chip team needs comes from the views
listed below.

These notes describe release 2.0 (commit 8dc8439), built from a clean
checkout by run 037, and what it changes against releases 1.1 and 1.2 (see
Release 2.0 at the end). Both levels are signed off (SIGNOFF PASS), and
every check of the project passed on that build, flat timing included:
the routed checks, the scan shift and reset simulations and the hand-off
checks. What is still open stands under "Known limits and open items"
below.

Views
-----

``make views`` writes the hand-off views of both levels under
``build/<level>/views/``. The chip team needs those of the top only, and
the slice's views are read when the top is built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout, with the slices' layout merged in
     - ``reduction_engine.gds``
     - ``flow/stream.sh``
   * - abstract
     - ``reduction_engine.lef``
     - ``flow/abstract.tcl``
   * - timing model for each corner
     - ``reduction_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``flow/timing_model.tcl``, one corner a session
   * - parasitics for each corner
     - ``reduction_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - ``flow/timing_model.tcl``
   * - netlist, without fill and taps
     - ``reduction_engine.v``
     - ``flow/abstract.tcl``
   * - constraints for each mode
     - ``reduction_engine.func.sdc``, ``reduction_engine.shift.sdc``
     - copies of ``constraints/``
   * - scan description (STIL)
     - ``reduction_engine.stil``
     - ``flow/scan_description.tcl``

The corners are SS at 0.63 V and 100 C (slow), TT at 0.70 V and 25 C
(typical) and FF at 0.77 V and 0 C (fast). The kit has one set of
extraction rules, so the three SPEF files hold the same values. The timing
models are written from the function mode's constraints with the clock
port's driving cell left out, since ``write_timing_model`` would otherwise
count it into every arc.

``make check-handoff`` holds the views to the final databases (see "Hand-off
checks" below).

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 780.300 x 156.060 um, 5:1 (run 037)
   * - core inside the die
     - 0.864 um from the west and east edges, 1.08 um from the north and south edges
   * - slices
     - 162.432 x 117.720 um each, west to east slice 0, slice 2, center column, slice 1, slice 3
   * - channels between slices 0 and 2, and 1 and 3
     - 7.78 um (run 037)

The engine is placed upright (R0) or mirrored about its vertical axis (MY).
Mirrored, its clock, reset, test and scan pins face east instead of west. It
must not be mirrored about its horizontal axis or turned, since that would
move the ingress pins off the packet buffer's edge and the egress pins off
the scheduler's.

The north edge abuts the packet buffer and the south edge the egress
scheduler. The ``in_*`` and ``out_*`` pins stand over the center column, and
the neighbours' pins must meet them at the same positions, which the
abstract gives. With the kit's track plan (M4 and M5 on a 0.048 um pitch
with an offset of 0.012 um), every pin of the engine sits on a track when
the engine's origin lies on the 0.048 um grid. A mirrored engine needs its
origin 0.012 um off that grid, because its width is not a whole number of
M5 pitches.

The abstract blocks every layer from M1 to M9 over the whole outline, so
no chip wire may cross the engine. M8 and M9 carry the engine's own supply
mesh, and its M9 straps are its supply pins. The engine needs no halo at
its abutting edges, since its cells and rails stay inside the core. Along
the west edge the chip must leave room to reach the 21 pins on M4 (see
Pins).

Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The abstract
gives each pin's place, and ``scripts/check_abstract.tcl`` prints the count
on each edge and layer.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - width
     - edge
     - layer
   * - ``in_valid``, ``in_sop``
     - in
     - 1 each
     - north, over the center column
     - M5
   * - ``in_data``
     - in
     - 528
     - north, over the center column
     - M5
   * - ``in_ready``
     - out
     - 1
     - north, over the center column
     - M5
   * - ``out_valid``, ``out_sop``
     - out
     - 1 each
     - south, under the center column
     - M5
   * - ``out_data``
     - out
     - 528
     - south, under the center column
     - M5
   * - ``out_ready``
     - in
     - 1
     - south, under the center column
     - M5
   * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - M4
   * - ``scan_in``
     - in
     - 8
     - west
     - M4
   * - ``scan_out``
     - out
     - 8
     - west
     - M4
   * - ``VDD``, ``VSS``
     - supply
     -
     - straps over the whole outline
     - M9

That is 531 pins on the north edge, 531 on the south edge and 21 on the
west edge. The ports themselves, their flit formats and the transfer rules
are specified in "Reduction engine interface", section Ports.

Clocks
------

``clk`` is the core clock, 1.111 ns (900 MHz). ``scan_clk`` is the scan
shift clock, 10 ns (100 MHz), and is asynchronous to ``clk``. Both enter at
the west edge and meet in the engine's clock multiplexer beside the pins,
which passes ``scan_clk`` while ``test_mode`` is 1 and ``clk`` while it is 0.
The multiplexer is a plain AND-OR cell with no glitch protection, so
``test_mode`` may change only while both clocks are stopped, and a reset
must follow. Only one clock runs inside the engine in each mode, so there
is no clock crossing inside it.

From the multiplexer the clock runs east as a trunk in the south band to a
fork under the center column, and from there to a tap in each zone of the
top's registers and to the four slices' clock pins. The top balances its
own registers against the slices' registers, whose own trees add about
254 ps at SS, so the engine's registers share one mean arrival. The tree is
described in the specification's clocking section.

The timing model of each corner gives the insertion delay from the ``clk``
pin to the engine's registers as its minimum and maximum clock tree path.
The chip's tree should treat the ``clk`` pin as a sink whose registers lie
that far behind it. All eight engines carry the same model, so they are
balanced alike: each ``clk`` pin should see the same arrival, earlier than
the registers of its packet buffer and egress scheduler by the insertion
delay. The engines exchange no data with each other. What matters is the
skew between an engine's registers and those of its own neighbours, which
the port budgets below take as zero at the mean arrival. ``scan_clk`` runs
through the same multiplexer and tree, so its insertion delay is that of
``clk`` plus the multiplexer's difference between its two inputs.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` pin to the top's registers (earliest, mean, latest)
     - ``clk`` pin to the slices' registers (four slices)
     - slice, clock pin to its registers (mean)
   * - SS
     - 745, 797, 823 ps
     - 814 to 835 ps
     - 280 ps
   * - TT
     - 571, 614, 641 ps
     - 641 to 665 ps
     - 204 ps
   * - FF
     - 468, 507, 542 ps
     - 543 to 569 ps
     - 163 ps

All figures are from run 037's final databases. The chip team balances
each engine's ``clk`` pin by the mean of the top's registers at each
corner, which is also the point that the port budgets count from. The
top's figures come from ``scripts/clock_report.tcl`` (``make
clock-report``) on the extracted final database, without derates, one
corner a session. The 150 groups' means lie within 43 ps of each other at
SS and 55 ps at FF. Sign-off gives the same means (797.4, 614.4 and 506.8
ps), and 824.2 ps at SS from ``scan_clk`` in ``shift``. A slice's
registers count as its pin's arrival plus its own tree from its timing
model. The slice's own figures are its sign-off's clock arrival, the same
for ``clk`` in ``func`` and in ``shift``.

The top's timing models give the earliest and latest arrival at the
engine's registers, the slices' included, as their minimum and maximum
clock tree paths, with the SDC's 5% derates as on their port arcs: 693.9
to 871.2 ps at SS, 533.3 to 690.2 ps at TT and 437.5 to 592.0 ps at FF
(run 037). ``write_timing_model`` ends a clock tree path at a slice's
clock pin and leaves out the slice's own tree, so ``flow/timing_model.tcl``
writes these two figures again from the registers' arrivals.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and must be low for at
least four cycles. It is captured by a register at the west edge, so the
chip needs only to meet its 555 ps budget. The engine's reset takes effect
two cycles after ``rst_n`` is first low at the pin, and one cycle later in
the slices.

The engine has one clock domain, and a reset of the engine is the reset of
that domain alone, while the packet buffer and the egress scheduler go on
running. In mid-traffic a reset does the following:

.. list-table::
   :header-rows: 1

   * - port or state
     - effect
   * - ``in_ready``
     - low from the cycle in which the reset takes effect until the 128-cycle sweep of the worker bitmaps has ended, at most 140 cycles after ``rst_n`` rises
   * - ``out_valid``
     - low from the cycle after the reset takes effect
   * - a flit accepted before the reset takes effect
     - lost, with every packet inside the engine
   * - open rounds, stored results and counters
     - lost, counters read 0 and the worker count returns to 64
   * - a result packet that was partly sent
     - cut short, and the next output flit carries ``out_sop``
   * - ingress after the reset
     - drops input flits until one carries ``in_sop``

No port accepts a transfer while the logic behind it is in reset. Ingress
takes the first flit in the first cycle in which ``in_ready`` is high again,
and ``out_ready`` has no effect while ``out_valid`` is low. The details are
in "Reduction engine interface", section Reset, and "Reduction engine
specification", section Reset.

Port timing
-----------

Each budget is the neighbour's share of the 1.111 ns cycle, counted from the
mean clock arrival at the engine's registers, at every corner. The minimum
delay is 0 on every port, so an input may change from the mean arrival on,
and an output changes no earlier than that. Each port is driven through a
``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the engine's timing.

.. list-table::
   :header-rows: 1

   * - ports
     - neighbour
     - input delay
     - output delay
   * - ``in_valid``, ``in_sop``, ``in_data``, ``in_ready``
     - packet buffer, north
     - 445 ps
     - 445 ps
   * - ``out_valid``, ``out_sop``, ``out_data``, ``out_ready``
     - egress scheduler, south
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - chip, west
     - 555 ps
     - 555 ps

For example, a flit that the packet buffer launches at the edge which
reaches our registers at their mean arrival ``t`` must be at the ``in_data``
pins by ``t + 445 ps``. Our input registers stand at the pins and keep the
rest of the cycle. In the other direction, ``out_data`` is at its pins by
``t + 611 ps`` less the 30 ps setup uncertainty, and the scheduler has the
remaining 500 ps up to its own capturing edge.

Every input except ``out_ready``, ``test_mode`` and ``scan_en`` is captured
by a register at its pin, and every output comes straight from a register.
``out_ready`` drives the output register's enable and the result FIFO's
read advance directly, so a refused flit is held in the same cycle, and it
must meet its 500 ps budget like the others.

Power
-----

The engine's grid has M1 and M2 rails, M5 and M6 straps, M7 straps that
land on the slices' M6 supply pins, and an M8 and M9 mesh. The M8 and M9
straps are 1.6 um wide on an 8.64 um pitch, and the M9 straps, which run
the height of the core, are the engine's ``VDD`` and ``VSS`` pins. The
chip's grid feeds them from its bumps.

The static IR-drop analysis assumes the bumps below. If the chip's bump
plan differs, the drop has to be checked again with the chip's plan.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps in the outline
     - first bump (um from the engine's origin)
     - pitch
   * - ``VDD``
     - 45
     - 25, 25
     - 50 um in both directions
   * - ``VSS``
     - 30
     - 50, 50
     - 50 um in both directions

Each bump is a 16 um pad and feeds the grid at three points, 6 um apart,
along every M9 strap of its rail under the pad. ``scripts/bump_sources.tcl``
writes these points into the top's sign-off configuration.

The limit of 2.5% per rail is shared between the levels, since their drops
add. The top's grid has 2.0% and a slice 0.5%. The analysis takes
SRAM power as 3 mW for each 256x128 and 64x256 SRAM and 1 mW for each
256x32 and 128x64 SRAM, so every drop figure is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - static drop (estimate)
   * - top's grid
     - 2.0%
     - 1.94% (run 037)
   * - slice
     - 0.5%
     - 0.33% (run 037)

Power on the testbench's sustained workload at TT, at 900 MHz:

.. list-table::
   :header-rows: 1

   * - level
     - power (estimate)
   * - engine, the top's sign-off figure
     - 152.5 mW (run 037)
   * - one slice
     - 31.5 mW (run 037), about four fifths of it in the SRAMs (25.8 mW)

At the top, sign-off counts each slice with the figure of its own run.
Both figures rest on the SRAMs' typical-only models and are estimates, and
both are from run 037.

Test
----

The engine is fully scanned with SDFH flops, and its clock gates take
``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - function
     - 0
     - 0
     - ``clk``, 1.111 ns
   * - scan shift
     - 1
     - 1
     - ``scan_clk``, 10 ns
   * - scan capture
     - 1
     - 0
     - ``scan_clk``, 10 ns

Capture runs on ``scan_clk`` too, and the shift mode's constraints time
shift and capture at 10 ns. The eight chains run from ``scan_in[k]`` to
``scan_out[k]``. Chain ``k`` passes the top's segment ``k`` and segment
``k`` of each slice, and leaves each slice through a lockup latch that is
open while the clock is low. Each chain ends in a top flop beside its
``scan_out`` pin, so ``scan_out`` changes only after the rising edge. In run
037 the chains held 3,449 to 3,454 flops each, 545 or 546 of them in each
slice segment. The description of a build gives the exact lengths.

The shift waveform is the one that the scan shift simulation drives, and
the scan description states it:

.. list-table::
   :header-rows: 1

   * - event
     - time in the 10 ns cycle
   * - ``scan_in`` changes
     - 0 ns
   * - ``scan_clk`` rises
     - 2 ns
   * - ``scan_clk`` falls, and the slices' lockup latches open
     - 7 ns
   * - ``scan_out`` is strobed
     - 9 ns

The scan description ``reduction_engine.stil`` is STIL (IEEE 1450), which
ATPG tools read directly. ``flow/scan_description.tcl`` writes it from the
final database by tracing each chain from its ``scan_in`` pin through the
SI pins, including the buffers, delay cells and scan-enable gates on the
way, and takes the cells of each slice segment from the slice's own
description, traced from the slice's final database. It holds:

.. list-table::
   :header-rows: 1

   * - block
     - contents
   * - ``Signals``, ``SignalGroups``
     - the clocks, ``test_mode``, ``scan_en``, and the scan inputs and outputs as groups ``_si`` and ``_so``
   * - ``Timing``
     - the shift waveform above
   * - ``ScanStructures``
     - each chain's ``ScanIn``, ``ScanOut``, ``ScanLength``, ``ScanInversion`` and ``ScanCells`` in shift order, slice cells as ``u_slice<n>/<flop>``, with ``!`` where the data is inverted from the cell before, and comments where the chain enters a slice and where it passes a lockup latch
   * - ``Procedures``, ``MacroDefs``
     - ``load_unload`` (``scan_en`` high, one ``scan_clk`` pulse a shift) and ``test_setup`` (``test_mode`` raised with both clocks stopped)

Cells and Vt mix
----------------

The derivative has no SLVT implant. The allowed cell list is derived at
build time by ``scripts/cell_list.tcl``, and synthesis, the clock tree,
repair, fill and the ECO take their cells from it. The chip team can run the
same script for its own logic:

.. code-block:: text

   tclsh scripts/cell_list.tcl OUTPUT_FOLDER     (with FLOW_HOME set)

It reads the installed kit under ``$FLOW_HOME/platforms/asap7``: the
standard cell Liberty files ``lib/NLDM/asap7sc7p5t_*.lib`` and ``.lib.gz``
of every family, flavour and corner, and the cell LEF views
``lef/asap7sc7p5t_28_L_1x_*.lef`` and ``_28_R_1x_*.lef``. It writes the
Liberty files of each corner, the allowed cells, the fill and tap cells, and
two dont-use lists, and fails on any file or cell that it cannot classify.

.. list-table::
   :header-rows: 1

   * - left out
     - why
   * - every SLVT Liberty file and cell
     - the derivative drops the SLVT implant
   * - the SRAM-flavour Liberty files
     - the flow uses the LVT and RVT flavours only
   * - the fakeram and fakeregfile views
     - macros, which each level reads by name
   * - the multi-bit flops (``FAKE`` views)
     - single-corner models with no scan twin
   * - ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1`` (dont-use)
     - no scan twin, and the design's reset is synchronous
   * - the ``xp`` and ``x1p`` sizes except the ``HB`` delay cells (dont-use)
     - the platform's bar against pin congestion
   * - scan flops, clock gates, latches, delay cells, clock inverters and ``FAx1`` (dont-use in synthesis only)
     - added by the scan, clock tree and repair steps

``scripts/vt_mix.tcl`` counts the instances of each flavour in a netlist or
database and fails on any SLVT instance.

.. list-table::
   :header-rows: 1

   * - level
     - LVT
     - RVT
     - SLVT
   * - slice, routed (fill included)
     - 4.3%
     - 95.7%
     - 0 (run 037)
   * - top, routed (fill included)
     - 4.7%
     - 95.3%
     - 0 (run 037)

Hand-off checks
---------------

``signoff`` checks at the top that the slice's abstract is the one the top
was built with, that its timing models have its pins, and that every supply
pin of a slice reaches the top's grid. Two short scripts
of our own cover the rest of the hand-off, and ``make check-handoff`` runs
them on both levels after the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - script
     - item
     - holds
   * - ``scripts/check_scan_description.tcl``
     - chains
     - each chain of the description runs from ``scan_in[k]`` to ``scan_out[k]`` with the length and inversion that the stitching recorded and that the scan shift simulation shifted, and its flops, slice segments and lockup latches stand in the recorded order
   * - ``scripts/check_abstract.tcl``
     - outline and pins
     - the abstract's size and every pin shape equal the final database's, on the same layer, edge and place within one database unit, with the same direction and use
   * -
     - supply
     - the supply pins are straps on the level's pin layer (M6 in a slice, M9 at the top) that run across the core, and every bump point of the drop analysis lies on a strap of its rail
   * -
     - models
     - each corner's timing model gives the clock pin's minimum and maximum clock tree path, the minimum not above the maximum, and a capacitance on every input of the abstract

Either check fails when an input is missing or has a line that it cannot
read. ``make check-handoff-fault`` shows each of them refusing a bad input:
the top with two flops of chain 5 swapped, the top without a simulation log,
and a slice whose abstract has ``in_valid`` on M4, a ``VDD`` strap cut short,
a fast model without its maximum clock tree path, or one with its two
clock tree paths swapped.

Known limits and open items
---------------------------

Figures come from the run records, and each names its run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - The ingress port paths reach the ECO with more hold delay than they need, and the ECO's port-path step sets their balance by a fixed setup margin.
     - setup -51.5 ps at SS at the ECO's start; after it +20.7 ps or more at SS with 33 to 94 ps of hold at FF
     - 037
   * - Hold inside the slices in the flat design has little margin.
     - flat +2.8 ps at FF in slice 1; top +11.6 ps
     - 037
   * - The top's clock-pin slew is near its limit.
     - 52.3 ps against 60 at TT
     - 037
   * - The ECO routes the whole top again.
     - 57 min of the run's 3 h 42 min
     - 037
   * - The top's placement stage did not repeat exactly in run 034: ``optimize_mirroring`` mirrored one inverter either way from the same legalized database. Runs 036 and 037 gave the same bytes at every stage up to the top's routed database.
     - 14,204 or 14,205 cells mirrored
     - 034
   * - The top's static drop and Vt mix.
     - 1.94% against 2.0%; LVT 4.7%, RVT 95.3%, no SLVT
     - 037
   * - Power and IR drop rest on the SRAMs' typical-only models and on assumed SRAM power.
     - estimates
     - 037
   * - The top has three times its planned cells of its own.
     - 35,332 against 12,000, within the sign-off size bar
     - 037 (synthesis)
   * - A metal-only fix must route only its changed nets. The release 1.2 ECO rerouted 24,449 of 50,275 nets for 446 cells, and no incremental way of routing the top has held yet (design review E2).
     - 24,449 nets rerouted, 61 min
     - 032a
   * - A single slot cannot drop its last completed round; a new job on a slot starts with the round bit after the slot's last result (design review A5).
     - none
     - 031

Release 2.0
-----------

Release 2.0 is a base-layer respin of both levels. It takes the per-slot
abort of release 1.2 into the RTL and adds spare cells to both levels. The
chip team must take every view of both levels again (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC and STIL), since both levels' cells,
placement and wiring change.

What stays:

- the outline of both levels (780.300 x 156.060 um and 162.432 x 117.720
  um), their pins and pin order, so the chip team's floorplan and the
  slices' places in the top do not change. ``make check-release-pins``
  compares both abstracts with release 1.1's lists in ``tests/cases/``.
- the register map and function of release 1.2, with ``SLOT_ABORT`` at
  0x02 and ``ABORTS`` at 0x18, and the three points on the abort under
  Release 1.2 below.
- the clocks, their periods, the modes, SDC, port budgets and the power
  grid.

The clock insertion changes with the rebuilt tree. The chip team balances
each engine's ``clk`` pin by release 2.0's mean arrival at the top's
registers (Clocks, above) and takes the new timing models.

Spare cells stand in clusters of 17 cells on a grid over each level's
standard-cell area, 20 um in the slice and 22 um at the top. Their cells
are named ``spare_<row>_<column>_<kind>``, where row and column count the
grid's regions from the core's lower left corner, and the kinds are those
of the specification (Spare cells). Each slice holds 44 clusters, spread
between and around its SRAMs. Every spare input is tied to its cluster's
tie cells, every output is open, the gates are ``dont_touch``, and the
spare flops are outside the scan chains with their clocks tied. A fix that
uses spares cuts their inputs free from the tie nets and wires them in the
metal layers. The pictures below, drawn by ``make images`` on run 037's
final databases of both levels, show the slice's 44 clusters and the
top's 93, in the west margin, the north and south bands and the center
column.

Release 2.0's views are run 037's build of commit 8dc8439, and both
levels are signed off on it. Pins, pin order and outline equal release
1.1's (``make check-release-pins``), so the chip team's floorplan can
stay.

.. image:: images/reduction_slice_spares.png
   :width: 45%

.. image:: images/reduction_engine_spares.png
   :width: 100%

Release 1.2
-----------

Release 1.2 adds a per-slot abort (``SLOT_ABORT`` at 0x02, ``ABORTS`` at
0x18, "Reduction engine interface", section Registers), as a functional ECO
on release 1.1's routed top. The slices are release 1.1's: their GDS,
abstract, timing models and netlist do not change, and nor do the top's
outline, pins, pin order, ports and power grid. The top's abstract (LEF) of
release 1.2 is byte for byte release 1.1's.

The chip team must take these views of the top again:

.. list-table::
   :header-rows: 1

   * - view
     - why it changes
   * - GDS
     - new cells in the center column where fill was, and every signal wire routed again
   * - timing models (SS, TT, FF)
     - new paths, and every wire routed again
   * - gate netlist
     - the ECO's cells and the new registers
   * - SPEF
     - every wire routed again
   * - STIL
     - the 40 new registers are in chains 0, 1 and 2, which grow from 3,449, 3,445 and 3,445 flops to 3,455, 3,471 and 3,453 (run 031)

The SDC of each mode and the LEF stay as they are. The new registers are
scan flops, each in front of the released chain register nearest to it.

Three points concern the switch and later releases:

- The switch's recovery software must fence the failed worker's path into
  the engine, and every other path of the job, and drain them before it
  writes ``SLOT_ABORT``. A packet of the aborted round that arrives after
  the write is taken as a contribution to the restarted round.
- A single slot cannot drop its last completed round, because only a
  ``WORKER_COUNT`` write or a reset forgets it, for every slot at once. A
  new job on a slot must start with the round bit after that of the slot's
  last result, as a continuing job does. Release 1.2 leaves this open.
- The ECO applies to release 1.1's routed top only. The top's global
  route does not always rebuild that database from the same commit (run
  032), so ``make`` checks the rebuilt top against release 1.1's SHA-256
  before the ECO and stops on any other database.
- Release 1.1 has no spare cells. The release 1.2 ECO places its new cells
  where fill cells were, so a fix to release 1.1 or 1.2 needs new base
  layers as well. Release 2.0 has spare cells for that purpose.
