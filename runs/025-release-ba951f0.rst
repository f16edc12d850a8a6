025: make signoff from a clean checkout of commit ba951f0
========================================================

Run 024 passed sign-off at both levels once its final stage was redone
(024c), but the project's flat timing of both netlists missed in two
places:

.. code-block:: text

   flat_timing: MISS setup: func SS setup, flat: WNS -34.7 ps, TNS -34.7 ps, 1 failing endpoints
   flat_timing: func SS setup, flat, worst path across a slice pin: -34.7 ps, core_rst_n_reg/QN to u_slice0/reset_n_reg/D
   flat_timing: MISS hold: func FF hold, flat: WNS -2.7 ps, TNS -6.7 ps, 7 failing endpoints
   flat_timing: func FF hold, reduction_slice alone: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints

Commit ba951f0 repairs both in the flow, and this run is ``make -j2
signoff THREADS=14 SIGNOFF_CORES=15 SLICE_SIGNOFF_CORES=4
SIGNOFF_FLAGS=--record`` on a clean clone of it, with an empty build
folder.

Causes
------

**Setup into slice 0.** On the top with the slice's timing model the
reset path had +14.8 ps, flat -34.7 ps. The model's ``rst_n`` arcs are
single figures (setup -45.5 ps against ``clk``), taken at an ideal input
edge, while the flat netlist has the top's last repeater (BUFx3) driving
the pin with a 103 ps edge into the slice's input hold cell (HB4xp67,
157 ps there). Every other slice input had 159 ps or more on the model
(``in_entry`` of slice 3 the least), so only the reset path fell through.
With 100 ps of setup uncertainty at the slices' clock pins, in place of
the SDC's 30, the same model put only that path under zero (-35.2 ps).

**Hold inside the slices.** The seven endpoints were write data into
mantissa SRAM 2 of each slice, from ``hold_lanes`` registers whose clock
arrives about 110 ps before the SRAM's. The slice's ECO repaired hold to
8 ps, which came to +5.0 ps alone after the reroute and 7.7 ps less in
the flat design.

Fixes, tried on run 024's databases
-----------------------------------

Each fix ran first in a scratch build outside make, on copies of run 024's
databases (7 threads each).

The slice's ECO with a hold margin of 18 ps, on 024's routed slice, then
its final stage and views (20 min):

.. code-block:: text

   [INFO RSZ-0032] Inserted 283 hold buffers.
   ECO: 308 cells new, resized or moved, 619 nets to reroute
   ECO route: 0 violations
   final slow setup: Group Slack ------------------------------------------- clk 30.5
   final fast hold: Group Slack ------------------------------------------- clk 13.4

Flat timing of that slice with run 024's top:

.. code-block:: text

   flat_timing: ok   hold: func FF hold, flat: WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: MISS setup: func SS setup, flat: WNS -39.7 ps, TNS -39.7 ps, 1 failing endpoints

The top's repair after the tree and its global route stage, on 024's
tree database, with 100 ps of setup uncertainty at the slices' clock pins
(``slice_clock_setup_uncertainty``, read only by the flow):

.. code-block:: text

   Constraints: setup uncertainty 100 ps at 4 slice clock pins
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -45.572 |    -1513.3 |      -45.6 |      2 | u_slice0/rst_n
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT

The repair made ``core_rst_n_reg`` and its first repeater LVT. At global
route the path read +39.8 ps against 100 ps of uncertainty, that is
+109.8 ps against the SDC's 30 (run 024 at the same stage: +33.7 ps).
Nothing else in the stage changed by more than a few picoseconds.

Incremental detailed route, attempts three and four
---------------------------------------------------

The ECO still routes every wire again. Two more ways to keep the wires of
unchanged nets were tried on the scratch slice above (3 threads), with
the ECO's 308 changed cells and 619 changed nets:

- Every guide and every unchanged net's wire kept, the changed nets made
  again without wires, as in the ECO.
- The router's incremental round started before the first change, the
  changed nets' wires taken off (not made again), every guide kept.

Both gave the same first pass (the first attempt's lines):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 311312 violations.
       Completing 60% with 495196 violations.
       Completing 80% with 715963 violations.
       Completing 100% with 850859 violations.
   Error: checkConnectivity break, net out_lanes[442]
   Segmentation fault

The first ended with 897 nets reported as broken and the same
segmentation fault as run 024's attempt; the second was stopped at 60%.
The count grows with each tenth of the pass, as it would if the router
laid new wires for every guided net beside the kept ones. With run 024's
attempt (guides taken off the unchanged nets) and the first ECO's (over
300,000 violations with every wire kept), four ways have failed, and the
ECO keeps its whole reroute.

Result
------

The run ended after 4 h 23 min with ``make signoff: failed:
reduction_engine``: the top's ``signoff run`` failed, and every level and
check listed after it passed. The slice signed off (27 checks passed):

.. code-block:: text

   setup +29.5 ps (SS), hold +13.4 ps (FF), power 31.479 mW (TT),
   die 19,121 um2, cell area 3,841.2 um2, synth_cells 24,224

The top on its way:

.. code-block:: text

   synthesis           35,268 cells
   clock tree          target 855.5 ps (latest gate group); slice registers
                       806.1 / 856.6 / 810.5 / 835.1 ps at global route
   global route        repaired setup +2.8 ps, hold +0.9 ps
   detailed route      0 violations in 46 min
   ECO                 13 port delay cells, 147 hold buffers, 283 cells
                       changed, 585 nets to reroute (whole reroute)

The machine that held the build folder and the log was replaced before
the top's failing checks had been read, so this record does not say which
of the top's checks failed or by how much. Run 026 repeats the run on a
later commit with the same flow, to read it.
