031: the release 1.2 ECO on run 028's build
===========================================

The per-slot abort of release 1.2 was built as a functional ECO on run
028's routed top, in a copy of run 028's build folder, with ``make
eco-signoff`` and the stages of ``eco/abort/``. This is a development run,
not a clean checkout: release 1.1's databases are run 028's, made before
the flow ran with address space randomization off (run 030), and a clean
``make signoff`` of release 1.1 and 1.2 together has not been run.

Function
--------

``make eco-source`` applied the three patches, and ``signoff run
signoff/reduction_engine_eco.toml --only lock,design,bench,coverage,mutants``
passed on the patched copy: design 14 of 14, bench 16 of 16 (twelve runs,
the abort run among them, 1000 flits per kcycle at 32 lanes, latency 17
cycles), coverage 3 of 3, mutants within the bar. The abort run fails on
release 1.1's RTL (0x18 reads 0 where 3 is expected) and on each of nine
hand-made faults of the abort (see the verification notes).

The patched RTL resynthesized to 35,332 cells, 40 flops and one clock gate
more than release 1.1's 35,268 with the same script, and no SLVT cell.

Netlist patch
-------------

The patch stage builds the new logic from cells (about 360 before repair)
and repairs it with every released cell and net closed to the repair. It
took six trials to settle, each on placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what it showed
   * - 1
     - released cells closed to every repair
     - the hold repair stopped (RSZ-3009, ``insert_buffer failed on drvr_pin u_config_counters.abort_count\\[9\\]_reg/QN``), since the scan hop out of a new register ends on a released register
   * - 2
     - released cells open to the hold repair only; counter gate on counter 7's padded branch
     - the new registers clocked 90 ps ahead of the response register at FF, and the SRAM's address pins 6.6 ps short of its 50 ps hold on the abort slot's path
   * - 3
     - a delay cell on each abort slot bit
     - SRAM hold met; the count's read path into the response register 2.8 ps short
   * - 4
     - counter gate on the response register's clock leaf
     - hops from released registers into the new ones 20.4 ps short, on released nets that the repair may not touch
   * - 5
     - a delay cell of its own in front of each new register's scan input
     - estimates met hold (+7.5 ps at FF), but after routing six hops missed by up to 12.5 ps at FF and 24.5 ps at SS: the gate drove 32 registers with no buffer and clocked them 207 ps behind their neighbours at SS
   * - 6
     - counter gate back on counter 7's padded branch with a root and four leaf buffers, as the tree builder gave the released counters; a delay cell on each bit of the count's read path
     - +9.0 ps of hold at FF on estimates (the abort flag into the SRAM)

Routing
-------

The route stage global-routes the 559 nets that the patch touched and then
takes off every signal wire and routes the top again on its guides. Trial
5's route ended with no violation and no unwired net.

Incremental routing was tried on run 028's routed top with 191 nets' wires
taken off (every 250th signal net). With every guide kept, the router's
track assignment laid new wires for every guided net beside the kept ones:

.. code-block:: text

   [INFO DRT-0184] Done with 201178 vertical wires in 28 frboxes and 154819 horizontal wires in 6 frboxes.

That is the cause of the 850,000 violations of runs 024 and 025. With the
guides taken off every untouched net, track assignment laid 660 and 494
wires, but the router stopped in its first pass at a pin of an untouched
net:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress.u_result_fifo.g_side\\[22\\].side\\[8\\]_reg/SE does not have access point

Every standard-cell pin had an access point in the database, so the cause
was not found. Taking that net's wire off too let the router run, but its
first pass ripped up untouched nets (629 violations at 30%). Making the
untouched nets special crashed the router when it wrote its access points
back, and with those cleared it destroyed the special nets' regular wires.
What routed only the touched nets was to detach each untouched net's wire,
copy its shapes onto the net as special wiring (grown by the double spacing
of the nondefault rule on the 412 clock nets), route, and attach the wires
again: 21 minutes on 4 threads, an empty report from the router, and every
one of 49,283 untouched nets' wiring unchanged against the release DEF. But
``drt::check_drc`` around the touched nets found 21 corner-spacing faults
(M2 and M3) between new wires and held ones that the router's own checker
does not see, for example an M3 patch 18 nm from a held VIA34 pad against
20 nm. The ECO therefore keeps the whole reroute.

Sign-off of trial 6
-------------------

Trial 6's whole reroute ended with no violation (1,279 after its second
pass, 0 after its sixth). ``make eco-signoff`` then made its final
database, GDS and views in the same build folder; its first ``signoff``
run was cut short with the machine's session. A second one ran by hand
(``signoff run signoff/reduction_engine_eco.toml -j 6``) with the
configuration of commit 48ab3bd, which lists the gate's root and leaf
buffers as new clock cells, takes fill off the frozen exceptions and sets
the goals on the frozen figures. Every check passed but ``record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  goals        9 of 9 items passed
   FAIL  record       18 of 19 items passed
           fail hold_slack_ns: 0.010965, recorded as -0.024527 (within 0.0222)

The ``record`` check compared the run with trial 5's figures, which an
earlier ``--record`` run had written into that build folder's copy of
``runs/signoff.csv``; the repository's table has no row for the ECO yet.

.. code-block:: text

   cells_added 446, cells_removed 0, cells_resized 0, cells_moved 0
   nets_rerouted 24,449 of the top's 50,275
   setup at SS +12.7 ps (func), hold at FF +11.0 ps (shift), +12.4 ps (func)
   clock skew 66.7 ps, port skew 45.0 ps, clock slew 53.5 ps
   router violations 0, DRC 0, IR drop 1.94%
   mutants 96.7% (control 95.0%), lines and branches 100%

``make eco-checks`` (the project's own checks on the ECO's build) passed
every check but the Vt mix, whose command line ended at once with
OpenROAD's usage: the recipe piped its script into the flow's OpenROAD
command, which carries ``-exit``. Commit 366e66d calls OpenROAD as the
release's own Vt check does; run so by hand, the Vt mix showed no SLVT
cell. The rest, from the log:

.. code-block:: text

   check_routed: 50,274 routed signal nets up to M7, 0 unrouted; utilization 72.93%
   flat_timing: func SS setup, flat: WNS 12.7 ps (slice alone 29.4, top alone 12.7)
   flat_timing: func FF hold, flat: WNS 2.4 ps (in u_slice1); top endpoints 12.3 ps
   flat_timing: shift FF hold, flat: WNS 2.4 ps; top alone 11.2 ps
   scan_sim: PASS 8 chains of 3444 to 3471 flops, 13887 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset
   check_scan: the STIL description agrees with the chain record and simulation
   check_abstract: abstract and timing models agree with the database
   same-abstract: the ECO's LEF is byte for byte release 1.1's

Flat hold of 2.4 ps lies inside slice 1, which the ECO does not touch; it
is release 1.1's figure (run 028). The 40 new registers went into chains 0,
1 and 2, nearest to their released registers: those grew from 3,449,
3,445 and 3,445 flops to 3,455, 3,471 and 3,453 (scan simulation of run
028 and of this build), and the shift grew from 13,805 to 13,887 cycles.

This is trial 6 on run 028's build, not on a clean checkout, so it stands
for the ECO's design, not for release 1.2's database. The clean build of
both releases is run 032.
