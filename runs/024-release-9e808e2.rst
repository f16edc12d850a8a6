024: make signoff from a clean checkout of commit 9e808e2 (release 1.0)
=======================================================================

``make -j2 signoff THREADS=14 SIGNOFF_CORES=15 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 9e808e2, with an
empty build folder. Against run 023 the flow now sizes drivers by the
timer's own slew at global route and in the ECO (``flow/slew_resize.tcl``),
places the slices' scan-input gates halfway along their chain nets,
balances the top's clock again on the global route's wires with the clock
layers' capacitance at 0.7 of the platform's figure, and keys the slice
pads by slice. A first attempt from commit ad49e4d (024a) stopped at the
top's global route.

Steps tried before the run
--------------------------

Each new step ran first on run 023c's databases in scratch builds, outside
make. The global route stage on 023c's tree database:

.. code-block:: text

   Slew resize: round 1, 148 nets over 288.0 ps, 148 drivers resized
   Slew resize: round 2, 0 nets over 288.0 ps, 0 drivers resized
   repaired slow setup: Group Slack ------------------------------------------- clk 16.4
   repaired fast hold: Group Slack ------------------------------------------- clk 10.8

The ECO up to its detailed route, on 023c's routed database and its
extraction:

.. code-block:: text

   Slew resize: round 1, 87 nets over 288.0 ps, 84 drivers resized
   Slew resize: round 3, 4 nets over 288.0 ps, 1 drivers resized
   Slew resize: u_egress.half_a\[140\] left, OAI22x1_ASAP7_75t_R is the largest, 289.6 ps at u_egress.merge_data\[140\]_reg/D

The four nets left are under the limit (290 to 299 ps) and over the 10%
margin only. Most resized drivers are the deal nets' INVx2, which became
INVx3. None of the slices' scan-input gates had a pin over 288 ps once
placed halfway (run 023: 521 ps at ``u_slice0_scan_in_7_gate/A``). On
023c's final database the same resizing, run alone, left no pin over the
limit but those three gates' inputs.

024a: commit ad49e4d
--------------------

The slice came out as in run 023, cell for cell, in 34 min from synthesis
to views on 11 threads, and passed sign-off. The top's global route stage
then stopped in the balance's first round:

.. code-block:: text

   Clock balance: round 1, target 886.8 ps, group means 871.1 to 932.2 ps
   [ERROR EST-0104] inconsistent parasitics state

On this tree the first round took pads out of late zones before it put
pads into early groups, and ``insert_buffer`` refused to run after a pad
had left the database behind the resizer's back. On 023c's tree the order
had happened to be the other way round. With the removals deferred to the
end of the round, the next estimate crashed in the router's route of a
deleted net (a segmentation fault in ``dbNet::getNonDefaultRule``), so the
pads now come out inside the incremental round that reroutes the changed
nets. With that, the stage ran through on 024a's tree database in a
scratch build (12 threads, 8 min):

.. code-block:: text

   Clock balance: round 1, target 794.1 ps, group means 779.7 to 835.7 ps
   Clock balance: round 1, 1 pads in, 115 out
   Clock balance: round 2, 13 pads in, 1 out
   Clock balance: group means 779.1 to 835.7 ps, slice registers 783.5 789.3 801.8 801.9
   repaired slow setup: Group Slack ------------------------------------------- clk 13.0
   repaired fast hold: Group Slack ------------------------------------------- clk 7.9

The latest group kept its 835.7 ps: it has no pads to give up.

Slice
-----

The slice came out as in run 023, cell for cell (its flow is unchanged),
in 26 min from synthesis to views on 14 threads, and its sign-off ran
beside the top's flow on 4 cores:

