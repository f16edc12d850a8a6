037: release 2.0, a clean build of 8dc8439
==========================================

One clean checkout of 8dc8439, with an empty build folder, ran ``make -j2
signoff THREADS=12 SIGNOFF_CORES=14 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` (05:04 to 08:46, 3 h 42 min). Against run 036's
a2f6068 one commit changes the top's ECO:

- The AND2 gates on each slice's scan inputs take their enable from a
  BUFx4 beside the slice's ``scan_en`` pin, on a net of their own
  (``flow/reduction_engine/eco_netlist.tcl``). In run 036 they hung on the
  slice's own scan enable net. That net's extracted wires end at the slice
  pin, so the ECO's electrical repair never saw the wire to the gates, and
  two of them read 369.5 and 348.5 ps at SS.
- ``flow/eco.tcl`` legalizes the cells of the netlist step and of the
  clock leaf split before it reads the parasitics, so that every repair
  times them where they stay. In run 036 the gate of ``u_slice3/scan_in[7]``
  was repaired over slice 1 at y = 82.2 um and went to y = 141.5 um in the
  legalization after the repairs.

Every sign-off check of both levels passed. The top's verdict still read
FAIL, on the pending row that run 036 had left for the slew miss, under
which nothing failed. The row was removed (8fcec83, no flow file changed)
and, in the same checkout at that commit, ``make signoff`` ran the top's
sign-off and the project's checks again on the same databases (08:50 to
09:18), with SIGNOFF PASS (below). No stage of the flow ran again, and the
slice's sign-off of the first run stood.

Repeatability
-------------

Every stage of the slice, from synthesis to its GDS and views, and every
stage of the top up to the routed database, has the same SHA-256 as in
run 036 (``build/signoff/stages.sha256`` of both runs). The slice's ECO
gave the same bytes too, although it now legalizes the three buffers of
its split clock leaves before the repairs rather than after them. The
top's first stage that differs is its ECO, which is the changed one. The
same build on 12 threads therefore repeats, including the top's
placement, which mirrored one inverter either way in run 034.

ECO
---

The ECO started from run 036's routed database, with the same figures
(-51.5 ps setup at SS, -11.0 ps hold at FF). Its netlist step and its
repairs then went as follows:

.. code-block:: text

   ECO netlist: 32 slice scan inputs gated by scan_en, 0 chain repeaters
   [INFO RSZ-0038] Inserted 136 buffers in 181 nets.
   [INFO RSZ-0032] Inserted 105 hold buffers.
   Hold repair: 216 delay cells moved beside their loads
   ECO port setup: 97 delay cells made one size smaller
   [INFO RSZ-0098] No setup violations found
   ECO: 521 cells new, resized or moved, 1010 nets to reroute
   ECO route: 0 violations

The first electrical repair split slice 3's new enable net with one
buffer toward the gates of ``scan_in[0]`` and ``scan_in[7]``, and on its
estimate from placement the four enable nets read at most 108.1 ps at
SS. After the reroute three pins were over the slew limit on the
extracted wires, against 18 in run 036, and none of them on the scan
enable:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   place16937/Y                          320.00  343.21  -23.21 (VIOLATED)
   _33268_/Y                             320.00  337.76  -17.76 (VIOLATED)
   place16939/Y                          320.00  332.25  -12.25 (VIOLATED)

   (run 036 at the same step)
   u_slice3_scan_in_7_gate/B             320.00  415.49  -95.49 (VIOLATED)
   u_slice3_scan_in_0_gate/B             320.00  396.18  -76.18 (VIOLATED)

The final stage's Vt swap made those three drivers LVT, and sign-off's
worst slew at SS is 305.4 ps at ``_33273_/Y``. The port paths came out of
the ECO as in run 036: the 62 listed endpoints at +20.7 to +47.6 ps at SS
with 33.3 to 93.7 ps of hold at FF before the reroute, and the flow's
final report +6.7 ps at SS (run 036 +4.1) and +11.6 ps at FF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL reduction_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail pending/*: nothing fails under the pending row reduction_engine:electrical: remove the row

   (8fcec83, the same databases)
   SIGNOFF PASS reduction_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: every level and check passed

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 036
     - slice, run 037
     - top, run 036
     - top, run 037
   * - setup at SS
     - +49.7 ps
     - +49.7 ps
     - +18.5 ps
     - +18.4 ps
   * - hold at FF (func, shift)
     - +13.6 ps, +13.6 ps
     - +13.6 ps, +13.6 ps
     - +11.6 ps, +11.6 ps
     - +11.6 ps, +11.6 ps
   * - worst slew at SS (limit 320 ps)
     - 307.9 ps
     - 307.9 ps
     - **369.5 ps**
     - 305.4 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 37.8 ps
     - 37.8 ps
     - 51.7 ps
     - 52.3 ps
   * - port registers from the mean arrival, func (worst corner; limit 55.6 ps)
     - 31.6 ps
     - 31.6 ps
     - 29.4 ps
     - 31.9 ps
   * - static IR drop (VDD, VSS)
     - 0.33%, 0.33%
     - 0.33%, 0.33%
     - 1.68%, 1.94%
     - 1.68%, 1.94%
   * - routed utilization
     - 53.73%
     - 53.73%
     - 73.11%
     - 73.11%
   * - power (workload, TT, estimate)
     - 31.5 mW
     - 31.5 mW
     - 152.5 mW
     - 152.5 mW

Run 036's record gave 51.6 ps for the top's port registers. That figure
is the spread of ``scan_clk`` in ``shift`` at SS, whose limit is 500 ps;
in ``func`` the worst was 29.4 ps, at FF. In run 037 ``shift`` reads 52.0
ps at SS.

Project checks
--------------

Every project check passed in the first ``make signoff``. Flat timing met
every target:

.. code-block:: text

   flat_timing: ok   setup: func SS setup, flat: WNS 14.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func SS hold, flat: WNS 30.4 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   setup: func FF setup, flat: WNS 219.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 2.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: shift FF hold, flat, endpoints in u_slice1: WNS 2.8 ps, 0 failing

The routed checks (utilization 53.73% and 73.11%, pin sides, layers,
channels of 7.78 um), the Vt mix (no SLVT), the floorplan check, scan
shift through all eight chains (3,449 to 3,454 flops), the four-state
reset simulation and the hand-off checks (both abstracts equal to release
1.1's pins) passed. The top's timing models give 693.9 to 871.2 ps of
clock insertion at SS, 533.3 to 690.2 ps at TT and 437.5 to 592.0 ps at
FF. The second ``make signoff`` ran every project check again with the
same results.

Not done in this run: the ECO's other open points stand as before. The
hold repairs before the ECO still leave the ingress port paths 51.5 ps
short of setup at SS, which the ECO's port-path step takes back with its
fixed 20 ps target, and hold inside slice 1 in the flat design has 2.8 ps.
