Verification
============

The engine is verified at its pins by one self-checking testbench
(``tb/reduction_engine_tb.sv``). Every output flit is predicted by the
reference model (``model/reduction_model.sv``), which follows the
specification's Arithmetic section and the interface's tables, and is
compared in order, in the cycle it appears. The slices are tested where they
stand, inside the engine. The protocol and the slice pipeline were also
model-checked in Murphi (see the specification, Model checking).

Runs
----

``signoff`` builds the bench with Verilator and runs it once for each entry
below, with ``+period_ns=1.111``. The slice's own sign-off runs
``workload``, which also carries the traffic aimed at the slices, and
``reset``, which resets the slices in mid-traffic with blocks in flight.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - worker count 64, back-to-back packets for one slot at one flit per cycle, ``out_ready`` high; prints the throughput, lanes and latency figures and gives the activity for power. Then traffic for the slices: slots in random turn with gaps of 0 to 3 cycles and reads between packets, blocks with one mantissa bit set in every lane and bit, three-worker rounds whose sums are small enough for each lane and each sign-change bit in turn to set the block shift, zero sums, and saturation at 255 in some lanes
   * - ``workers1``
     - worker count 1, every packet completes a round, round bits toggled
   * - ``gaps``
     - same-slot packets with 0, 1 and 2 idle cycles between them
   * - ``random``
     - many slots, duplicates, out-of-range workers, stale retransmissions, several worker counts, random gaps
   * - ``control``
     - reads and writes among consecutive completions, ``COUNTER_CLEAR``, unknown types, unused addresses, worker counts outside 1 to 64
   * - ``backpressure``
     - random ``out_ready``, and ``out_ready`` held low until ``in_ready`` falls, then released; recovery bound and full rate after it
   * - ``exponents``
     - exponents 0 to 8 and 255, differences of 16 and more, zero blocks at high exponents in both orders, exact cancellation, near-full-scale rounding, saturation at 255
   * - ``reset``
     - ``rst_n`` in mid-traffic and in mid-packet on both streams, with a transfer offered in the first cycle after reset
   * - ``count_write``
     - a ``WORKER_COUNT`` write directly followed by a data header, and by a header that the new count puts out of range
   * - ``framing``
     - truncated packets (from the last worker, a duplicate), stray flits without ``in_sop``, a header without ``in_sop`` after reset
   * - ``cases``
     - the directed cases of ``tests/cases`` (worked example, saturation, rounding, consecutive completions, reset in mid-packet, worker-count race, framing, and the three Murphi counterexamples), and a short spell on ``scan_clk`` with ``test_mode`` high
   * - ``mixed``
     - random traffic with random ``out_ready`` and control packets, another seed

Figures
-------