.. code-block:: text

   ECO: 20 cells new, resized or moved, 43 nets to reroute
   ECO route: 0 violations
   final slow setup: Group Slack ------------------------------------------- clk 29.2
   final fast hold: Group Slack ------------------------------------------- clk 5.0
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +29.6 ps, hold +5.0 ps, clock slew 33.2 ps, port skew 28.6 ps, IR
drop 0.37%, 31.5 mW, die 19,121 um2 at 53.1% routed utilization. ``lock``
had nothing to compare in the clean clone, which stands apart from the
locked limits' home; ``signoff lock`` in the working tree found the
project's copies equal to them. ``record`` wrote the run's figures to
``runs/signoff.csv`` under ``--record`` and compared none.

Top
---

Placement cut 346 nets at 200 um with 749 repeaters, as in run 023. The
tree stage's target came out later than in run 023b (846.8 ps against
714.6 on placement wires), with the slices' branches 125 ps later before
any pad; why is not yet read. The balance on the global route's wires,
measured with the clock layers at 0.7 of the platform's capacitance, then
took 115 pads out:

.. code-block:: text

   Clock trunk: target 846.8 ps, latest group 846.8 ps, group means from 455.7 ps, slice registers 828.7 833.2 804.9 809.4
   Clock trunk: 149 groups, 46 zone pads, 493 group pads, 12 slice pads
   grt slow setup: Group Slack ------------------------------------------- clk -60.7
   Clock balance: round 1, target 794.1 ps, group means 779.7 to 835.7 ps
   Clock balance: round 1, 1 pads in, 115 out
   Clock balance: round 2, 13 pads in, 1 out
   Clock balance: group means 779.1 to 835.7 ps, slice registers 783.5 789.3 801.8 801.9
   Slew resize: round 1, 136 nets over 288.0 ps, 136 drivers resized
   repaired slow setup: Group Slack ------------------------------------------- clk 13.0
   repaired fast hold: Group Slack ------------------------------------------- clk 7.8

Detailed routing took 44 min on 14 threads (19,261, 2,070, 1,090, 32, 2,
2 and 0 violations). On the extracted wires before the ECO the top was
at -1.6 ps setup at SS (run 023c: -23.9 ps) and -19.7 ps hold at FF in
the two-corner session. Timed one corner a session, 256 endpoints from
input ports were short of the 15 ps hold target at FF (most of them
``in_data`` registers at -7 to -10 ps), and the ECO put 257 delay cells
in front of them, sized drivers on 34 nets, added 75 repeaters and 195
hold buffers, and routed the whole top again:

.. code-block:: text

   Slew resize: round 1, 34 nets over 288.0 ps, 34 drivers resized
   ECO port hold: 257 delay cells at 256 endpoints
   ECO: 633 cells new, resized or moved, 1268 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   eco slow setup: Group Slack ------------------------------------------- clk 14.8
   eco fast hold: Group Slack ------------------------------------------- clk 12.1

