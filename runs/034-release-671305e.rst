034: release 2.0, two clean builds of 671305e
=============================================

Two clean checkouts of 671305e, each with an empty build folder, ran
``make -j2 signoff THREADS=7 SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` side by side (builds a and b). Commit 671305e
differs from run 033's 4234570 in documents only, so both builds take the
flow, RTL and constraints that run 033 left.

Both builds ended with ``make signoff: failed: reduction_engine`` after 5
h 23 min. The slice gave SIGNOFF PASS in both. The top failed in both on
one check, ``electrical``, with one pin 3.8 ps over the slew limit at SS,
and passed the other 27 checks. Every project check passed in both: flat
timing, the routed checks, the Vt mix, the floorplan check with the spare
clusters, the scan shift through every chain, the four-state reset
simulation and the hand-off checks, release 1.1's pins and outlines
included. The two builds wrote the same bytes at every stage, view and
GDS of both levels, but for the top's placement stage (one cell's
orientation, below) and the SPEF files' date line.

Stage by stage
--------------

Each stage's result in build a and build b (the SHA-256's first twelve
digits, from ``build/signoff/stages.sha256`` and ``sha256sum``), with run
033's builds c and d where they ran:

.. code-block:: text

   level   stage                  build a        build b        run 033 (c, d)
   slice   synth                  3dd48fa545ea   same           same
   slice   floorplan              7640b61c03c8   same           same
   slice   pdn                    198bd9dc0aea   same           same
   slice   scan                   d283b7a05948   same           same
   slice   place (spares)         08de1ff79ea3   same           same
   slice   stitch                 06e7a8ac1280   same           same
   slice   cts                    d1b6c7a24516   same           same
   slice   grt                    269e2425bd99   same           same
   slice   route                  e0143aaab0b0   same           same
   slice   eco, reroute           221b96055aae   same           same
   slice   final                  50c9dce6fb0f   same           same
   slice   final DEF              8c0e67bdd6e4   same           same
   slice   GDS                    bf9fc5cfbefa   same           same
   slice   LEF                    383a90d73374   same           same
   slice   netlist                8eee9431d6c3   same           same
   slice   Liberty SS, TT, FF     170a9f4b87d3, cff67ed65f4d, c85f16c2a4fc   same   same
   slice   SPEF (date line out)   7b9ca2e73eb5   same
   slice   STIL                   d9beffc1d7cd   same           same
   top     synth                  f68ad3e533df   same           same
   top     floorplan              75e0948512b6   same           same
   top     pdn                    261f03abcdbb   same           same
   top     scan                   950fe5e81782   same           same
   top     place (spares)         cb68b9f98a68   5385559635bb   5385559635bb
   top     stitch                 b72c4100e0e8   same           same
   top     cts                    a0da62dfe0fc   same           same
   top     grt                    ea7c239491ef   same           same
   top     guides                 17128407c327   same           same
   top     route                  bec012765276   same           same
   top     eco, reroute           d1779a1314a5   same           not run
   top     final                  f2b092a071d7   same           not run
   top     final DEF              e232cf1be52c   same           not run
   top     GDS                    76f86a3ad509   same           not run
   top     LEF                    794ead05a948   same           not run
   top     netlist                a8098f9d6f84   same           not run
   top     Liberty SS, TT, FF     f6a77ca91a4b, b3fc1a387c67, 230a845cbd0c   same   not run
   top     SPEF (date line out)   bdd79b81abb8   same           not run
   top     STIL                   c70cd73b5734   same           not run

The SPEF files differ only in their ``*DATE`` line, which
``write_spef`` stamps; the table takes them with that line left out. The
kit has one set of extraction rules, so the three corners' SPEF files of a
level are the same.

The top's placement stage wrote other bytes in build a than in build b
and in both of run 033's builds. The two databases differ in one cell's
orientation, which the stage's ``optimize_mirroring`` set:

.. code-block:: text

   build a   _31264_ MX   278856 11610 INVx1_ASAP7_75t_R
   build b   _31264_ R180 278856 11610 INVx1_ASAP7_75t_R
   build a   [INFO DPL-0020] Mirrored 14204 instances
   build b   [INFO DPL-0020] Mirrored 14205 instances

Everything else in the two placement logs is the same, timing reports
included. The stitch stage, which places the chains' cells again and
mirrors once more, wrote the same bytes in all four builds, and so did
every later stage.

After the builds, the top's placement stage was run by hand on build a's
scan database, first twice side by side on 7 threads as in the build,
and then three times with the legalized database written just before
``optimize_mirroring`` and that step alone on one thread:

.. code-block:: text

   runs                                     legalized      placed
   2, as in the flow                        not written    5385559635bb, cb68b9f98a68
   3, optimize_mirroring on one thread      8bf4eef6c470   cb68b9f98a68 (2), 5385559635bb (1)

So the stage does not repeat on its own, and the difference arises in
``optimize_mirroring``: it starts from the same bytes in all three runs
and mirrors 14,204 cells in two and 14,205 in one, on one thread as on
seven. Its source is not on the machine, so the reason inside the step
was not read. Two ways out are left for a later build and need runs to
show that they repeat: mirror in a process of its own that reads the
legalized database, or leave the mirroring to the stitch stage, which
places the cells again and has repeated in every build. The flow is
unchanged here.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL reduction_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst _33300_/Y 0.3238 ns (at most 0.32)
   fail slew/shift/SS: 1 pins over; worst _33300_/Y 0.3238 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS
     - +28.6 ps
     - +9.0 ps
   * - hold at FF (func, shift)
     - +10.9 ps, +0.2 ps
     - +10.1 ps, +9.4 ps
   * - clock-pin slew at TT
     - 35.0 ps
     - 48.6 ps
   * - port registers from the mean arrival (func, worst corner)
     - 33.0 ps
     - 33.4 ps
   * - worst slew at SS
     - 296.7 ps
     - 323.8 ps (limit 320)
   * - static IR drop (VDD, VSS)
     - 0.33%, 0.37%
     - 1.68%, 1.94%
   * - routed utilization
     - 53.65%
     - 73.0%
   * - power (workload, TT)
     - 31.5 mW
     - 152.1 mW (estimate, typical-only SRAM models)

The failing pin is the output of ``_33300_``, an inverter in the center
column that drives ``deal_block_a[132]`` to the ``in_block[132]`` pins of
slices 0 and 2, 100 to 270 um west of it. The ECO's slew resize had left
the net under its 288 ps target on the routed extraction, and the final
stage read 400.7 ps on it and swapped the driver to LVT, the only change
that its Vt swap may make without moving a wire:

.. code-block:: text

   Vt swap: _33300_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L, 400.7 ps at _33300_/Y
   Vt swap: _33235_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L, 337.2 ps at _33235_/Y
   Vt swap: 2 nets over 313.6 ps, 2 drivers swapped to LVT

The net's wire is the same before and after the ECO's reroute (2,488
ohms in the extraction of the routed database, 2,490 ohms in the final
one), but its capacitance rose from 32.5 to 46.8 fF, so the wires that the
ECO laid beside it (its repairs put 142 buffers on 180 nets) are the
likely cause. Which neighbours added the capacitance was not read. The LVT cell brought the pin to 323.8 ps, and
``_33235_`` (the same kind of net, ``deal_block_a[197]``) under the limit.
The fix belongs in the flow, not in this database alone: after the ECO's
reroute, a driver that the LVT swap cannot bring under the limit must be
sized up or buffered, with only its nets routed again. That needs the
top's ECO stage and everything after it to run again in both builds
(about 2 h 30 min), which did not fit in this run.

Flat timing and the project's checks
------------------------------------

.. code-block:: text

   flat_timing: ok   setup: func SS setup, flat: WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 2.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: shift FF hold, flat: WNS 2.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS 2.7 ps, 0 failing
   check_routed: ok   utilization: 53.65% (9964 um2 of 18571 um2, 252179 fill cells left out), target 53.0% within one point
   check_routed: ok   signal-layers: 49731 routed signal nets up to M7 (limit M7, flow M7), 0 unrouted, 0 above the limit
   check_floorplan: ok   spare-cells: 44 regions of 20.0 um, 44 clusters of 17 cells
   scan_sim: PASS 8 chains of 3449 to 3454 flops, 13822 shift cycles
   scan_sim: PASS 8 chains of 545 to 546 flops, 2190 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset, 2 packets out
   compare_pins: ok   build/reduction_slice/views/reduction_slice.lef: 870 pin shapes and the outline equal tests/cases/release_1.1_reduction_slice.pins
   compare_pins: ok   build/reduction_engine/views/reduction_engine.lef: 1263 pin shapes and the outline equal tests/cases/release_1.1_reduction_engine.pins
   check_abstract: reduction_engine abstract and timing models agree with the database

Flat setup is 1.2 ps, against 9.0 ps for the top alone with the slices'
timing models, and flat hold 2.7 ps inside slice 1, against 10.9 ps for
the slice alone. Both are positive but small. The routed databases hold no
SLVT instance (Vt mix with fill: slice LVT 4.3%, RVT 95.7%; top LVT 4.8%,
RVT 95.2%). The twelve bench runs passed on the RTL and on both levels'
netlists inside ``signoff`` (bench and gatesim), with lines and branches
at 100% and mutants at their goals.

Flat timing before the ECO
--------------------------

The slice alone reads hold +10.9 ps at FF in the function mode and +0.2
ps in shift (``scan_en`` into a scan enable, against the slice's own input
budget). Release 1.1's slice read 11 ps worse inside the flat design than
alone (run 028: +13.4 ps alone, +2.4 ps flat), so while the builds were
in the top's detailed route, ``scripts/flat_timing.tcl`` was run by hand on
the routed top (``route.odb`` ``bec012765276``, its netlist written from
that database and the ECO's extraction of it) with build a's slice views:

.. code-block:: text

   flat_timing: func FF hold, flat, endpoints in u_slice0: WNS 6.7 ps, 0 failing
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS 2.7 ps, 0 failing
   flat_timing: func FF hold, flat, endpoints in u_slice2: WNS 8.8 ps, 0 failing
   flat_timing: func FF hold, flat, endpoints in u_slice3: WNS 9.2 ps, 0 failing
   flat_timing: shift FF hold, flat, endpoints in u_slice1: WNS 2.7 ps, 0 failing

The shift mode's tightest slice path in the flat design is a register
path, since the top's scan enable tree reaches the slices well after the
slice's own budget assumes. The top's own endpoints missed hold there (2
endpoints, -6.8 ps), as expected before the ECO's hold repair, and 54
clock drivers that the ECO adds had no parasitics. These figures are an
early look only; the flat timing of the final databases is below.

Memory
------

A third build, run 033's build c moved to 671305e, was started from the
top's ECO stage beside the two clean builds, to see the top's sign-off
early. The kernel killed its ECO at 01:36 for memory, when both clean
builds' slices were in their own ECO routes (13.5 GB each beside its
22 GB), and its second start was stopped by hand at 02:14, when both clean builds
reached the top's detailed route (18.5 GB each). The clean builds were
not touched. The top's ECO route peaked at 21.8 GB in each build, 43.5
GB of the machine's 47 together.

Timeline
--------

Times of day on the run's machine, both builds together:

.. code-block:: text

   00:49  both builds start (7 threads each)
   01:13  slice detailed route done (19 min, peak 12.1 GB each)
   01:42  slice ECO and reroute done; 01:44 slice views, top floorplan starts
   01:57  slice SIGNOFF PASS in both; top placement and stitch done
   02:09  top clock tree, global route and guides done; detailed route starts
   03:33  top detailed route: 0 violations in both (84 min, peak 18.5 GB)
   05:26  top ECO: 0 violations after a whole reroute (peak 21.8 GB each)
   05:31  top final, GDS and views; top sign-off starts
   06:04  top SIGNOFF FAIL (electrical) in both
   06:12  project checks passed in both; make signoff ends

What this run leaves open
-------------------------

- The top is not signed off: one pin at 323.8 ps against the slew limit
  of 320 ps (above). The flow's fix and two more clean builds are next.
- The top's placement stage does not repeat exactly: ``optimize_mirroring``
  mirrors one inverter either way from the same legalized database, on
  one thread as on seven. The next stage evens it out.
- The ECO rerouted the whole top again (the stage took 113 minutes here,
  most of it in the detailed route), as in every release (design review E2).
- Flat setup (+1.2 ps) and flat hold inside slice 1 (+2.7 ps) have little
  margin.