From the sign-off of release 1.1 (run 028), at each level. Release 1.0
(run 024) gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - top (``reduction_engine``)
     - slice (``reduction_slice``)
   * - bench runs passed
     - 12 of 12 (``workload`` to ``mixed``)
     - ``workload`` and ``reset``
   * - line coverage
     - 100% (422 of 422)
     - 100% (134 of 134)
   * - branch coverage
     - 100% (166 of 166)
     - 100% (46 of 46)
   * - mutants caught, all
     - 96.7% (29 of 30; 13 set aside by rule and redrawn)
     - 96.7% (29 of 30; 1 proved equivalent, 2 set aside by rule and redrawn)
   * - mutants caught, control
     - 95% (19 of 20; 1 proved equivalent)
     - 75% (15 of 20)
   * - throughput, latency (``workload``)
     - 1000 flits per kcycle at 32 lanes, 17 cycles
     -
   * - gate-level simulation of the routed netlist
     - passed (sign-off's ``gatesim``, 24 items)
     - passed

Runs 024 and 028 drew the same mutants and left the same eight survivors: at the top the state SRAM's write
enable stuck at 1 and the reset of ``merge_valid``, and in the slice
``!s0_valid`` in ``ram_write``, the reset of ``r1_valid``, the reset of
``n1_valid`` (which sign-off names as ``reset_n`` stuck at 1 in the logic of
``u_result_gate.enable``, since ``n1_valid`` is that clock gate's enable),
``result_loaded`` stuck at 1 (twice) and ``result_valid`` stuck at 1. Each
is worked through below.

Mutants
-------

The top level draws its mutants from the whole engine, and the slice's
sign-off draws its own from ``reduction_slice``. The mutants below survive the
testbench. Each changes behaviour only under inputs that the interface rules
out, and no test was found that catches it.

At the top level:

- ``we_in`` of the state SRAM stuck at 1. A read then also writes the state
  of another entry into the entry being read. That entry is always written
  again by its own result before any later read of it that is not forwarded
  from the result register, so the wrong word is never used.
- The reset of ``merge_valid`` in egress removed. Its input comes from the
  header delay line, which is reset, so after one cycle of reset it is 0
  anyway. The interface requires ``rst_n`` low for at least four cycles.

In the slice:

- ``!s0_valid`` dropped from ``ram_write``. A result that meets a read is
  then also written into the entry being read, while the read still returns
  the old word. That entry's own result is written back six or seven cycles
  later. A revisit six cycles later reads the wrong word from the SRAM, but
  R1 takes the result register in its place, so the word is never used. This is the slice's form of the state SRAM mutant
  above.
- ``result_loaded`` stuck at 1, in its register or in the forward select.
  After a reset every entry starts with a ``first`` block, which ignores the
  partial. Its result is in the result register before any later visit to
  the entry reaches R1, so the flag is already 1 wherever it decides
  anything.
- ``result_valid`` stuck at 1. The result register is then written to its
  own entry in every idle cycle, and after every read through the write-hold
  register. After a reset this rewrites a result from before it, which its
  entry ignores at its next visit, a ``first`` one. The hold can write an
  entry's previous result one cycle after the new one was computed, and the
  new one follows in the next free cycle. To
  read the stale word, a slice would need a revisit seven cycles after the
  previous visit with another entry's result in between, that is blocks at
  ``t``, ``t + 2``, ``t + 5`` and ``t + 7`` with the first and last for one
  entry. A slice's blocks come two cycles apart from one packet, for entries
  ``2 * slot`` and ``2 * slot + 1`` in that order, so the blocks at ``t`` and
  ``t + 7`` are for different entries.
- The resets of ``r1_valid`` and ``n1_valid`` removed (mutants 102 and 106 of
  run 024). Each is loaded from the stage before it, which is reset, so it
  is 0 from the second cycle of reset on. A block inside the slice at reset then only loads one more data
  register, either one whose valid bit is 0 or the result register, which
  is not forwarded before the next result replaces it and reaches the round
  stage only with ``out_valid``.

Release 1.2 runs
----------------

Release 1.2 adds ``SLOT_ABORT`` and ``ABORTS`` (see "Reduction engine
interface", Registers). In release 1.2 its reference model and testbench
were patches that make applied with the RTL patch to a copy (commit
65ce189). Release 2.0 applied the three patches to ``rtl/``, ``model/`` and
``tb/`` as they were, so the bench below is now the project's own, run by
CI with ``signoff run signoff/reduction_engine.toml --only
lock,design,bench,coverage,mutants``. On commit 158a0cc that passed with
the twelve runs, lines and branches at 100%, and mutants at 96.7%
(control 95.0%).

In the model an abort writes zero to the slot's bitmap and leaves its last
completed round alone, so the next accepted packet for the slot is ``first``
and a retransmission of the completed round stays stale. ``ABORTS`` is a
ninth counter. It counts every accepted write to 0x02, is cleared by
``COUNTER_CLEAR`` and by reset, and a read of 0x18 returns it.

The bench still has twelve runs. ``workers1`` and ``gaps`` are now one run,
``workers1_gaps``, which does both parts as before with a reset between
them, and ``abort`` is new. The other runs change in three places. Every
counter dump also reads 0x18, ``cases`` runs ``tests/cases/index_abort``
after ``tests/cases/index``, and random configuration writes no longer pick
0x02. That last change keeps aborts out of release 1.1's runs, which
therefore pass on either RTL. The unused addresses of ``control`` are now
0x03, 0x0F, 0x18 (read-only), 0x19, 0x20, 0x80 and 0xFF.

The ``abort`` run keeps ``out_ready`` high until its back-pressure part.
In its first six parts it fails on any fall of ``in_ready`` outside the
sweeps of its own ``WORKER_COUNT`` writes. In every run the monitor also
fails when ``in_ready`` is low in the six cycles after an abort while no
sweep or reset is under way and the FIFO has had time to drain. Most parts clear the counters first, check the counts that
we worked out by hand against the model, and read them from the engine,
so the model itself is held to the interface as well as the RTL.

.. list-table::
   :header-rows: 1

   * - part
     - what it drives
     - rows of "Where requests meet"
   * - idle
     - aborts of slots without an open round (slot 127 with all upper value bits set, one header with random unnamed bits), a read of 0x02, an abort of a slot whose round has completed
     - none (no open round)
   * - restart
     - the worked example restarted after an aborted contribution of either worker, a saturated round aborted (``SATURATIONS`` stays 0), and the specification's example with a late retransmission that is stale
     - packet just before the abort
   * - traffic
     - back-to-back packets for slots 44 and 45 at three workers, with seven aborts of 44 (two back to back), one flit per cycle measured and the figures printed
     - back-to-back traffic for ``s`` and ``s + 1``, two aborts back to back
   * - neighbours
     - packets right before and right after the abort (accepted, stale, duplicate, out of range), and the completing packet followed by the abort after 0 to 20 idle cycles, then a stale restart
     - packet just before, header in the cycle after, completing packet before
   * - counters
     - reads of 0x18, ``COUNTER_CLEAR`` right after and right before an abort, two aborts for one slot and for two, and a read, an abort, an unknown type, an ignored ``WORKER_COUNT`` write and a data header each in the cycle after an abort
     - read of 0x18, clear after, abort after a clear, two aborts back to back
   * - framing
     - aborts that break the last worker's packet at each length and a packet of another slot, an abort flit without ``in_sop`` (a framing error, no abort) and one after an unknown type
     - abort that breaks a data packet
   * - count write
     - an abort in the cycle after a ``WORKER_COUNT`` write, and one just before it, with the same traffic after both; then open rounds in all 128 slots, the write and an abort, and every slot's worker 0 again
     - abort after and before a ``WORKER_COUNT`` write
   * - back-pressure
     - ``out_ready`` low until ``in_ready`` falls, aborts offered while the FIFO holds results of their slots and while a slot has an open round
     - result in the FIFO under back-pressure
   * - reset
     - ``rst_n`` falling at eight points from before the abort's transfer to after its bitmap write, lengths 4 to 6 cycles, then ``ABORTS`` and duplicates checked; once more with open rounds in all 128 slots
     - reset during or just after an abort
   * - random
     - random traffic at counts 3, 1 and 4 with 10% aborts, duplicates, stale and out-of-range packets, broken packets, control packets and random ``out_ready``
     - reads among data packets (0x18)

The part ``count write`` needs an abort accepted in the cycle right after
the write, and fails if none was. The interface only bounds the fall of
``in_ready`` at two cycles after the write, while the specification's plan
has it fall in the second, so this check follows the plan.

Results
~~~~~~~

Release 1.2 was run with its own configuration (commit 65ce189), ``--only
design,bench``, on the patched sources. Both groups passed (14 of 14
and 16 of 16 items), with figures of 1000 flits per kcycle, 32 lanes and
17 cycles. The twelve runs took 0.73 s of simulation together, and the
bench group 22.5 s with the build. The same bench was also built against
release 1.1's RTL, where ``abort`` must fail.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - seconds
     - release 1.1 RTL
   * - ``workload``
     - pass
     - 0.093
     - pass
   * - ``workers1_gaps``
     - pass
     - 0.051
     - pass
   * - ``random``
     - pass
     - 0.083
     - pass
   * - ``control``
     - pass
     - 0.050
     - pass
   * - ``backpressure``
     - pass
     - 0.058
     - pass
   * - ``exponents``
     - pass
     - 0.024
     - pass
   * - ``reset``
     - pass
     - 0.053
     - pass
   * - ``count_write``
     - pass
     - 0.028
     - pass
   * - ``framing``
     - pass
     - 0.010
     - pass
   * - ``cases``
     - pass
     - 0.133
     - fails at the first abort case, after the ten cases of ``tests/cases/index`` passed
   * - ``mixed``
     - pass
     - 0.061
     - pass
   * - ``abort``
     - pass
     - 0.091
     - fails at cycle 164 (0x18 reads 0, expected 3)

On release 1.1 the ``abort`` run stops at its first count. To see it fail on
a missing abort rather than a missing counter, we also ran ``abort`` and
``cases`` on copies of the patched RTL, each with one change made by hand.
These are not sign-off's mutants.

.. list-table::
   :header-rows: 1

   * - change
     - ``abort``
     - ``cases``
   * - no zero written to the bitmap
     - fails (restart sums the aborted packet)
     - fails
   * - slot taken from the header's slot field
     - fails
     - fails
   * - zero written to the other slot of the pair (slot bit 0 inverted)
     - fails
     - fails
   * - abort also forgets the last completed round
     - fails (stale packet accepted)
     - fails
   * - the abort's write also records a completed round
     - fails
     - fails
   * - abort written during a sweep, in place of the sweep's slot
     - fails (one slot keeps its bitmap)
     - passes
   * - ``ABORTS`` not cleared by ``COUNTER_CLEAR``
     - fails
     - passes
   * - 0x18 reads 0
     - fails
     - fails
   * - ``in_ready`` lowered for one cycle by each abort
     - fails
     - fails
   * - reset value of ``abort_pending`` 1, or its reset removed
     - passes
     - passes

The change in the last row survives both runs, and we found no input that
shows it.
Reset holds the sweep busy, so ``abort_write`` stays 0 whatever
``abort_pending`` holds, and the pending bit is loaded again before the
sweep ends. Sign-off's coverage, mutants and gate-level simulation were not
run on release 1.2.

Routed levels
-------------

Two scripts of the project's own check what ``signoff`` does not measure on
the routed levels. ``make flat-timing`` and ``make check-routed`` run them on
the final views and databases, and each has a fault target that builds a bad
input and passes only when the check refuses it for the expected reason.

Flat timing (``scripts/flat_timing.tcl``, in OpenSTA) times the top and its
four slices as one design, so that every path across a slice pin is timed
through the cells on both sides, with both trees. It reads both levels' final
netlists, the cell Liberty and SRAM views of the corner, the top's SPEF, the
slice's SPEF at the path of each copy (``u_slice0`` to ``u_slice3``), and the
top's SDC of the mode with the clock tree built. The slices' SRAMs take the
same doubled derate as in the slice's own SDC. Setup is timed at SS and hold
at FF, in ``func`` and in ``shift``, one corner and mode in a session. Each
level is then timed alone from the same files (the top with the slice's
timing model), so that the flat figures stand beside the level's own. Note
that the port budgets count from the mean clock arrival over every register
of the flat design, the slices' included, so the top's port paths differ a
little from its own timing.

The check fails on a missing or unreadable input, on a loaded driver that no
SPEF annotates, on an unconstrained endpoint and on negative slack. The
reports of each session and a short ``summary.txt`` are written to
``build/flat_timing``.

.. list-table::
   :header-rows: 1

   * - figure
     - what it covers
   * - WNS, TNS, failing endpoints
     - the flat design
   * - endpoints in the top, in ``u_slice0`` to ``u_slice3``
     - worst slack and failing endpoints among the endpoints inside each part
   * - worst path across a slice pin
     - the worst path that reaches a load on the far side of a slice pin
   * - alone
     - WNS, TNS and failing endpoints of each level with its own SDC

The routed check (``scripts/check_routed.tcl``, in OpenROAD) holds each
level's final database to the floorplan, routing and Vt targets. The layer
limits come from the limits files, and the utilization target, aspect ratio
and channel width from the flow settings.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - rule
   * - utilization
     - slice
     - cells with taps, and macros, over the core, fill left out, 53% within one point (reported at the top)
   * - aspect
     - top
     - die width five times its height within 5 nm
   * - channels
     - top
     - at most 12 um between slices 0 and 2 and between slices 1 and 3
   * - pin sides
     - both
     - ``in_*`` north and ``out_*`` south; every other pin west at the top and south at the slice
   * - signal layers
     - both
     - every signal wire and via, the clock's included, at or below M6 (slice) or M7 (top), no signal pin above, and no unrouted net
   * - supply layers
     - both
     - supply wiring up to M6 (slice) or M9 (top)
   * - Vt
     - both
     - ``scripts/vt_mix.tcl`` on the database, no SLVT instance

The fault targets give each check these inputs:

- ``flat-timing-fault``: views without the slice's SPEF at FF, a slice
  netlist with a delay cell ahead of the ``in_valid`` input register, the
  functional clock at 700 ps, and egress ports without output delays.
- ``check-routed-fault``: the slice with a wire of ``in_valid`` on M7, the
  slice with one buffer turned into its SLVT twin, and the top with slices 0
  and 2 14 um apart.

Timing exceptions
-----------------

The only exception inside one clock is the multicycle path through the
slices' scan pins in the top's ``func`` mode (two cycles for setup, hold
unchanged). Its proof is structural. In ``func``, ``scan_en`` is held at 0,
so every scan flop takes D and ignores SI. A slice's ``scan_in`` pin drives
only the SI pin of the first flop of its chain segment, so no data that
crosses it is ever captured. Since the top's routed ECO (run 019) each
slice's ``scan_in`` also comes through an AND2 with ``scan_en``
(``flow/reduction_engine/eco_netlist.tcl``), so in ``func`` it is the
constant 0 that the RTL ties it to, and only the paths through
``scan_out`` remain for the exception. A slice's ``scan_out`` pin is driven by the
segment's lockup latch and drives SI pins and, at the chain's end, the
``scan_end`` flop beside the ``scan_out`` port, which drives nothing but
that port. Its value has no meaning in ``func``. Both facts are read from the
stitched netlist and its chain list (``build/*/stitch/chains.txt``), which
the scan shift simulation walks from end to end. The ``shift`` mode times
the same paths in full at 10 ns.
