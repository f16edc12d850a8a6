032: two builds of 366e66d, and the top's global route
======================================================

Two clean checkouts of commit 366e66d were built side by side on this
machine, both on 14 threads with every OpenROAD stage under ``setarch -R``
(commit b8bd1d6):

- 032a: ``make -j2 signoff THREADS=14 SIGNOFF_CORES=15
  SLICE_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record``, release 1.1 and the
  release 1.2 ECO with their sign-off and the project's checks.
- 032b: ``make -j2 final THREADS=14`` at the lowest scheduling priority,
  stopped in the top's detailed route once its global route had been
  compared.
- 032c: the same as 032b for commit 0fdab29 (below), stopped after the
  top's global route.

Stage by stage
--------------

Each stage's input stamp and database, 032a against 032b:

.. code-block:: text

   level   stage       inputs   database
   slice   synth       same     same
   slice   floorplan   same     same
   slice   pdn         same     same
   slice   scan        same     same
   slice   place       same     same
   slice   stitch      same     same
   slice   cts         same     same
   slice   grt         same     same
   slice   route       same     same
   slice   eco         same     same
   slice   reroute     same     same
   slice   final       same     same (DEF too)
   top     synth       same     same
   top     floorplan   same     same
   top     pdn         same     same
   top     scan        same     same
   top     place       same     same
   top     stitch      same     same
   top     cts         same     same (c28d755c2874)
   top     grt         same     differs

The two global route databases hold the same DEF (placement and netlist)
and differ in the guides of 33 nets, every one of them made by the stage
itself: the repair's buffer nets ``net25986`` to ``net26017`` and the
clock group pad net ``clk_group_pad_net25985``. The slew report after the
repair shows it as runs 027 and 028 did: ``wire19872/A`` at 329.90 ps in
032a and 327.34 ps in 032b. Address space randomization off therefore did
not remove the difference; run 030's two equal runs under ``setarch -R``
agreed by chance.

The same stage on one thread
----------------------------

The global route stage ran four more times on 032a's clock tree database,
on one thread (``-threads 1`` and ``THREADS=1``; the fourth with the count
set to one inside the session), one after another or beside other work:

.. code-block:: text

   run                     database       wire19872/A   nets whose guides differ from t1a
   032a (14 threads)       5e2e6e6beb97   329.90 ps     31
   032b (14 threads)       634f89e0760c   327.34 ps     33
   t1a (one thread)        1a5982e20c37   329.90 ps     -
   t1b (one thread)        1a5982e20c37   329.90 ps     0
   t1c (one thread)        407a53ad16c0   353.97 ps     26
   t1d (one thread)        096a43e7cd02   329.90 ps     28

Five different databases in six runs, all with the same DEF. The thread
count is not the cause either: the router lays the nets that the repairs
made another way from one run to the next, on the same netlist and
placement. No setting of the flow was found that reaches it, so the cause
is listed as the tool's.

A remedy that did not hold
--------------------------

The stage's first, full global route gave the same slew report
(``electrical_grt.rpt``) in all seven runs, so a full global route after
the incremental round, whose guides the detailed router would then take,
was tried. Five runs of the changed stage on 032a's clock tree database,
on 14 threads, four of them side by side and one in a folder of a longer
path, all started by hand, wrote the same bytes:

.. code-block:: text

   run     database
   t2a     93edb01a810f
   t2b     93edb01a810f
   t2c     93edb01a810f
   t2d     93edb01a810f   (longer folder path)
   t2e     93edb01a810f   (the scripts of commit 0fdab29)

Commit 0fdab29 applied it to the top's global route and ECO stages, and a
clean build of 0fdab29 was started under make (032c, lowest priority). Its
databases equalled 032a's up to the clock tree, and its global route stage
wrote ``cde4b652b407``: the same DEF and the same slew reports as t2a to
t2e, with the guides of the same 33 nets laid another way. The full route
routes those nets differently from run to run as well, so it does not
remove the cause, and 032c was stopped. Something of the process that
neither the thread count nor the folder path sets (the environment that
make passes is one candidate, not tested) decides how the router breaks
those ties.

