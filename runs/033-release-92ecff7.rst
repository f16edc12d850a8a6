033: release 2.0, the top's guides and two clean builds
=======================================================

Release 2.0 takes the abort into the RTL (commit 158a0cc), adds spare
cell clusters to both levels and lays the top's detailed-routing guides in
a stage of its own. This run first tried the new global route and guides
stages on release 1.1's clock tree database, and then built release 2.0
twice from clean checkouts, side by side, first of 37d6ac2 and then of
92ecff7.

The global route and guides stages
----------------------------------

Run 032 found the top's global route stage writing other guides for the
33 nets that its repairs make, from run to run, on one thread as on 14
and with address space randomization off. Commit 4763856 changes two
things. The stage writes the repaired top before its incremental round
ends, so the database holds the guides of the stage's first, full route
and none from the round. A new stage (``flow/guides.tcl``) reads that
database in a process of its own and lays every net's guides with one
full global route, which the detailed router takes. The guides stage can
run under make's environment or under ``env -i`` with only the variables
that the flow reads (``STAGE_ENV``).

A clean checkout of 65ce189 with these two scripts built the top to its
clock tree on 7 threads. Its clock tree database was release 1.1's
(``c28d755c2874``, as in run 032). Every stage below then ran under make,
on 4 threads, each in a build folder of its own linked to that one, up to
four at a time:

.. code-block:: text

   stage      runs                          input          result
   grt        3, side by side               c28d755c2874   3e1e7b0b94e8 in all 3
   guides     5, make's environment         3e1e7b0b94e8   072365b5b4d2 in all 5
   guides     5, fixed environment (env -i) 3e1e7b0b94e8   072365b5b4d2 in all 5

Both changes hold. The global route stage wrote the same bytes three times,
where run 032 saw five databases in six runs, and the guides stage wrote
the same bytes ten times, under either environment. The environment that
make passes is therefore not what moved the guides in run 032, and the
fixed environment is kept only as the stage's default. The cause stays the
incremental round's order of the repairs' nets, which no longer reaches a
database.

The full route lays the guides in 29 s and reads setup 15.6 ps worse at
SS than the incremental round's estimate (-12.8 ps against +2.8 ps, hold
-1.0 against +0.9 ps at FF, two pins over the slew limit by 5.1 and 29.2
ps), all on global routing estimates that the routed ECO stage repairs.

The spare stage's row order
---------------------------

The first two clean builds (033a and 033b, commit 37d6ac2, ``make -j2
signoff THREADS=7``) agreed on the slice's synthesis, floorplan, grid and
scan swap, and parted at its placement. Their placement logs were the same
up to the spare stage, and the DEF showed the clusters on other sites
(``spare_0_0_aoi`` at y 8,370 in one and 7,560 in the other), with the
legalized cells around them moved to suit:

.. code-block:: text

   slice stage   033a           033b
   scan          d283b7a05948   d283b7a05948
   place         3ef680fe7ea4   0d13fed1057c
   stitch        acf00b5a362e   e7e96da35f48

``flow/spare_cells.tcl`` looked for each spare's site over the rows of a
Tcl array, whose order follows the rows' handles, that is their addresses,
and kept the first of equally near sites. Commit 92ecff7 searches the
rows in the block's own order. Two runs of the new stage on the scan
database, one with address randomization on and one off, placed all 748
spares on the same sites. Both builds were stopped in the slice's ECO and
started again from clean checkouts of 92ecff7 (033c and 033d).

Builds of 92ecff7
-----------------

