012: slice clock branches and the routed ECO
============================================

Run 011 left three kinds of misses at sign-off: hold at FF on 16 scan-in
endpoints, the lockup latch ``scan_lockup_4`` 73.5 ps ahead of the mean
clock arrival at SS (a port register, allowed 55.6), a partial operand
register 55.8 ps behind it at FF, and two clock pins at 77.6 ps of slew at
TT against 60.

Clock tree
----------

We read the tree of run 011 on its extracted parasitics. The H-tree puts
the branch points of each gated tree (``clkbuf_2_*``) over SRAMs 1 and 2,
and the builder had moved all of them into the middle column. A branch
buffer at x = 77 um then drove leaves as far as x = 21 um and as high as
53 um through one star of wire. The leaf inputs saw up to 230 ps of slew
at SS, and the leaves at the far end (``clkbuf_leaf_0_r1_clk``, which
clocks ``g_align[0].partial_operand``) came 60 ps later than the ones
beside the branch. The builder had also hung three registers that it
clustered alone straight on a branch net: ``scan_lockup_4`` on
``clknet_2_0_0_hold_clk``, which skipped the leaf level and its 45 to 60
ps, and ``r1_partial_shift[9]_reg`` and ``a1_partial[384]_reg``, which saw
the slew of the whole star. Those were the early latch and the two slow
clock pins.

The clock tree stage now moves every buffer that drives only buffers to
the centre of its loads, from the leaves up (a centre over an SRAM goes to
its nearest free side), and gives every register left on a branch net a
buffer of its own, of the nearest leaf's cell and fed from that leaf's
input, as the SRAMs already had:

.. code-block:: text

   Clock branches: 35 buffers moved to the centres of their loads, at most 86.4 um
   Clock register: scan_lockup_4 on scan_lockup_4_clkbuf, fed from clknet_2_0_0_hold_clk beside leaf clkbuf_leaf_28_hold_clk, 48.7 um away
   [INFO RSZ-0032] Inserted 539 hold buffers.
   cts slow setup: clk 15.1
   cts fast hold: clk 9.9

At global route there was no overflow, and one round of repair left setup
at +22.3 ps and hold at FF at +3.3 ps.

ECO stage
---------

A new stage between detailed route and final repairs the routed database
on extracted parasitics: slew, then hold at FF with the scan enable free,
then setup. Only the new and resized cells are legalized, the global
router routes the changed nets incrementally, and the stage fails on any
DRC marker. Two parts of the planned round did not work with this
OpenROAD and were changed:

- With guides in the database, ``repair_design`` after a hold repair
  stopped on a net whose guide misses pins, on the routed database of run
  011 and again after a fresh global route. The slew repair now runs
  first, and it passed in every trial.

  .. code-block:: text

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35754_/Y' and net '_16938_' at grid (81795, 85215): found route to 1 pins, expected 3

- ``detailed_route`` on the database with the other wires in place counted
  317,664 violations 30% into its first pass, and 315,451 when only the
  changed nets had guides. The stage therefore takes every signal wire off
  and routes the block again on the guides, which takes 25 minutes, as
  long as the detailed route stage itself.

.. code-block:: text

   routed fast hold: clk -1.1
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 5 cells new, resized or moved, 10 nets to reroute
   ECO route: 0 violations
   eco slow setup: clk 34.0
   eco fast hold: clk 6.6
   Design area 9819 um^2 52% utilization.

Sign-off
--------

Every miss of run 011 is gone. The port registers now lie within 28 ps of
the mean at SS and the worst clock pin has 39.6 ps of slew at TT.
Sign-off still failed. Its pending rows of run 011 no longer match a
failure, and one new pin is over its slew limit:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _31403_/A1 0.32 ns (at most 0.32)
   SIGNOFF FAIL reduction_slice (not signed off): 25 passed; failed: slack, clocks, electrical

The pin is on a flop's output net of eight loads over 29 um. It had 318 ps
before the ECO, and the full reroute took it to 320.0. Run 013 repairs
slew with a margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - this run
     - limit
   * - setup slack, func SS (ps)
     - +13.8
     - +34.0
     - 0
   * - hold slack, func and shift FF (ps)
     - -7.5
     - +6.6
     - 0
   * - port register skew, SS / TT / FF (ps)
     - 73.5 / 59.5 / 55.8
     - 28.0 / 21.7 / 18.0
     - 55.6
   * - clock pin slew, TT (ps)
     - 77.6
     - 39.6
     - 60
   * - hold buffers
     - 3,673
     - 3,152
     -
   * - design area (um2)
     - 9,872
     - 9,819
     -
   * - utilization
     - 52.0%
     - 51.7%
     - 53% within one point

Utilization fell by 0.3 points because the balanced tree needs 521 fewer
hold buffers, and it is now below the band. The outline and pins stay as
they are, since the top is built on them. Static drop (0.33%), LVS and DRC
passed.
