035: release 2.0, a clean build of 6b2d535
==========================================

One clean checkout of 6b2d535, with an empty build folder, ran ``make -j2
signoff THREADS=12 SIGNOFF_CORES=14 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record``. Commit 6b2d535 differs from run 034's 671305e in
the flow and in the flat timing check:

- The scan enable's false path, set for the electrical repair of the
  placement, clock tree, global route and ECO stages, is taken off after
  that repair (``unset_path_exceptions``). Before, it stayed for the rest
  of each session, so no hold repair at either level saw the paths from
  ``scan_en`` into the SE pins, which the shift sign-off times with a
  minimum input delay of 0. The ECO's port-hold listing cuts only
  ``test_mode`` now, which case analysis holds in both modes.
- ``scripts/flat_timing.tcl`` times setup and hold in every session, so
  the flat design is judged for hold at SS and for setup at FF as well.

``make signoff`` ended after 3 h 51 min with ``make signoff: failed:
reduction_engine flat-timing``. The slice gave SIGNOFF PASS. The top
failed sign-off on setup (one endpoint, -8.3 ps at SS) and on slew (two
pins of one net, 329.6 ps at SS), both on input port nets where the hold
repairs put delay cells. Flat timing failed on the same setup path. Every
other project check passed.

Scan enable hold
----------------

Run 034's slice held +0.2 ps at FF in shift from ``scan_en`` into
``a1_partial[229]_reg/SE``, its worst hold. The clock tree stage's
estimate put those paths at +31 ps, above its 15 ps margin, so the change
shows in the ECO, whose hold repair at 18 ps now times them on the
extracted wires. Sign-off of this run:

.. code-block:: text

   hold/shift/FF 0.014933 ns (at least 0), a2_sum[179]_reg/QN to a1_partial[294]_reg/SI
   hold/func/FF 0.014933 ns (at least 0), a2_sum[179]_reg/QN to a1_partial[294]_reg/SI

