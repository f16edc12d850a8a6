027: make signoff from a clean checkout of commit 62e86af
=========================================================

``make -j2 signoff THREADS=14 SIGNOFF_CORES=15 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 62e86af, with an
empty build folder, and ran to its end in 2 h 58 min. The flow is that of
ba951f0 (runs 025 and 026), so this run also names the check that run
025's top failed, if the flow repeats at a fixed thread count.

The slice signed off. The top routed with 0 violations and failed two
sign-off checks, slew at SS (3 pins) and clock-pin slew at TT (22 pins).
Flat timing, the routed checks, the scan shift simulation, the four-state
reset simulation and the hand-off checks all passed on the same build.
``make signoff`` ended with ``make signoff: failed: reduction_engine``.

Timeline
--------

Times of the stage databases, from the start at 0:00:

.. code-block:: text

   0:00  start; both synthesis runs (0:00 to 0:01)
   0:02  slice placement; 0:03 tree; 0:05 global route
   0:14  slice detailed route, 0 violations (9.5 min on 14 threads)
   0:26  slice ECO, whole reroute, 0 violations (11.5 min)
   0:28  slice final stage, GDS and views; slice sign-off starts
   0:29  top floorplan, once the slice's abstract was written
   0:37  top placement done; 0:39 scan stitched
   0:38  slice sign-off: SIGNOFF PASS (10 min on 4 cores)
   0:44  top clock tree and repair
   0:52  top global route and repair
   1:37  top detailed route, 0 violations (44 min)
   2:24  top ECO, whole reroute, 0 violations (47 min)
   2:28  top final stage, then GDS and views
   2:51  top sign-off: SIGNOFF FAIL (electrical, clocks)
   2:58  flat timing, routed checks, scan and reset simulations, hand-off
         checks passed; make ends with status 2

The whole run fits the working day that the flow aims at. The top's
detailed route and its ECO's whole reroute are half of it.

Slice
-----

The slice came out as in run 026 cell for cell: the same ECO counts and
the same slack.

.. code-block:: text

   ECO: 308 cells new, resized or moved, 619 nets to reroute
   ECO route: 0 violations
   final slow setup: Group Slack ------------------------------------------- clk 30.5
   final fast hold: Group Slack ------------------------------------------- clk 13.4
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top
---

The tree and the balance on the global route's wires:

.. code-block:: text

   Clock trunk: target 855.5 ps, latest group 855.5 ps, group means from 456.5 ps, slice registers 830.5 832.4 806.7 808.6
   Clock balance: round 1, target 827.1 ps, group means 790.1 to 848.0 ps
   Clock balance: group means 813.9 to 845.8 ps, slice registers 806.1 856.6 810.5 835.1
   Slew resize: round 1, 99 nets over 288.0 ps, 99 drivers resized
   repaired slow setup: Group Slack ------------------------------------------- clk 2.8
   repaired fast hold: Group Slack ------------------------------------------- clk 0.9

Detailed routing began at 19,070 violations and ended at 0 after eight
passes. On its extraction the top was at -21.9 ps setup at SS and -3.0 ps
hold at FF. The ECO then gated the slices' scan inputs, sized 10 drivers
by slew, put 13 delay cells on port hold paths and 143 hold buffers in,
took 10 buffers out for setup, and routed the whole top again:

.. code-block:: text

   Slew resize: round 1, place18019 BUFx5_ASAP7_75t_R to BUFx8_ASAP7_75t_R, 294.9 ps at place18018/A
   ECO port hold: 13 delay cells at 13 endpoints
   [INFO RSZ-0032] Inserted 143 hold buffers.
   [INFO RSZ-0059] Removed 10 buffers.
   ECO: 281 cells new, resized or moved, 577 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   eco slow setup: Group Slack ------------------------------------------- clk 4.0
   eco fast hold: Group Slack ------------------------------------------- clk 13.3
   Vt swap: u_slot_controller.next_bitmap\[14\]_reg SDFHx4_ASAP7_75t_R to SDFHx4_ASAP7_75t_L, 357.3 ps at u_slice3_scan_in_1_gate/A
   Vt swap: place18019 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, 334.7 ps at place18018/A

``signoff run signoff/reduction_engine.toml -j 15`` (18 min):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 481 s
           fail slew/func/SS: 3 pins over; worst u_slice3_scan_in_1_gate/A 0.3377 ns (at most 0.32), place18018/A 0.324 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 484 s
   FAIL  clocks       8 of 10 items passed, 780 s
           fail slew/func/TT: 64.992 ps (at most 60), u_egress.merge_data[425]_reg/CLK; 22 of 10118 pins over
   PASS  ir           2 of 2 items passed, 820 s
   PASS  routing      6 of 6 items passed, 1090 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL reduction_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed: setup +9.7 ps at SS, hold +13.3 ps at FF in both
modes, port skew 46.8 ps, IR drop 1.94%, DRC and LVS clean. The project's
own checks on the same build:

.. code-block:: text

   flat_timing: ok   setup: func SS setup, flat: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 2.4 ps, TNS 0.0 ps, 0 failing endpoints
   check_routed: ok   utilization: 53.28% (9894 um2 of 18571 um2, 254531 fill cells left out), target 53.0% within one point
   scan_sim: PASS 8 chains of 3444 to 3449 flops, 13805 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset, 2 packets out

Diagnosis
---------

The three slew pins and the 22 clock pins were read on the final database
with its SS and TT extraction.