``signoff run signoff/reduction_engine.toml -j 15`` (18 min):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 440 s
           fail slew/func/SS: 2 pins over; worst place17016/Y 0.3216 ns (at most 0.32), place17018/Y 0.3201 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 441 s
           fail pending/hold/*: nothing fails under the pending row reduction_engine:slack:hold/*: remove the row
           fail pending/setup/*: nothing fails under the pending row reduction_engine:slack:setup/*: remove the row
   FAIL  clocks       10 of 11 items passed, 744 s
           fail pending/*: nothing fails under the pending row reduction_engine:clocks: remove the row
   PASS  drc          3 of 3 items passed, 804 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row reduction_engine:record: remove the row
   SIGNOFF FAIL reduction_engine (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

Setup, hold and port skew passed at every corner and in both modes:
setup +14.8 ps at SS, hold +12.1 ps at FF (func and shift), port skew
41.7 ps (bar 55.6), clock slew 55.3 ps at TT (bar 60). What missed is
slew at two placement repeaters (BUFx2) by 1.6 and 0.1 ps, whose nets the
ECO's reroute lengthened after it had sized drivers on the old wires; the
three other failures are the pending rows of run 023's misses, which
this run cleared. DRC, LVS, IR drop (1.94%), routing, levels and the
outline goal passed; sign-off's mean clock arrival of the top's
registers is 763 ps at SS, 589 ps at TT and 487 ps at FF (run 023c: 733,
568, 472).

The project's checks on the same build: ``check_routed`` met every target
on both levels (no SLVT; LVT 3.8% and RVT 96.2% at each level, fill
included), the floorplan check passed, the scan shift simulation took
8 chains of 3,444 to 3,449 flops through 13,805 shift cycles, the
four-state reset simulation passed (``in_ready``, ``out_valid`` and
``out_sop`` known in all 605 cycles after reset), and ``check-handoff``
found the STIL description, abstracts and timing models of both levels
in agreement with the databases and the simulation. Flat timing missed:

.. code-block:: text

   flat_timing: MISS setup: func SS setup, flat: WNS -34.7 ps, TNS -34.7 ps, 1 failing endpoints
   flat_timing: func SS setup, flat, worst path across a slice pin: -34.7 ps, core_rst_n_reg/QN to u_slice0/reset_n_reg/D
   flat_timing: MISS hold: func FF hold, flat: WNS -2.7 ps, TNS -6.7 ps, 7 failing endpoints
   flat_timing: func FF hold, flat, endpoints in the top: WNS 12.1 ps, 0 failing
   flat_timing: func FF hold, reduction_slice alone: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints

The setup miss is the reset from the center column to slice 0 at the
west end: five repeaters, then the slice's own input hold cell (an
HB4xp67, 157 ps at SS) and input buffer, into a register that the flat
design clocks 43 ps before ``core_rst_n_reg``. The top alone, with the
slice's timing model, reads that endpoint about 50 ps better. The hold
misses are inside the slices, 4 to 8 ps worse than in the slice alone,
as seen before (run 023: -2.8 ps).

``make signoff`` ended with ``make signoff: failed: reduction_engine
flat-timing`` after 2 h 49 min 25 s.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - from
     - to
     - minutes
   * - slice, synthesis to views
     - 14
     - 00:48:40
     - 01:14:53
     - 26
   * - top synthesis (beside the slice)
     - 1
     - 00:48:40
     - 00:49:07
     - 0.5
   * - slice sign-off (beside the top's flow)
     - 4
     - 01:14:53
     - about 01:35
     - about 20
   * - top floorplan and placement
     - 14
     - 01:14:53
     - 01:24:07
     - 9
   * - top tree and its repair
     - 14
     - 01:24:13
     - 01:29:31
     - 5
   * - top global route, balance and repair
     - 14
     - 01:29:31
     - 01:36:21
     - 7
   * - top detailed route
     - 14
     - 01:36:21
     - 02:19:53
     - 44
   * - top port hold (one corner a session) and ECO with its whole reroute
     - 14
     - 02:19:53
     - 03:07:22
     - 47
   * - top final, GDS and views
     - 14
     - 03:07:29
     - about 03:11
     - about 4
   * - top sign-off
     - 15
     - about 03:11
     - 03:29:39
     - about 18
   * - project checks (Vt, floorplan, routed, flat timing, scan, reset, hand-off)
     - 14
     - 03:29:39
     - 03:38:02
     - 8

The whole run fits the five hours that a working day allows, with the
ECO's whole reroute about a quarter of it.

024b and 024c: the last two slew pins
-------------------------------------

Commit e17c7ab swaps a driver to the LVT cell of its own size in the final
stage where a pin of its net is within 2% of the slew limit, which keeps
the cell's outline and pins and so every wire, and takes out the pending
rows that run 024 cleared. ``make signoff`` on run 024's build (the same
flags) redid only the final stage onward at both levels. At the top it
swapped the two BUFx2, and the top's sign-off passed electrical, slack
(36 of 36) and everything before LVS, which failed:

.. code-block:: text

   Vt swap: place17016 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, 321.6 ps at place17016/Y
   Vt swap: place17018 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, 320.1 ps at place17018/Y
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  slack        36 of 36 items passed, 369 s
   FAIL  lvs          6 of 7 items passed, 381 s
           fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 477.654 13.383 um, ...

The slice, where nothing was swapped, failed routing (Corner_Spacing on
M2 to M5, 2,092 markers), DRC and LVS (5 wire pieces missing from its
GDS) in the same run. The stage had extracted the wires in its own
session ahead of ``write_db`` to time the slew, and the database written
after it no longer held the routing as routed; run 024's final stage,
which extracts only after writing, had passed all three at both levels.
024b was stopped in the top's sign-off. Commit 1333675 reads the ECO's
SPEF of the same routing instead, and 024c is ``make signoff`` again on
the same build from the final stage on.

024c swapped the same two repeaters and passed sign-off at both levels,
the top with every check:

.. code-block:: text

   Vt swap: 2 nets over 313.6 ps, 2 drivers swapped to LVT
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        36 of 36 items passed, 392 s
   PASS  clocks       10 of 10 items passed, 716 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 928 s
   SIGNOFF PASS reduction_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's figures are run 024's (setup +14.8 ps, hold +12.1 ps, port skew
41.7 ps, clock slew 55.3 ps, IR drop 1.94%, 152.2 mW), since the swapped
cells lie on no critical path. ``--record`` wrote both levels' figures to
``runs/signoff.csv``, which is committed from this run. This is not a
clean-checkout run: the stages up to the ECO are run 024's, built from
commit 9e808e2, and only the final stage onward ran at commit 1333675.
Flat timing on 024c's build missed as in run 024 (setup -34.7 ps at SS on
the reset path into slice 0; hold -2.7 ps at FF in func and shift at 7
endpoints inside the slices). The routed checks, the floorplan check, the
scan shift simulation, the reset simulation and the hand-off checks passed
at both levels, and ``make signoff`` ended with ``make signoff: failed:
flat-timing`` after 36 min. ``make check-handoff-fault`` on the same build
saw each hand-off check refuse its bad input:

.. code-block:: text

   handoff check refused the top with two flops of chain 5 swapped
   handoff check refused the top without a simulation log
   handoff check refused the slice with in_valid on M4
   handoff check refused the slice with a VDD strap cut short
   handoff check refused the slice's fast model without its maximum clock tree path

Clock wires on the estimate and extracted
-----------------------------------------

Run 023's tree came out 115 ps late on the global route's estimate
against the extraction (848 against 733 ps at SS), and the balance made
on estimates did not hold once extracted. On 023c's routed database
(before its ECO) every register's clock arrival at SS was taken twice in
one session, on the estimate from the database's global routes and on
the extraction of its wires (late arrivals, with the derate):

.. code-block:: text

   estimate minus extraction, 1% / 50% / 99%:   89.1  113.1  184.4 ps
   extraction, 1% / 50% / 99%:                  752.3 776.8  818.3 ps
   estimate,   1% / 50% / 99%:                  852.2 887.5  981.8 ps

The error grows with the register's distance from the fork: by strip
region, 96 to 105 ps in the center column, 98 to 139 ps in the south
band (more toward its ends), and 154 and 184 ps in the north bands over
slices 2 and 1. Along one clock path the pads and the
zones' short nets agreed within 3 ps, and the trunk's long stages did
not:

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - estimate (ps)
     - extracted (ps)
   * - ``clk_trunk_feeder_1``
     - 72.1
     - 47.5
   * - ``clk_trunk_feeder_2``
     - 74.1
     - 51.7
   * - ``clk_trunk_tap_center_north_0``
     - 102.1
     - 85.0
   * - a BUFx4 pad
     - 26.7
     - 26.0
   * - the zone tree's first buffer
     - 31.9
     - 29.7

Resistance agreed (2.6 kohm extracted for a 131 um stage on M5 against
19.3 ohm/um on the estimate), and capacitance did not: 11.8 fF extracted
against 22.6 fF estimated on that stage. The trunk has double spacing,
and the estimate gives every wire the capacitance of a wire at normal
spacing. For the top's critical path, ``u_ingress.release_index`` into
``deal_block``, the capture registers were 89 ps later than the launch
register on the estimate and 42 ps later extracted, so the repairs at
global route counted on 47 ps of skew that the extraction takes back.

The same arrivals were then estimated with the capacitance of M4 to M7
(the clock layers) scaled, against the extraction:

.. list-table::
   :header-rows: 1

   * - M4 to M7 capacitance
     - error, 1% to 99% (ps)
     - spread of the regions' mean error (ps)
   * - platform's (1.0)
     - 89 to 184
     - 58 (major regions), 96 to 184 (all)
   * - 0.7
     - 8 to 56
     - 22 (major regions)
   * - 0.52 (the trunk's own ratio)
     - -60 to -10
     - 39 (major regions)

At 0.52 the trunk is right and the zones' trees, at normal spacing on the
same layers, come out too fast. The balance at global route now measures
with the clock layers at 0.7 and restores the platform's figures for the
repairs after it; the repairs still see the trunk's estimate.

Balance on the extracted wires in the ECO
-----------------------------------------

A balance in the ECO, on the extraction of the routed wires, was tried on
023c's routed database in a scratch session (pads in and out through the
resizer, to the slices' registers' mean):

.. code-block:: text

   Clock balance, extracted: round 1, target 758.8 ps, group means 697.2 to 772.7 ps
   Clock balance, extracted: round 1, 168 pads in, 0 out
   Clock balance, extracted: round 2, target 758.8 ps, group means 747.2 to 795.6 ps
   Clock balance, extracted: round 2, 0 pads in, 6 out
   balanced slow setup: Group Slack ------------------------------------------- clk -101.1
   balanced fast hold: Group Slack ------------------------------------------- clk -17.4

The groups came within 49 ps, but setup at SS fell from -23.9 to -101.1 ps
on ``release_index`` into ``deal_block``: the second round took the north
zone's pads over slice 2 (which clocks ``deal_block``) out while the first
had padded the center column (``release_index``) up, and that path runs
on the skew between the two, with three HB4xp67 hold cells on it from the
global route's repair. It is not in the flow. A balance that keeps a
critical path's skew, or a path that needs none, is open.

Port hold cells at the end of a long wire
-----------------------------------------

Run 023's one hold miss, ``scan_in[6]`` into ``deal_block_a[56]_reg/SI``
at -27.2 ps at FF, had been listed before the ECO as 10.1 ps short and
given an HB1xp67. Timed at FF alone on 023c's routed database and on the
final one:

.. code-block:: text

   routed:  scan_in[6] 30.5, wire19930/Y 28.6, SI 48.8 ps (wire)        slack +4.9 ps
   final:   scan_in[6] 24.5, wire19930/Y 25.4, eco_port_hold/Y 46.1 ps  slack -26.0 ps
   clock at the register: 546.1 ps routed, 550.4 ps final

The delay cell went in at the register, at the far end of a long wire
from a BUFx6f. The wire had taken 48.8 ps with its slow edge into SI; the
cell and the wire in front of it took 46.1 ps, so the cell added nothing,
and the whole reroute of the ECO moved the input port's and the buffer's
delays by 3 to 6 ps and the register's clock by 4 ps the wrong way. A
port hold cell placed at the endpoint does not add its own delay where
the endpoint ends a long wire, and the ECO's reroute moves a port path by
about 15 ps. Both are open.

Incremental detailed route, again
---------------------------------

The ECO routes every wire again (43 min on the top in run 023), since the
detailed router, given a routed block, counted over 300,000 violations in
an early run. This was tried again on 024a's routed slice, with the ECO's
own changes (20 cells, 43 nets made again in the incremental global
route) and every other wire kept (27,924 nets):

.. code-block:: text

   ECO incremental test: 27924 nets keep their wires
   Completing 100% with 857017 violations.
   Error: checkConnectivity break, net out_lanes[442]
   Command terminated by signal 11

The router's first pass counted 857,017 violations and it then stopped
with a segmentation fault on a connectivity check. The ECO keeps its
whole reroute.