033c and 033d started at 21:10, each ``make -j2 signoff THREADS=7
SIGNOFF_CORES=8 SLICE_SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` in a clean
checkout of its own, side by side on the machine's 15 cores.

Both builds agreed at every slice stage, from synthesis to the final
database, its DEF and GDS, and at the slice's views (LEF, netlist, Liberty
at SS, TT and FF, STIL). The GDS now carries no date stamps, so it
compares byte for byte too. ``signoff`` gave the same verdict on both:

.. code-block:: text

   SIGNOFF PASS reduction_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup +28.6 ps at SS, hold +0.2 ps at FF (shift, scan_en into a1_partial[229]_reg/SE)
   clock-pin slew 35.0 ps at TT, port registers within 33.0 ps of the mean (func, SS)
   utilization 53.7% routed, IR drop 0.37%, power 31.5 mW, DRC and LVS clean
   equiv, rtl, structure and lvs passed with the 44 spare clusters and no entry for them

The lock check is not applicable in these checkouts, since they stand
outside the project's working folder. Against release 1.1 (run 028) the
slice lost 0.9 ps of setup and 13.2 ps of hold. The worst hold path is now
the slice's scan enable input in shift mode, timed against the slice's own
input budget, and at the top flat timing sees that pin driven by the top's
scan enable tree.

Both builds then stopped at the top's clock tree stage:

.. code-block:: text

   Error: cts.tcl, 323 clock of spare_0_0_flop/CLK comes from TIELOx1_ASAP7_75t_R spare_0_0_tie_low

The top's trunk groups every register by the clock gate or trunk net
above it, and a spare flop's clock comes from its tie cell. Commit cc137a1
leaves the spare flops out of those groups and of the clock report. It
changes only the clock trunk script, an input of the top's clock tree and
later stages, so both checkouts were moved to cc137a1 and make went on
from the top's clock tree stage. Every earlier stage has the same inputs
in 92ecff7 and cc137a1, so the two builds stand for clean builds of
cc137a1.

Both builds went on to the top's global route stage, and both stopped in
its clock balance:

.. code-block:: text

   Clock balance: round 1, target 791.6 ps, group means 780.5 to 841.4 ps
   Clock balance: round 1, 0 pads in, 104 out
   Clock balance: round 2, target 791.6 ps, group means 779.3 to 823.9 ps
   [ERROR EST-0104] inconsistent parasitics state

The slices of release 2.0 clock their registers earlier than release
1.1's (the balance's target fell from 827.1 to 791.6 ps), so the first
round only took pads out, and the second round's first ``insert_buffer``
met the estimator's state that the removals by odb had left. Release 1.1's
rounds always put pads in before they took any out. Two variants were run
on the builds' clock tree database by hand: an estimate from placement
before each measure, and one after each round's reroute. Both ran through
the balance and the stage, with the same group means (778.1 to 823.9 ps)
and the same repaired figures (setup -15.3 ps at SS on ``in_data[114]``
into the ingress register, hold -2.7 ps at FF, on global route
estimates). Commit ba6c565 takes the second. The clock trunk script is an
input of the top's clock tree stage as well, so both checkouts were moved
to ba6c565 and make went on from the top's clock tree stage.

Both builds then parted at the top's global route. Their logs were the same
up to the stage's slew resize, which sized the same 122 drivers but two of
them in the other order (``wire25754`` and ``wire25752``), and the repaired
setup came out at -1.6 ps in one and -3.6 ps in the other, on global route
estimates:

.. code-block:: text

   top stage   build c        build d
   cts         a0da62dfe0fc   a0da62dfe0fc
   grt         2d94417d4048   8ca7bb3e84de
   guides      c94c9d6b12a1   9c4eb7e2b7a9

The resize walks the block's nets in the order of their ids, and the ids
that the repair's new nets take come from those that the clock balance
freed. The balance took its pads out in the order of a sorted list of
handles, that is of addresses, which differ between the two processes, so
the same 104 pads went out in another order and freed their nets' ids in
another order. Commit 4234570 takes the pads out in the order of their
names. The top's clock tree stage ran again on it, since the clock trunk
script is one of its inputs, and both builds went on from there.

Timeline
--------

Times of day on the run's machine, both builds together:

.. code-block:: text

   19:11  clean checkout of 65ce189 built to the top's clock tree (7 threads)
   20:29  global route stage 3 runs, guides stage 10 runs (to 20:51)
   20:40  builds of 37d6ac2 start; 21:02 apart at the slice's placement, stopped
   21:10  builds of 92ecff7 start
   22:09  slice: SIGNOFF PASS in both, every slice stage and view the same
   22:20  both stop at the top's clock tree (spare flop); moved to cc137a1
   22:31  both stop at the top's global route (EST-0104); moved to ba6c565
   22:52  top global route apart (pad order); moved to 4234570
   23:15  top global route and guides the same in both; detailed route starts
   23:48  detailed route's first pass: 17,039 violations in both
   00:09  after the second pass: 1,801 violations in both
   00:31  detailed route: 0 violations in both (69 min, peak 18.8 GB each); ECO starts

Stage by stage
--------------

Each stage's result, build c against build d, both of commit 4234570 (the
SHA-256's first twelve digits). The slice's GDS and the top's later stages
follow:

.. code-block:: text

   level   stage                  build c        build d
   slice   synth                  3dd48fa545ea   same
   slice   floorplan              7640b61c03c8   same
   slice   pdn                    198bd9dc0aea   same
   slice   scan                   d283b7a05948   same
   slice   place (spares)         08de1ff79ea3   same
   slice   stitch                 06e7a8ac1280   same
   slice   cts                    d1b6c7a24516   same
   slice   grt                    269e2425bd99   same
   slice   route                  e0143aaab0b0   same
   slice   eco, reroute           221b96055aae   same
   slice   final                  50c9dce6fb0f   same
   slice   final DEF              8c0e67bdd6e4   same
   slice   GDS                    bf9fc5cfbefa   same
   slice   LEF                    383a90d73374   same
   slice   netlist                8eee9431d6c3   same
   slice   Liberty SS, TT, FF     170a9f4b87d3, cff67ed65f4d, c85f16c2a4fc   same
   slice   STIL                   d9beffc1d7cd   same
   top     synth                  f68ad3e533df   same
   top     floorplan              75e0948512b6   same
   top     pdn                    261f03abcdbb   same
   top     scan                   950fe5e81782   same
   top     place (spares)         5385559635bb   same
   top     stitch                 b72c4100e0e8   same
   top     cts                    a0da62dfe0fc   same
   top     grt                    ea7c239491ef   same
   top     guides                 17128407c327   same
   top     route                  bec012765276   same

The top's clock tree stage ran three times in each build (on 92ecff7's
fault, on cc137a1 and on 4234570) and wrote ``a0da62dfe0fc`` every time
it finished. The detailed route took both builds through the same
violation counts (17,039 after the first pass, 1,801 after the second, 16
before the last) to none.

What did not run
----------------

Both builds were stopped in the top's ECO stage when the session's time
ran out. The
top's ECO, reroute and final stages, its views and GDS, its ``signoff``
run, ``make views`` and the project's checks on the final databases (flat
timing, routed checks, scan shift, reset simulation, Vt mix, floorplan
and hand-off checks) did not run for release 2.0, so release 2.0 is not
signed off, and whether the two builds stay equal past the detailed route
is not shown. Before the ECO, the top's figures are the global route's
estimates: setup -8.6 ps at SS after repair (``in_data`` inputs into the
ingress registers, whose clock the balance now brings 35 ps earlier,
since 2.0's slices clock their registers earlier), hold -2.7 ps at FF, and
-8.7 ps at SS on the guides stage's full route. Release 1.1's flow went
from +2.8 ps at the same point to +7.7 ps signed off. The slice's hold of
+0.2 ps at FF (shift) sits on its scan enable input, which flat timing
sees driven by the top's tree; the 4 to 6 ps that flat timing has read
worse than a block alone would make it a miss there.

The hand-off check against release 1.1's pins passed on 2.0's slice LEF
(870 pin shapes and the outline) and on an abstract written from 2.0's
placed top (1,263 pin shapes), not on the top's final LEF.