*u_slice3_scan_in_1_gate/A, 337.7 ps.* The ECO places each slice
scan-input gate halfway between the chain's driver and the slice pin. For
chain 1 into slice 3 the driver is ``u_slot_controller.next_bitmap[14]_reg``
in the center column (425, 122) and the pin is on slice 3's south edge
(682, 22). Halfway, (553, 72), lies on slice 1, and the legalizer moved
the gate 51 um down into the south band, 232 um from its driver. The
flop's QN, already the largest SDFH, drove 37.5 fF of wire. The ECO's
slew check did not see it, since it timed the chain net on the routed
wires of the old net, which still ran to the slice pin.

*place18018/A and place18016/A, 324 ps.* A placement buffer drives 12
loads over 138 um. On the routed wires before the ECO the far loads were
at 294.9 ps, and the ECO gave it a BUFx8 for a BUFx5. The reroute laid
the net 8% longer (37.7 to 40.7 fF) and the far loads came to 334.7 ps,
more than before the larger driver: the slew here is set by the wire.
The final stage's LVT swap took it to 324 ps.

*Clock pins at TT, 65.0 ps.* All 22 pins are on two leaves of the merge
gate, ``clknet_4_10__leaf`` and ``clknet_4_11__leaf`` of
``u_egress_u_merge_gate_u_icg_center_south_gclk``. Their registers lie
within 12 um of each other at x = 438 to 446 um, and their BUFx12 leaf
buffers sit at x = 405 to 407 um, 35 and 38 um from the registers'
centre, where the tree put its branch points. The ECO splits leaves by
the spread of their registers only, so these stayed as they were. On run
027's routed database seven leaves have their buffer more than the
cluster diameter (30 um) from their registers' centre.

Fix, first attempt (027b)
-------------------------

Commit db56cbf changed the top's ECO only, so that the slice and the top's
stages up to its detailed route stayed as they were:

- each scan-input gate went to the point outside every macro (with its
  halo) whose longer wire, to the driver or to the pin, is shortest. For
  the gate above that was (503, 19), 180 um from each end.
- a leaf buffer more than the cluster diameter from the centre of its
  registers is moved there with its dummy loads and legalized as a
  changed cell (seven leaves on this database).
- repair_design works to 20% under the slew limit on the extracted wires
  (5% before), so that a net set by its wire is cut by buffers rather
  than given a larger driver.

The same ``make`` command ran again in run 027's clone after that commit,
so it redid the top from its ECO onward (not a clean checkout). The ECO
routed with 0 violations, and setup at SS came to +10.6 ps and hold at FF
to +13.2 ps, but its own slew report after the reroute had 28 pins over
the limit:

.. code-block:: text

   u_slice3_scan_in_1_gate/B             320.00  438.76 -118.76 (VIOLATED)
   u_slice3_scan_in_0_gate/B             320.00  436.41 -116.41 (VIOLATED)
   u_slice3_scan_in_7_gate/B             320.00  425.10 -105.10 (VIOLATED)
   u_round3.first_valid_reg/SE           320.00  362.66  -42.66 (VIOLATED)
   round_mantissa[932]_reg/SE            320.00  354.41  -34.41 (VIOLATED)

A gate's enable input is on the scan enable net of the slice it feeds,
which also drives the SE pins of the round registers beside that slice.
The new spots took three of slice 3's gates further from the slice
(before legalization: 28 and 51 um further west in the south band, and
one into the channel between slices 1 and 3), and that net grew with
them. The run was stopped after the final stage, before sign-off.

Fix, second attempt (027c)
--------------------------

Commit b3d8ee1 puts the gates back at the halfway point, where run 027
had no slew miss on their enable inputs, and instead puts a BUFx4
halfway along a chain wire whose gate would land more than the flow's
200 um repeater spacing from its driver. On run 027's routed top that is
only the chain into ``u_slice3/scan_in[1]``: its repeater goes to
(445, 71) at the edge of the center column, 72 um from the driver and
about 160 um from the gate. The leaf buffer moves and the 20% slew margin
stay.

Run 027c ran the same ``make`` command in run 027's clone after commit
b3d8ee1, redoing the top from its ECO onward and both sign-offs.

The ECO routed with 0 violations, and the final stage found no net within
2% of the slew limit. The top then signed off:

.. code-block:: text

   ECO netlist: 32 slice scan inputs gated by scan_en, 1 chain repeaters
   ECO netlist: 7 clock leaf buffers moved to their registers
   [INFO RSZ-0038] Inserted 146 buffers in 144 nets.
   ECO: 402 cells new, resized or moved, 802 nets to reroute
   ECO route: 0 violations
   eco slow setup: Group Slack ------------------------------------------- clk 8.9
   eco fast hold: Group Slack ------------------------------------------- clk 12.3
   PASS  electrical   13 of 13 items passed, 601 s
   PASS  clocks       10 of 10 items passed, 932 s
   SIGNOFF PASS reduction_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top
     - 027 (clean checkout)
     - 027c
   * - sign-off
     - FAIL (electrical, clocks)
     - PASS
   * - setup at SS
     - +9.7 ps
     - +13.4 ps
   * - hold at FF, func and shift
     - +13.3 ps
     - +11.8 ps
   * - worst slew at SS
     - 337.7 ps (3 pins over 320)
     - within
   * - clock-pin slew at TT
     - 65.0 ps (22 pins over 60)
     - 57.4 ps
   * - port skew
     - 46.8 ps
     - 47.1 ps
   * - IR drop
     - 1.94%
     - 1.94%

The slice's stages were unchanged, so its sign-off of run 027 stood and
was not run again. Flat timing, the routed checks and the scan, reset
and hand-off checks were still running on this build when this record
was written, so they are not reported for 027c. Run 027c is not a clean
checkout. The ECO's own slew report, written in its session after the
extraction was read back, still listed the three pins of run 027 at
their old figures, while a fresh session on the same database and
extraction found none over the limit (gate input 260.0 ps, place18018/A
140.0 ps); that report is therefore not to be trusted after a reroute.

