021: the slice's long clock leaves split in its ECO
===================================================

Run 020's slice missed the clock slew bar at one pin, ``out_valid_reg/CLK``
at 69.2 ps at TT against 60. The register stands at the south edge beside
its port, on a leaf of the control registers whose buffer and other nine
registers are 74 to 100 um north of it. The top's ECO already split leaves
like this in its bands, so the split (``flow/eco_clock.tcl``) now serves
both levels, grouping a leaf's registers along its longer side, and the
slice's ECO settings ask for it.

The ECO of commit 8827088's flow ran on run 020's routed slice (3 threads,
outside make, from the same database), and the reroute, final stage, GDS
and views followed through make:

.. code-block:: text

   ECO clock: 3 leaves over 60 um split, 3 buffers added, 16 registers moved
   routed fast hold: Group Slack ------------------------------------------- clk -6.4
   [INFO RSZ-0032] Inserted 15 hold buffers.
   [INFO RSZ-0098] No setup violations found
   ECO: 20 cells new, resized or moved, 43 nets to reroute
   ECO route: 0 violations
   ECO route: 0 nets of two pins or more without wires
   Reroute: 0 nets without wires
   Design area 9865 um^2 53% utilization.

The whole slice was routed again on its guides in 1 h 43 min on 3 threads
(8,010, 773, 472, 8 and 0 violations).

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - clock slew at TT, worst pin (sign-off)
     - 69.2 ps
     - 33.7 ps
   * - setup slack at SS (sign-off)
     - +38.4 ps
     - +31.4 ps
   * - hold slack at FF (sign-off)
     - +9.4 ps
     - +6.8 ps
   * - cell area (sign-off)
     - 3,809.8 um2
     - 3,811.8 um2
   * - utilization (flow)
     - 53%
     - 53%

The first full ``signoff run`` passed every check but one: the pending row
for the clock pin, under which nothing failed any more. With the row
removed, the second full run (4 checks at a time, ``--record``) signed the
slice off:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 930 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1525 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reduction_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +31.4 ps at SS and hold +6.8 ps at FF, port register
skew 28.8 ps, clock skew 51.5 ps and insertion 279 ps at SS, static IR
drop 0.37%, 31.5 mW on the workload at TT, 53.1% utilization, 212,899 um of
wire, no DRC marker, 100% of lines and branches covered and 96.7% of
mutants killed.

The top of run 020 was built on run 020's slice. The two slices have the
same abstract (the LEF files are equal), but their timing views differ,
and the top has not been timed or signed off with this one.

``scripts/check_routed.tcl`` on the same database:

.. code-block:: text

   check_routed: ok   utilization: 53.12% (9865 um2 of 18571 um2, 255533 fill cells left out), target 53.0% within one point
   check_routed: ok   pin-sides: 816 signal pins, 0 on the wrong edge
   check_routed: ok   signal-layers: 27967 routed signal nets up to M6 (limit M6, flow M6), 0 unrouted, 0 above the limit
   check_routed: ok   supply-layers: supply nets up to M6, limit M6
   SLVT                        0    0.0%
   check_routed: reduction_slice meets every target

The scan shift and reset simulations and flat timing take both levels'
final netlists and did not run, since the top has no final database from
this flow.
