026: make signoff from a clean checkout of commit a221ec4 (stopped)
===================================================================

Run 025's top failed one of its sign-off checks, and the build and log
that would say which were lost with the machine that held them. This run
repeats ``make -j2 signoff THREADS=14 SIGNOFF_CORES=15
SLICE_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit
a221ec4, whose flow is that of ba951f0 (a221ec4 changed only records and
documents), to read the top's failure.

It started late in its session and was stopped by the session's end,
with the top at global route. The slice signed off; the top has no
verdict from it.

Timeline (times of the stage logs, from the start at 0:00):

.. code-block:: text

   0:00  start; slice synthesis, floorplan, grid and scan swap
   0:05  slice placement done
   0:08  slice tree and repair
   0:11  slice global route
   0:34  slice detailed route, 0 violations (23 min)
   1:00  slice ECO, whole reroute, 0 violations (26 min)
   1:03  slice final stage, GDS and views; slice sign-off starts
   1:04  top floorplan, once the slice's abstract was written
   1:08  top grid and scan swap
   1:24  slice sign-off: SIGNOFF PASS, 27 passed (20 min on 4 cores)
   1:26  top placement done (18 min), scan stitched
   1:36  top clock tree; 1:38 repair after the tree
   1:47  top global route running when the session ended

The slice's ECO gave the same counts and slack as the trial of the 18 ps
hold margin on run 024's routed slice (run 025's record), which began from
the same routed slice at another thread count; run 025's own ECO log was
lost with its build:

.. code-block:: text

   [INFO RSZ-0032] Inserted 283 hold buffers.
   ECO: 308 cells new, resized or moved, 619 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   final slow setup: Group Slack ------------------------------------------- clk 30.5
   final fast hold: Group Slack ------------------------------------------- clk 13.4

The slice's sign-off, on 4 cores beside the top's flow:

.. code-block:: text

   figures: ... power_mw=31.479 period_ns=1.111 setup_slack_ns=0.029458 hold_slack_ns=0.013442 timed_endpoints=24044
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's clock tree stage:

.. code-block:: text

   Clock trunk: target 855.5 ps, latest group 855.5 ps, group means from 456.5 ps, slice registers 830.5 832.4 806.7 808.6
