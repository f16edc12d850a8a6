036: release 2.0, a clean build of a2f6068
==========================================

One clean checkout of a2f6068, with an empty build folder, ran ``make -j2
signoff THREADS=12 SIGNOFF_CORES=14 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` (00:27 to 04:27, 4 h 0 min). Against run 035's 6b2d535 the
flow changes in two commits:

- a39554d: every hold repair (clock tree, global route, ECO) moves the
  delay cells that it added onto the middle of their loads, estimates
  their nets again and repairs once more for what the move took, with
  HB1xp67 alone (``flow/hold_cells.tcl``). Each of those stages then runs
  its electrical repair again, on the nets that the hold repair made.
- a2f6068: the top's ECO makes the delay cells of each port path that is
  short of 20 ps of setup at SS one size smaller, while the endpoint's
  hold at FF keeps 15 ps.

A build of a39554d was started first and stopped in the top's synthesis
(00:26), when a trial on run 035's global-route database showed that the
repairs of three stages still left ingress port paths with more delay
than their hold needed. Nothing of that build is used here.

The slice gave SIGNOFF PASS. The top met setup and hold and failed
sign-off on slew alone, at two pins of one net. A stale pending row makes
its slack check read FAIL (below).

Port paths
----------

At the ECO's start the top's worst setup was on an ingress port path
through four HB4xp67 on short wires (-51.5 ps at SS before the ECO's
repairs, hold -11.0 ps at FF). The ECO's hold repair moved its 216 cells
beside their loads, and the port-path step then swapped 97 delay cells
for the next smaller size. The 62 listed endpoints ended at +20.7 to
+47.6 ps at SS with 33.3 to 93.7 ps of hold at FF, so the setup repair
found nothing to do and took out no delay cell:

.. code-block:: text

   ECO port setup: u_ingress.input_data[182]_reg/D 28.7 ps at SS, 75.8 ps hold at FF
   ECO port setup: u_ingress.input_data[136]_reg/D 20.8 ps at SS, 89.0 ps hold at FF
   ECO port setup: pin_rst_n_reg/D 27.2 ps at SS, 33.3 ps hold at FF
   ECO port setup: 97 delay cells made one size smaller
   [INFO RSZ-0098] No setup violations found

The reroute took at least 16 ps from one of them, within the 20 ps margin, and the
worst path in the flow's final report is still a port path, now with the
port's own driver on the long wire and every delay cell on a short one:

.. code-block:: text

   445.0 1306.5 v input external delay
    33.9 1340.4 v in_data[262] (in)                        15.4 fF
   129.9 1470.2 v hold26531/Y (HB4xp67_ASAP7_75t_R)          1.0 fF
    38.3 1508.5 v hold27289/Y (HB1xp67_ASAP7_75t_R)          0.3 fF
    36.2 1544.7 v hold26295/Y (HB1xp67_ASAP7_75t_R)          1.1 fF
   108.4 1653.1 v hold20390/Y (HB4xp67_ASAP7_75t_R)          0.7 fF
    38.1 1691.2 v input10371/Y (BUFx2_ASAP7_75t_R)           1.0 fF
   102.3 1793.5 v hold20391/Y (HB4xp67_ASAP7_75t_R)          0.5 fF
          4.1   slack (MET)    (flow's final stage; sign-off +18.5 ps)

The repairs before the ECO still leave a large surplus of hold on these
paths (run 035's flow also started its ECO from -47.8 ps). The 33 to 94
ps of hold at FF that the port-path step leaves show that its fixed 20
ps setup target, not the hold, now sets their balance.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL reduction_engine (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS pass 0.018457 ns (at least 0), in_data[262] to u_ingress.input_data[262]_reg/D
   hold/func/FF pass 0.01163 ns (at least 0), u_egress.merge_data[428]_reg/QN to u_egress.u_result_fifo.u_half_b_sram.u_ram/wd_in[164]
   fail pending/*: nothing fails under the pending row reduction_engine:slack: remove the row
   fail slew/func/SS: 2 pins over; worst u_slice3_scan_in_7_gate/B 0.3695 ns (at most 0.32), u_slice3_scan_in_0_gate/B 0.3485 ns (at most 0.32)

The slack check fails only on the pending row that run 035 left for its
setup miss, which the commit carried; that row goes. The electrical
check reads "open" under run 035's slew row, which named other pins. Its
pins pass here (no port net is over the limit), and the row is replaced
by this run's.

The new slew miss is on the scan enable net that the ECO's netlist step
(``flow/reduction_engine/eco_netlist.tcl``) joins to the eight AND2 gates
on slice 3's scan inputs. The net runs from ``scan_en_tree_0_50319204``
at (704.5, 17.6) um to the gate of ``scan_in[7]`` at (596.9, 141.5) and
the gate of ``scan_in[0]`` at (550.9, 19.2), beside 19 registers and the
slice's own ``scan_en`` pin. In run 035 the ECO's electrical repair had
split that net with a BUFx6f (``wire26910``), and it inserted one chain
repeater where this run's netlist step inserted none. Here the repair,
which judges these new nets on estimates from placement, left the net
whole, and the routed wires give 369.5 ps at SS. The final stage's Vt
swap made its driver LVT, from 415.5 ps. Why the repair parted from run
035's on this net was not worked out in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 035
     - slice, run 036
     - top, run 035
     - top, run 036
   * - setup at SS
     - +29.3 ps
     - +49.7 ps
     - **-8.3 ps**
     - +18.5 ps
   * - hold at FF (func, shift)
     - +14.9 ps, +14.9 ps
     - +13.6 ps, +13.6 ps
     - +4.6 ps, +4.6 ps
     - +11.6 ps, +11.6 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 34.7 ps
     - 37.8 ps
     - 57.6 ps
     - 51.7 ps
   * - port registers from the mean arrival (worst corner; limit 55.6 ps)
     - 32.6 ps
     - 31.6 ps
     - 48.5 ps
     - 51.6 ps
   * - worst slew at SS (limit 320 ps)
     - 312.4 ps
     - 307.9 ps
     - **329.6 ps**
     - **369.5 ps**
   * - static IR drop (VDD, VSS)
     - 0.33%, 0.37%
     - 0.33%, 0.33%
     - 1.68%, 1.94%
     - 1.68%, 1.94%
   * - routed utilization
     - 53.66%
     - 53.73%
     - 73.07%
     - 73.11%
   * - power (workload, TT, estimate)
     - 31.5 mW
     - 31.5 mW
     - 152.1 mW
     - 152.5 mW

Project checks
--------------

Every project check passed. Flat timing met every target:

.. code-block:: text

   flat_timing: ok   setup: func SS setup, flat: WNS 7.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func SS hold, flat: WNS 23.0 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   setup: func FF setup, flat: WNS 220.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: ok   hold: func FF hold, flat: WNS 2.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: func FF hold, flat, endpoints in u_slice1: WNS 2.8 ps, 0 failing

The routed checks (utilization 53.73% and 73.11%, pin sides, layers,
channels of 7.78 um), the Vt mix (no SLVT; LVT 4.3% in the slice, 4.7%
at the top), the floorplan check (93 spare clusters at the top), scan
shift through all eight chains at both levels, the four-state reset
simulation and the hand-off checks (both abstracts equal to release
1.1's pins) all passed. The flat-timing row of ``signoff/pending`` goes.

Not done in this run: the flow was not run twice, so it does not show
that the new hold repairs repeat; the top's cells and nets after the
clock tree differ from run 035's at the same stage, and the trial that
started from run 035's clock tree, on 7 and 4 threads, read +15.6 ps at
SS there where this build read -4.4 ps.
