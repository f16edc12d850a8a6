030: where two builds of the top part
====================================

Runs 027, 028 and 029 built the same top flow and gave three different top
databases (run 029's record). We compared the stage databases of runs 027
and 028, which are both still on disk, and then ran the first stage that
differed four more times on one input.

Stage by stage
--------------

Each stage's input stamp (the hashes of its inputs) and its database,
run 027 against run 028:

.. code-block:: text

   stage       inputs     database
   synth       same       same
   floorplan   same       same
   pdn         same       same
   scan        same       same
   place       same       same
   stitch      same       same
   cts         same       same
   grt         same       differs
   route       differ     differs

The slice's databases were byte for byte the same in both runs at every
stage, detailed route and its ECO's whole reroute included, so the
detailed router repeats itself at a fixed thread count.

The global route stage wrote the same DEF in both runs (placement and
netlist), and its log differs only in its run time. Its routing guides
differ on two nets, ``net26015`` and ``net26017``, which traded an M3
column (x = 617.3 against 620.7 um) in the incremental round that follows
the repair. One report shows it, the slew of ``wire19872/A`` at SS after
the repair, 327.34 ps in run 027 and 329.90 ps in run 028. Every later stage
then starts from other guides, and the top's detailed route gave 19,070,
18,886 and 12,924 violations in its first pass.

The same stage, four more times
-------------------------------

The global route stage ran four more times on run 028's clock tree
database, on 14 threads each. Two ran as the flow did, and two under
``setarch -R``, which turns address space randomization off:

.. code-block:: text

   run               database     guides against run 028
   028               05ad6f2...   -
   027               cb37d67...   2 nets differ
   1, as flow        559a083...   4 nets differ
   2, as flow        ca39597...   2 nets differ
   3, setarch -R     ede5299...   2 nets differ
   4, setarch -R     ede5299...   2 nets differ

With randomization on, every run wrote a database of its own. With it off,
both runs wrote the same bytes. The tie between the two nets is broken in
an order that follows where the router's objects lie in memory, which
randomization changes from one run to the next.

Fix
---

Commit b8bd1d6 runs every OpenROAD stage under ``setarch -R``
(``OPENROAD`` in ``flow/physical.mk``). It changes no stage's inputs, so a
build folder that holds run 028's databases is not rebuilt by it, and the
next clean build makes a top database of its own, which becomes release
1.1's database from then on.

Not yet shown
-------------

Two runs of the top's detailed route on run 3's guides, on 14 threads each
under ``setarch -R``, were killed by the kernel for lack of memory 40% and 60% into
their first pass (about 17 GB each, beside other work). Their logs agree
line for line up to then (7,591 violations at 40%). That the whole top
rebuilds to the same bytes under the fix is therefore argued from the
stages above, not shown: two clean builds of one commit, compared stage by
stage, are the test, and they have not been run yet.
