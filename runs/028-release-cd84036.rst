028: make signoff from a clean checkout of commit cd84036
=========================================================

``make -j2 signoff THREADS=14 SIGNOFF_CORES=15 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit cd84036, with an
empty build folder, and ran to its end in 3 h 11 min. The flow is that of
run 027 with the top's ECO fixes of commits db56cbf and b3d8ee1, which run
027c had tried on run 027's build only.

Both levels signed off, and every check of our own passed on the same
build: flat timing across both levels, the routed checks, the scan shift
simulation through all eight chains of each level, the four-state reset
simulation, the Vt mix and the hand-off checks. ``make signoff`` ended with
``make signoff: every level and check passed`` and status 0. This is the
first clean run in which the design is signed off.

Timeline
--------

Times of the stage databases, from the start at 0:00:

.. code-block:: text

   0:00  start; both synthesis runs (0:00 to 0:01)
   0:02  slice placement; 0:04 tree; 0:05 global route
   0:16  slice detailed route, 0 violations
   0:28  slice ECO, whole reroute, 0 violations
   0:30  slice final stage, GDS and views; slice sign-off starts
   0:31  top floorplan, once the slice's abstract was written
   0:41  slice sign-off: SIGNOFF PASS (11 min on 4 cores)
   0:41  top placement done; 0:42 scan stitched
   0:48  top clock tree and repair
   0:57  top global route and repair
   1:45  top detailed route, 0 violations (48 min)
   2:35  top ECO, whole reroute, 0 violations (50 min)
   2:38  top final stage; 2:40 GDS and views
   3:00  top sign-off: SIGNOFF PASS (20 min on 15 cores)
   3:11  flat timing, routed checks, scan and reset simulations, hand-off
         checks passed; make ends with status 0

The run fits the working day that the flow aims at, 13 minutes longer
than run 027. The top's detailed route and its ECO's whole reroute are
more than half of it.

Slice
-----

The slice came out as in runs 026 and 027, cell for cell:

.. code-block:: text

   ECO: 308 cells new, resized or moved, 619 nets to reroute
   ECO route: 0 violations
   eco slow setup: Group Slack ------------------------------------------- clk 30.5
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off: setup +29.5 ps at SS, hold +13.4 ps at FF, clock-pin slew
33.1 ps at TT, port skew 29.6 ps, IR drop 0.37%, power 31.5 mW at TT.

Top
---

The top's stages up to its detailed route ran the same scripts as in run
027, but the detailed router, on 14 threads, did not repeat exactly: it
began at 18,886 violations (19,070 in run 027) and ended at 0 after eight
passes, and the routed top was at -20.3 ps setup at SS (-21.9 in run 027)
and -3.0 ps hold at FF. The ECO with the fixes of db56cbf and b3d8ee1 then
ran as follows:

.. code-block:: text

   ECO netlist: 32 slice scan inputs gated by scan_en, 1 chain repeaters
   ECO netlist: 7 clock leaf buffers moved to their registers
   Slew resize: round 1, 5 nets over 288.0 ps, 5 drivers resized
   ECO port hold: 13 delay cells at 13 endpoints
   [INFO RSZ-0032] Inserted 175 hold buffers.
   [INFO RSZ-0059] Removed 12 buffers.
   ECO: 399 cells new, resized or moved, 798 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   eco slow setup: Group Slack ------------------------------------------- clk 7.7
   eco fast hold: Group Slack ------------------------------------------- clk 13.0
   Vt swap: 0 nets over 313.6 ps, 0 drivers swapped to LVT

The final stage had nothing left to swap. ``signoff run
signoff/reduction_engine.toml -j 15`` (20 min):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 737 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  routing      6 of 6 items passed, 1153 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS reduction_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures from sign-off's report, against runs 027 and 027c:

.. list-table::
   :header-rows: 1

   * - top
     - run 027
     - run 027c
     - run 028
   * - setup at SS
     - +9.7 ps
     - +13.4 ps
     - +7.7 ps
   * - hold at FF, func and shift
     - +13.3 ps
     - +11.8 ps
     - +11.1 ps
   * - worst slew at SS (limit 320 ps)
     - 337.7 ps, 3 pins over
     - within
     - 299.6 ps, ``_44860_/A``
   * - clock-pin slew at TT (limit 60 ps)
     - 65.0 ps, 22 pins over
     - 57.4 ps
     - 56.5 ps
   * - port registers from the mean arrival, ``clk`` (limit 55.6 ps)
     - 46.8 ps
     - 47.1 ps
     - 37.9 ps at FF
   * - mean clock arrival of the registers, SS, TT, FF
     -
     -
     - 810, 627, 519 ps
   * - static IR drop
     - 1.94%
     - 1.94%
     - 1.94%
   * - power at TT (estimate)
     - 152.4 mW
     - 152.4 mW
     - 152.4 mW

No pin is over the slew limit at any corner. At TT and FF the worst is
the scan-input gate of chain 0 into slice 3 (283 and 278 ps), and the worst
clock pin is ``u_ingress.response_line_fields[0][34]_reg/CLK`` at 56.5 ps.
Setup at SS came out 5.7 ps below run 027c's on the same scripts, because
the routed database before the ECO differs (see above).