Commit 0fdab29 was reverted in the next commit, for that reason and
because it would have changed every later stage of the top, so that the
top built would no longer be release 1.1's database, to which the ECO must
be applied.

The ECO's start
---------------

032a's top databases are byte for byte those of run 028's build folder, in
which run 031 made its ECO trials (SHA-256 of ``final/final.odb``
``336137e2415f...``, the same for the global route, route and ECO stages).
Of five builds of the top's flow (runs 027, 028, 029, 032a and 032b), two
gave this database. The patch stage of the ECO now compares the rebuilt
database with that SHA-256 (``eco/abort/start.sha256``) and stops on any
other, and ``make eco-check-start-fault`` shows it refusing release 1.1's
database with one byte appended. A clean ``make signoff`` therefore
builds release 1.2 only when the top's global route falls the released
way, and fails with that message otherwise.

The release 1.2 ECO's own routing (``eco/abort/route.tcl``) routes its
touched nets in an incremental round too. 032a's ECO starts from the same
database as run 031's trial 6, so their ECO databases are compared below.

Release run (032a)
------------------

032a started at 13:05 and had both releases' databases and views at
17:44, on 14 threads beside 032b, 032c and the stage runs above.

Release 1.1. Every database of both levels, from synthesis to the final
stage, was byte for byte that of run 028's build folder (the top's global
route ``5e2e6e6beb97``, final ``336137e2415f``); the GDS differ only in
the stream's date stamps. ``signoff`` gave SIGNOFF PASS at both levels:

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed
   SIGNOFF PASS reduction_engine: 28 passed
   slice: setup +29.5 ps at SS, hold +13.4 ps at FF, clock-pin slew 33.1 ps
   top:   setup +7.7 ps at SS, hold +11.1 ps at FF, clock-pin slew 56.5 ps,
          port registers within 44.6 ps of the mean arrival, IR drop 1.94%

The figures equal run 028's, written again to ``runs/signoff.csv``
without a change, but for the top's port registers: 44.6 ps from the mean
arrival against 37.9 ps in run 028, on the same database, since the
slices' timing models of 2f6a849 carry their registers' own clock tree
paths, which enter the mean.

Release 1.2. The ECO started from that database, so from the same one as
run 031's trial 6, and wrote the same bytes as trial 6 at every stage:
patch (``new_cells.txt``, fill list, chain record, database), route and
final (``1d184857374f``), LEF, netlist, Liberty and STIL; SPEF and GDS
differ only in their date stamps. Its route stage took 61 minutes, 58 of
them in detailed routing (19,382 violations after the first pass, 2,091
after the second, as in trial 6; peak 23 GB).
``make eco-checks`` ran by hand on 032a's build once the ECO's views were
written, and passed:

.. code-block:: text

   vt: LVT 3.5%, RVT 96.5%, SLVT 0
   check_routed: 50,274 routed signal nets up to M7, 0 unrouted; meets every target
   flat_timing: func SS setup, flat: WNS 12.7 ps; func and shift FF hold, flat: WNS 2.4 ps
   scan_sim: PASS 8 chains of 3444 to 3471 flops, 13887 shift cycles
   xcheck: PASS in_ready, out_valid and out_sop known in all 605 cycles after reset
   check_scan, check_abstract: agree; the ECO's LEF equals release 1.1's
   eco-checks: every check on the ECO's build passed

A first ``signoff`` run started by hand beside make found no patched
sources (``build/eco/src``), which make writes only for ``eco-signoff``,
and was stopped. The make run's own ``signoff`` on the ECO's configuration
gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS reduction_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   cells_added 446, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24,449
   setup +12.7 ps at SS, hold +11.0 ps at FF (shift), clock-pin slew 53.5 ps
   port registers within 45.0 ps of the mean, DRC 0, router violations 0, IR drop 1.94%

The figures are trial 6's, as its database is. The ECO's rows in
``runs/signoff.csv`` come from this run. The make run then ran
``eco-checks`` again, which passed, and ended at 18:33 after 5 h 28 min
with "make signoff: every level and check passed" and status 0.
