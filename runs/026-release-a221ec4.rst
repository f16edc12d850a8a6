026: make signoff from a clean checkout of commit a221ec4 (stopped)
===================================================================

Run 025's top failed one of its sign-off checks, and the build and log
that would say which were lost with the machine that held them. This run
repeats ``make -j2 signoff THREADS=14 SIGNOFF_CORES=15
SLICE_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit
a221ec4, whose flow is that of ba951f0 (a221ec4 changed only records and
documents), to read the top's failure.

It started late in its session and was stopped by the session's end, with
the slice's sign-off running and the top in placement. No sign-off verdict
came from it.

Timeline (times of the stage logs, from the start at 0:00):

.. code-block:: text

   0:00  start; slice synthesis, floorplan, grid and scan swap
   0:05  slice placement done
   0:08  slice tree and repair
   0:11  slice global route
   0:34  slice detailed route, 0 violations (23 min)
   1:00  slice ECO, whole reroute, 0 violations (26 min)
   1:03  slice final stage, GDS and views; slice sign-off starts
   1:20  top placement running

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