Our own checks
--------------

.. code-block:: text

   flat_timing: ok   setup: func SS setup, flat: WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 2.4 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: shift FF hold, flat: WNS 2.4 ps, TNS 0.0 ps, 0 failing endpoints
   check_routed: ok   utilization: 53.28% (9894 um2 of 18571 um2, 254531 fill cells left out), target 53.0% within one point
   check_routed: ok   channels: slices 0 and 2 7.78 um apart, at most 12.0
   check_routed: ok   signal-layers: 49829 routed signal nets up to M7 (limit M7, flow M7), 0 unrouted, 0 above the limit
   scan_sim: PASS 8 chains of 545 to 546 flops, 2190 shift cycles
   scan_sim: PASS 8 chains of 3444 to 3449 flops, 13805 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset, 2 packets out
   check_abstract: reduction_engine abstract and timing models agree with the database

Flat hold is tightest inside slice 1 (+2.4 ps), where the slice alone
reads +13.4 ps. The routed databases hold no SLVT instance. Vt mix with
fill: slice LVT 3.8%, RVT 96.2%; top LVT 3.5%, RVT 96.5%.

What this run leaves open
-------------------------

- The ECO still routes the whole top again (50 min here).
- The top's timing models gave clock tree paths that do not follow the
  tree: 507.9 to 842.4 ps at SS, 415.5 to 448.8 ps at TT and 486.9 to
  394.8 ps at FF (the minimum above the maximum), where sign-off reads a
  mean register arrival of 810, 627 and 519 ps. ``check_abstract.tcl``
  checked only that each model has both paths. Run 028b below corrects
  them.
- The top's detailed route does not repeat exactly on 14 threads, so a
  later clean run of the same commit can end a few picoseconds apart.
- The ECO's own slew report, taken in the ECO's session after the
  extraction is read back, showed stale figures in run 027c. It was not
  looked at again here.

028b: the top's timing models corrected
---------------------------------------

A probe on the final database at FF, with the timing model's constraints,
showed where the figures came from:

.. code-block:: text

   rise -> rise
       min     max
    462.57         network latency u_config_counters.counter[41]_reg/CLK
            414.56 network latency u_slice1/clk
      0.00  181.19 internal clock latency
   ---------------
    462.57  595.75 latency

``report_clock_latency`` counts the slice model's own tree behind its
clock pin, but ``write_timing_model`` ends the path at the pin and wrote
394.8 ps as the maximum, close to the network latency at a slice pin,
and a minimum 24 ps above the earliest register's arrival. Commit 2f6a849
rewrites the two clock tree paths of the top's models from the registers'
arrivals in the same session, a slice's registers counting as its clock
pin plus its model's own paths, and adds to ``check_abstract.tcl`` a miss
when a minimum lies above its maximum. The check refused run 028's
models before the correction:

.. code-block:: text

   check_abstract: MISS models/fast: clk insertion 486.9 to 394.8 ps (minimum and maximum clock tree path), 544 of 544 inputs with capacitance (0.86 to 19.64 fF); clk min_clock_tree_path 486.9 ps above its max_clock_tree_path 394.8 ps

``make -j3 views`` then ran in run 028's clone at 2f6a849 (not a clean
checkout). Only the timing models of both levels were written again: every
stage's inputs hashed as before, and the slices' models came out the same,
so no stage of either level ran again. In the top's models only the
clock tree paths changed:

.. code-block:: text

   timing_model: min_clock_tree_path at slow, rise 697.1 ps, fall 747.2 ps, over 10125 clock pins
   timing_model: max_clock_tree_path at slow, rise 884.5 ps, fall 1005.0 ps, over 10125 clock pins
   timing_model: min_clock_tree_path at typical, rise 555.1 ps, fall 591.7 ps, over 10125 clock pins
   timing_model: max_clock_tree_path at typical, rise 699.9 ps, fall 760.9 ps, over 10125 clock pins
   timing_model: min_clock_tree_path at fast, rise 462.6 ps, fall 485.5 ps, over 10125 clock pins
   timing_model: max_clock_tree_path at fast, rise 595.8 ps, fall 640.5 ps, over 10125 clock pins

The figures carry the SDC's 5% derates, as the models' port arcs do, so
they lie outside the underated arrivals of the integration notes (765 to
835 ps at SS for the top's registers). ``make check-handoff`` and
``make check-handoff-fault`` passed on that build, the latter with a new
case, the slice's fast model with its two clock tree paths swapped:

.. code-block:: text

   check_abstract: ok   models/fast: clk insertion 462.6 to 595.8 ps (minimum and maximum clock tree path), 544 of 544 inputs with capacitance (0.86 to 19.64 fF)
   check_abstract: reduction_engine abstract and timing models agree with the database
   handoff check refused the slice's fast model with its clock tree paths swapped

Sign-off was not run again, since it reads the slices' models and not
the top's. No clean checkout of 2f6a849 has run ``make signoff``.