The slice's worst hold in shift at FF is +14.9 ps, on a register path, so
every path from ``scan_en`` into an SE pin holds at least that. Timed
alone by hand on the slice's netlist and fast SPEF with the shift SDC
(without sign-off's 5% derates), the worst of them is +29.3 ps, into
``a1_block[266]_reg/SE``. At the top the ECO's port-hold listing found no
SE pin short of its 15 ps, and the top's worst hold in shift (+4.6 ps)
is a register path into an SRAM.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL reduction_engine (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.008283 ns (at least 0), in_data[105] to u_ingress.input_data[105]_reg/D; 1 of 22165 endpoints miss, by 0.008283 ns in all
   fail slew/func/SS: 2 pins over; worst input10297/A 0.3296 ns (at most 0.32), hold26176/Y 0.3289 ns (at most 0.32)
   fail slew/shift/SS: 2 pins over; worst input10297/A 0.3296 ns (at most 0.32), hold26176/Y 0.3289 ns (at most 0.32)

The electrical check reads "open" because run 034's pending row for the
top's slew was still in ``signoff/pending``; that row named another pin,
which passes here, and is replaced by this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 034
     - slice, run 035
     - top, run 034
     - top, run 035
   * - setup at SS
     - +28.6 ps
     - +29.3 ps
     - +9.0 ps
     - **-8.3 ps** (1 endpoint)
   * - hold at FF (func, shift)
     - +10.9 ps, +0.2 ps
     - +14.9 ps, +14.9 ps
     - +10.1 ps, +9.4 ps
     - +4.6 ps, +4.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 35.0 ps
     - 34.7 ps
     - 48.6 ps
     - 57.6 ps
   * - port registers from the mean arrival (func, worst corner; limit 55.6 ps)
     - 33.0 ps
     - 32.6 ps
     - 33.4 ps
     - 48.5 ps at FF
   * - worst slew at SS (limit 320 ps)
     - 296.7 ps
     - 312.4 ps
     - 323.8 ps
     - **329.6 ps**
   * - static IR drop (VDD, VSS)
     - 0.33%, 0.37%
     - 0.33%, 0.37%
     - 1.68%, 1.94%
     - 1.68%, 1.94%
   * - routed utilization
     - 53.65%
     - 53.66%
     - 73.0%
     - 73.07%
   * - power (workload, TT, estimate)
     - 31.5 mW
     - 31.5 mW
     - 152.1 mW
     - 152.1 mW

The setup miss is an ingress port path. In the flow's final report the
input delay of 445 ps counts from a clock arrival of 841.8 ps, and the
capturing register's clock arrives at 743.9 ps, 98 ps earlier. Hold at FF
wants delay on the same paths, which the earlier hold repairs and the
ECO's gave with HB4xp67 cells in series:

.. code-block:: text

   445.0 1286.8 v input external delay
     7.7 1294.5 v in_data[105] (in)
   152.0 1446.5 v hold25929/Y (HB4xp67_ASAP7_75t_R)
   198.2 1644.8 v hold20454/Y (HB4xp67_ASAP7_75t_R)
    63.2 1708.0 v input10197/Y (BUFx2_ASAP7_75t_R)
   105.2 1813.2 v hold20455/Y (HB4xp67_ASAP7_75t_R)
        1813.3   data arrival time
        1797.5   data required time
         -15.7   slack (VIOLATED)     (flow's final stage; sign-off -8.3 ps)

The port's input buffer ``input10197`` stands 64 um west of the pin, and
the delay cells between them drive that wire (``hold20454`` 6.7 fF at a
127 ps slew). The ECO's setup repair had left +5.2 ps on the extraction
before its reroute, by taking out 55 buffers, and the
reroute lengthened these wires. The slew miss has the same cause: the
ECO's hold repair put ``hold26176`` on ``in_data[196]`` at the north edge,
driving the port's input buffer ``input10297`` 51 um west of it. The
ECO's slew repair runs before its hold repair, and the final stage's Vt
swap leaves delay cells alone by design, so nothing sized that net:

.. code-block:: text

   Vt swap: net25885 left, HB1xp67_ASAP7_75t_R, 317.9 ps at input10295/A
   Vt swap: net26120 left, HB4xp67_ASAP7_75t_R, 318.4 ps at input10205/A
   Vt swap: net26175 left, HB4xp67_ASAP7_75t_R, 329.6 ps at input10297/A

Run 034 had the same kind of path at the ECO's start (-47 ps before its
repairs) and ended at +9.0 ps. The build's thread count (12 against 7)
and the new hold repairs changed the top's placement and everything
after it, so the two runs are not comparable path by path. The fix
belongs in the flow and was not made here: the ECO's slew repair must
also see the nets that its hold repair creates, and a delay cell for a
port path should stand at the input buffer, not at the pin. Run 034's
pin (``_33300_``) passes here.

Flat timing and the project's checks
------------------------------------

.. code-block:: text

   flat_timing: MISS setup: func SS setup, flat: WNS -14.9 ps, TNS -14.9 ps, 1 failing endpoints
   flat_timing: ok   hold: func SS hold, flat: WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   setup: func FF setup, flat: WNS 184.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   setup: shift SS setup, flat: WNS 4230.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: shift SS hold, flat: WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   setup: shift FF setup, flat: WNS 4577.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: shift FF hold, flat: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: func SS hold, flat, worst path across a slice pin: 38.8 ps, u_slice3/out_lanes[446]_reg/QN to u_round3.first_floor[222]_reg/D
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS 4.3 ps, 0 failing
   check_routed: ok   utilization: 53.66% (9964 um2 of 18571 um2, 252171 fill cells left out), target 53.0% within one point
   check_routed: ok   signal-layers: 50250 routed signal nets up to M7 (limit M7, flow M7), 0 unrouted, 0 above the limit
   check_floorplan: ok   spare-cells: 44 regions of 20.0 um, 44 clusters of 17 cells
   scan_sim: PASS 8 chains of 3449 to 3454 flops, 13822 shift cycles
   scan_sim: PASS 8 chains of 545 to 546 flops, 2190 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset, 2 packets out
   compare_pins: ok   build/reduction_engine/views/reduction_engine.lef: 1263 pin shapes and the outline equal tests/cases/release_1.1_reduction_engine.pins
   check_abstract: ok   models/slow: clk insertion 684.2 to 883.0 ps (minimum and maximum clock tree path), 544 of 544 inputs with capacitance (0.70 to 20.59 fF)
   check_abstract: ok   models/typical: clk insertion 537.9 to 709.0 ps (minimum and maximum clock tree path), 544 of 544 inputs with capacitance (0.74 to 20.67 fF)
   check_abstract: ok   models/fast: clk insertion 439.5 to 608.9 ps (minimum and maximum clock tree path), 544 of 544 inputs with capacitance (0.81 to 20.80 fF)

Flat hold at SS (+38.8 ps) is far from limiting: the larger clock
insertion at SS is matched by slower data paths. Flat hold at FF is +4.3
ps inside slice 1, against +14.9 ps for the slice alone. After the build,
``make flat-timing-fault`` refused all five bad inputs, the new one among
them:

.. code-block:: text

   flat_timing: MISS hold: func SS hold, flat: WNS -253.2 ps, TNS -9783776.5 ps, 57411 failing endpoints
   flat_timing refused the hold uncertainty of 300 ps at SS

The routed databases hold no SLVT instance (Vt mix with fill: slice LVT
4.3%, RVT 95.7%; top LVT 4.9%, RVT 95.1%). The twelve bench runs passed
on the RTL and on both netlists inside ``signoff``, with lines and
branches at 100% and mutants at their goals.

Clock arrival
-------------

``scripts/clock_report.tcl`` on the top's final database, one corner a
session, without derates (``make clock-report`` runs the same):

.. code-block:: text

   slow:    top registers: 10158, mean 783.4 ps, 1% 759.6, 99% 813.1, earliest 756.7, latest 818.0
   typical: top registers: 10158, mean 606.3 ps, 1% 580.2, 99% 649.0, earliest 577.2, latest 652.4
   fast:    top registers: 10158, mean 502.1 ps, 1% 473.9, 99% 552.4, earliest 470.7, latest 555.2
   slow:    slice u_slice2: pin rise 567.5 ps, fall 1173.6 ps, registers 835.8 ps (268.3 inside)
   slow:    slice u_slice3: pin rise 546.9 ps, fall 1149.7 ps, registers 815.2 ps (268.3 inside)

The means equal sign-off's mean arrival at each corner (783.4, 606.3 and
502.1 ps).

Stage by stage
--------------

Each stage's SHA-256 (first twelve digits, ``build/signoff/stages.sha256``)
against run 034's build a:

.. code-block:: text

   level   stage         run 035        run 034 a
   slice   synth to route (9 stages)   same as run 034
   slice   eco, reroute  4a1deb5d2dd9   221b96055aae
   slice   final         318c0e06f1b1   50c9dce6fb0f
   slice   GDS           ef89abfbd727   bf9fc5cfbefa
   slice   LEF           383a90d73374   same
   top     synth to scan (4 stages)    same as run 034
   top     place         5668b14e43a8   cb68b9f98a68
   top     route         c172000f72ca   bec012765276
   top     eco, reroute  edf7898d3612   d1779a1314a5
   top     final         49ecd20d2af4   f2b092a071d7
   top     GDS           a40b51ebffc6   76f86a3ad509
   top     LEF           794ead05a948   same

The slice's stages up to its detailed route wrote run 034's bytes on 12
threads as on 7. The top's placement did not, which the thread count of
global placement explains. This run was a single build, so it does not
show repetition.

Timeline
--------

.. code-block:: text

   15:34  build starts (12 threads)
   15:54  slice detailed route done
   16:10  slice ECO and final done; 16:23 slice SIGNOFF PASS
   16:40  top placement, clock tree, global route and guides done
   17:42  top detailed route: 0 violations (62 min, peak 20.5 GB)
   18:44  top ECO: 0 violations after a whole reroute (62 min, peak 23.3 GB)
   18:49  top final, GDS and views; top sign-off starts
   19:13  top SIGNOFF FAIL (slack, electrical)
   19:25  project checks done, flat timing failed; make signoff ends

What this run leaves open
-------------------------

- The top is not signed off: setup -8.3 ps at SS on ``in_data[105]`` and
  slew 329.6 ps at SS on ``in_data[196]``'s input buffer, both from delay
  cells that the hold repairs put on port nets far from their input
  buffers (above). Listed in ``signoff/pending`` with the flat setup miss
  on the same path.
- Flat hold at FF (+4.3 ps in slice 1) and the top's hold (+4.6 ps) have
  little margin.
- The top's clock-pin slew (57.6 ps against 60) and its port registers
  (48.5 ps from the mean at FF against 55.6) are closer to their limits
  than in run 034.
