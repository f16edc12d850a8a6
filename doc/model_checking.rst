Model checking
==============

The slot protocol and the slice's read-forward-write pipeline are checked
in Murphi with rumur before their RTL is trusted. The protocol model works
at the level of messages (flits and internal steps), the pipeline model
cycle by cycle. Both are in ``murphi/``. ``make model`` translates each
to C, compiles it with ``cc -O2 -mcx16`` and runs it, and fails on any
error or when a model has no result within 300 s. The slot protocol is
checked twice, as release 1.1 has it and with release 1.2's per-slot abort
(see Per-slot abort). ``make model-findings`` runs the variants listed under
Findings and Per-slot abort, each of which must fail with its named error.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``slot_protocol`` (release 1.1)
     - 2 slots, workers 0 and 1, worker counts 1 and 2, 2 payload flits
     - 1,152,780
     - 9,366,242
     - 26 s
   * - ``slot_protocol_abort`` (release 1.2)
     - the same, with ``SLOT_ABORT``
     - 2,368,940
     - 16,475,810
     - 55 s
   * - ``slice_pipeline``
     - 3 SRAM entries
     - 864,695
     - 3,031,067
     - 2 s

The figures are from the last ``make model`` run (rumur v2025.02.02, four
threads), which took 92 s with translation and compilation. The 15
variants take 106 s together in ``make model-findings``.

Slot protocol
-------------

Every rule of the model is one message: a flit accepted at ingress, one
slot of the sweep, one step of egress, or a change of ``out_ready``. The
model holds ingress with its framing states and packet buffer, the slot
controller with bitmaps, last completed rounds, worker count and sweep, a
partial sum per slot in place of the slices, and egress with the path from
release to the merge stage, the result FIFO, the skid register and the
output register. The workers are the environment and may send any flit
whenever ``in_ready`` allows it: data headers (of the open round, repeated,
or a retransmission of the round before), payload flits, worker-count
writes of 1, 2 or an ignored value, reads and headers of an unknown type.
A header in the middle of a packet breaks it, and out-of-range workers
arrive whenever the count is 1. Ingress has an outcome for every flit in
every state, so the messages that no state expects are elsewhere: a result
payload flit without its header at the output, a block that adds to the
partial of an ended round, and a decision during the sweep. Each is an
error.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - An accepted packet belongs to the open round of its slot, and a
       packet of the open round is never dropped as stale. The bitmap holds
       only workers below the count and does not change between a decision
       and the end of its packet. No decision is taken during the sweep.
   * - data
     - After every accepted packet, the slot's partial is the sum of the
       values of the workers in its bitmap (worker ``w`` adds ``w + 1``,
       modulo 4). A packet that is not ``first`` never adds to the partial
       of an ended round.
   * - order
     - Output flits leave in the order in which they were released, and a
       result header is followed by exactly its payload flits.
   * - FIFO
     - The result FIFO never holds more than its 6 entries.
   * - deadlock
     - From every state, a state in which egress has drained and the sweep
       has ended can be reached (rumur liveness).

The model leaves out reset, the counters and their values, the counter
clear, the arithmetic and cycle timing. A read only takes its place in the
output order. The size of the real FIFO (64 entries) and the ``N + 24``
bound on the drain (interface, Back-pressure) rest on the cycle count in
the specification (Egress).

What the model had to decide:

- A data packet has two payload flits instead of four, so that the flit
  that is decided (payload flit 0) and the flit that completes the packet
  are still different. A run with four payload flits, five-flit results, a
  pipe of five and a FIFO of ten found no error either (5,512,404 states in
  173 s), which is too long for ``make model``.
- A complete packet changes the slot state and the slices in one step when
  its last payload flit is accepted, in order of arrival. The decision is
  taken at payload flit 0 and held to that step.
- ``in_ready`` falls one flit late. After an accepted worker-count write,
  and after the first write into the FIFO, exactly one more flit can be
  accepted. It rises without delay.
- The path from release to the merge stage holds three flits (one
  result). It stands for a fixed delay that drains one flit per cycle, so
  a packet completes only when its output flits fit. The FIFO then fills
  to at most six flits: the three in the path when the first write
  happens, and one result completed by the flit accepted as ``in_ready``
  falls. This is the model's counterpart of the worst case in flight
  derived in the specification (Egress).
- The FIFO counts as empty, for the bypass as well as for the drain rule,
  only when its SRAMs, the skid register and reads in flight are all
  empty. A read in flight is merged with the move into the skid register.
- The sweep clears one slot per step, in any order. The worker count
  changes with the write.
- Each slot has the workers' round bit, which toggles when the slot's
  round completes. After a worker-count write, the workers send the open
  round again with the same round bit, since it never completed.

Slice pipeline
--------------

Every rule is one clock cycle of one slice. The environment either sends no
block or sends a block for an entry, marked ``first`` or ``last`` or
neither. Blocks are at least two cycles apart, and an entry is visited
again at least five cycles after its last visit. The model holds the
stages S0, R1, A1, A2, N1 and N2 with their entry addresses, the result
register, the write-hold register, and an SRAM of three entries behind one
port on which a read has priority. R1 takes the result register if its
entry matches, else the write-hold register if it matches, else the SRAM
data, and a ``first`` block takes none of them.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - forwarding
     - R1 of every block that is not ``first`` sees the latest partial of
       its entry.
   * - write-hold
     - The write-hold register is never loaded while full, and the SRAM
       never gets two writes in one cycle.
   * - SRAM
     - Whenever the pipeline is empty, every entry that was visited holds
       its latest partial.
   * - coverage
     - R1 takes the result register, and a write waits in the write-hold
       register, in some reachable state.

The model leaves out the arithmetic, the lanes, the slice outputs and the
round stage, reset and scan. The mantissa and state SRAMs are one SRAM,
since they are read and written together.

What the model had to decide:

- The data is a version number per entry, modulo 8. Every visit makes the
  next version, and a visit that is not ``first`` must see the previous one
  in R1.
- The result register is loaded only from a valid N2 and keeps its value
  until the next result, and its entry compare applies at any time. It
  writes the SRAM in the cycle after it is loaded, or, if S0 reads in that
  cycle, from the write-hold register one cycle later.
- The write-hold register forwards only while it is full.
- The SRAM powers up unknown, so a block that is not ``first`` needs an
  open round of its entry (after a ``first`` and up to a ``last``).

Findings
--------

.. list-table::
   :header-rows: 1

   * - finding
     - variant
     - fix
     - test
   * - a late retransmission is accepted into a later round
     - ``late_replay``
     - retransmission rule in the interface specification
     - ``tests/cases/murphi_late_retransmission.txt``
   * - a retransmission after a worker-count write is accepted into a new
       round
     - ``replay_across_count_write``
     - rule for the write in the interface specification
     - ``tests/cases/murphi_retransmission_after_count_write.txt``
   * - a flit that bypasses the FIFO overtakes the skid register
     - ``bypass_on_sram_empty``
     - wording of the bypass condition (Egress)
     - ``tests/cases/murphi_bypass_behind_skid.txt``
   * - the write-hold register's forward path is never taken
     - ``block_every_cycle`` breaks it
     - R1 selects from the result register and the SRAM only
     - none, it cannot be seen at the ports

**Late retransmission.** The round bit only separates a round from the one
before it. A retransmission that arrives after the next round of its slot
has completed carries the round bit of the open round again, and is
accepted. Shortened trace, worker count 1 (the verifier's state lines
omitted)::

   worker count write 1
   data slot 0, worker 0, round 0    accepted, first and last, result
   data slot 0, worker 0, round 1    accepted, first and last, result
   data slot 0, worker 0, round 0    retransmission of the first packet
   Assertion failed: packet of another round accepted

The engine then sends a result made of old blocks and drops the real packet
of that round as stale. The engine cannot tell the two apart, so the fix is
a rule for the workers in the interface specification (Packets in): "The
round bit tells a round only from the one before it. A retransmitted data
packet must reach the engine before the next round of its slot completes."
The model with retransmissions of the previous round only (the default)
finds no error.

**Retransmission after a worker-count write.** An accepted write of
``WORKER_COUNT`` forgets every slot's last completed round, so a
retransmission of the round that completed just before the write is taken
as the first packet of a new round. In the trace its header is the one
accepted in the cycle after the write::

   data slot 1, worker 0, round 0    accepted, first
   data slot 1, worker 1, round 0    accepted, last, result
   worker count write 1              sweep starts, in_ready falls a flit later
   data slot 1, worker 0, round 0    retransmission, header held over the sweep
   sweep slot 0, sweep slot 1
   payload flit 0                    decided against count 1: first and last
   Assertion failed: packet of another round accepted

The fix is a rule in the interface specification (Registers), after the
sentence on the write: "No data packet of a round that completed before the
write may reach the engine after it." A reset forgets the rounds in the same
way, so the rule applies to a reset too, which the model leaves out. The
model without such retransmissions (the default) finds no error.

**Bypass behind the skid register.** If the bypass looks only at the FIFO
SRAMs, a flit that reaches the merge stage while the skid register still
holds an older flit passes it::

   read, read, read                  three responses released
   merge                             response 1 into the output register
   out_ready low
   merge                             response 2 into the FIFO
   FIFO read                         response 2 into the skid register
   out_ready high
   merge                             SRAMs empty, response 3 bypasses
   output transfer                   response 3 leaves before response 2
   Assertion failed: output flit out of order

The fix is a wording change in the specification (Egress): "A flit passes
straight from the merge stage to the output register when the FIFO (SRAMs,
skid register and reads in flight) is empty and the output register can
advance." The model with this condition (the default) finds no error.

**Write-hold forward path.** The write-hold register is loaded from the
result register in a cycle in which S0 reads, and drains in the next
cycle. The next result cannot arrive before then, because blocks are two
cycles apart, so whenever the write-hold register is full, the result
register holds the same entry and version, and R1 takes the result
register first. The invariant "result register shadows the write-hold
register" holds in the model, and fails when blocks may arrive every
cycle. The write-hold input of the R1 select can therefore never be
selected, no test can reach it, and its mutants would survive. The RTL
therefore selects in R1 from the result register and the SRAM only, and
the write-hold register only writes (specification, Slice). The model
keeps the path of the plan, so that the invariant above is checked on it.
Where such a path is kept, its compare must be qualified by the register
being full, as the variant ``hold_forwards_after_drain`` shows.

The remaining variants show that the slice model fails where it should. A
revisit after four cycles (``revisit_after_four``) makes R1 miss the latest
partial, and a slice without the write-hold register (``no_write_hold``)
leaves an old partial in the SRAM.

Per-slot abort
--------------

Release 1.2 adds ``SLOT_ABORT`` (register 0x02), a configuration write that
ends the open round of the slot in bits [6:0] of its value and leaves the
slot's last completed round as it is. The slot protocol model has it as one
more message, switched by the constant ``ABORT``. The file keeps it off,
which is release 1.1, and ``make model`` checks a copy with ``ABORT: true``
as ``slot_protocol_abort``. With the abort off, the model reaches exactly
the states and fires exactly the rules that it did before the abort was
added (1,152,780 and 9,366,242), so release 1.1 is still checked as it was.

The abort is two rules. The header is accepted like any other flit whenever
``in_ready`` allows it, breaks a data packet that it interrupts, and sets
``abort_pending`` and ``abort_slot``. The bitmap write then clears the
slot's bitmap and drops its partial, or does nothing while the sweep runs.
It happens before the second flit after the header is accepted, which is
the model's form of the write in cycle t+1 (``ABORT_SLACK`` is 1). The
workers restart the aborted round with its round bit, may still retransmit
the round that completed before it, and send no packet of the aborted round
after the abort.

These checks were added. Each of the first four fails in one of the
variants below, and so does the third cover property. No variant breaks
the drain condition, so its new term has not been seen to fail.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A packet of the aborted round counts as a packet of another round, so
       it must never be accepted.
   * - data
     - A result holds no contribution that the workers gave up by an abort
       or a worker-count write. Together with the partial check and the
       completion rule, the result is exactly the contributions of one
       round.
   * - abort
     - At every abort bitmap write, every other slot (bitmap, partial, last
       completed round, sweep) is unchanged, and so is the named slot's
       last completed round.
   * - abort timing
     - No decision is taken while an abort bitmap write is pending.
   * - deadlock
     - The drained state also needs no pending abort.
   * - coverage
     - An abort ends an open round, meets the sweep, has a data header of
       its slot between its header and its write, and arrives while a
       result waits in the FIFO. The four cover properties hold trivially
       when ``ABORT`` is false.

What the model had to decide:

- The abort's header and its bitmap write are separate steps. At most one
  flit is accepted between them, because the RTL writes the bitmap in the
  cycle after the header is in the input register. That flit is never
  payload flit 0 of a data packet, so no decision can fall between them. A
  second abort right behind the first carries the first one's write, as
  the single ``abort_pending`` register does.
- An abort can be the one flit that is accepted after a worker-count write
  before ``in_ready`` falls. Its write does nothing while the sweep runs.
- The write header's own slot field is ignored. The model keeps the named
  slot apart from the slot that the write goes to, so that the abort check
  can compare them.
- The slices are not modelled. The next data packet after an abort sees an
  empty bitmap and is ``first``, which the slice pipeline model already
  covers, since it lets a ``first`` block arrive on an entry whose round is
  still open. That model was not changed.
- The counters (``ABORTS`` included), reset and the counter clear are left
  out, as for release 1.1. What the specification says of an abort against
  reset and the counters is not checked here, and no case below tests it.
  The testbench's abort run covers both.

**Findings.** The abort model with the defaults finds no error. Each
variant in the table fails with its named error. The first three change
the workers and show rules that the interface specification must state.
The next four change the engine and show that the checks catch a wrong
abort. The last one checks the model itself: with the write in the same
step as the header, no flit can come between them.

.. list-table::
   :header-rows: 1

   * - variant
     - error
     - test
   * - ``late_aborted_packet``
     - packet of another round accepted
     - ``murphi_abort_late_packet.txt``, ``abort_late_packet.case``
   * - ``abort_behind_result``
     - contribution of the open round dropped as stale
     - ``murphi_abort_restart_after_completion.txt``,
       ``abort_restart_after_completion.case``
   * - ``restart_next_round_bit``
     - contribution of the open round dropped as stale
     - ``murphi_abort_restart_after_completion.txt``,
       ``abort_restart_round_bit.case``
   * - ``abort_write_late`` (``ABORT_SLACK`` 2)
     - decision made while an abort write is pending
     - ``murphi_abort_late_packet.txt``, ``abort_restart_next_cycle.case``
   * - ``abort_keeps_bitmap``
     - result holds a contribution of another round
     - ``murphi_abort_mid_round.txt``, ``abort_mid_round.case``
   * - ``abort_clears_last_round``
     - abort changes the last completed round
     - ``murphi_abort_stale_retransmission.txt``,
       ``abort_stale_retransmission.case``
   * - ``abort_slot_from_header``
     - abort touches another slot
     - ``murphi_abort_header_slot_field.txt``,
       ``abort_header_slot_field.case``
   * - ``abort_write_with_header`` (``ABORT_SLACK`` 0)
     - cover "a data header for the slot comes before the abort bitmap
       write" not hit
     - none, it changes only the model

The case files are in ``tests/cases`` and listed in ``index_abort``, which
release 1.2's testbench reads. They are not in ``index``, since release 1.1
has no abort. ``abort_after_count_write.case`` has no counterexample behind
it and shows the outcome of an abort just after and just before a
worker-count write. Two pairs of variants give the same trace, so the traces
are five files.

**Late packet of the aborted round.** A packet that was sent before the
abort but arrives after it carries the round bit of the restart, and the
engine takes it into the new round. The shortest trace needs no
contribution before the abort::

   SLOT_ABORT slot 1                  no open round
   data slot 1, worker 0, round 0     sent before the abort
   abort bitmap write
   payload flit 0                     accepted, first
   Assertion failed: packet of another round accepted

This is the outcome that the specification gives, and the engine cannot
tell such a packet from a restart. The interface therefore asks the
switch's recovery software to fence and drain the failed worker's path,
and every path of the job, before it writes the abort. ``abort_late_packet.case`` shows the outcome at the
pins with three workers: the late packet is part of the restarted round's
result, and the restart's own packet from that worker is dropped as a
duplicate.

**Abort behind the result.** Recovery software can send the abort while the
last packet of the round is already on its way. The round then completes,
the abort finds no open round, and a restart with the round bit that the
software believes open is stale::

   data slot 1, worker 0, round 0     accepted, first
   data slot 1, worker 1, round 0     accepted, last, result
   SLOT_ABORT slot 1                  meant for the round that completed
   data slot 1, worker 0, round 0     restart with that round bit
   abort bitmap write
   payload flit 0                     stale
   Assertion failed: contribution of the open round dropped as stale

The abort itself gives no output, so the workers cannot see which case
they are in from the abort. Output flits keep the order of the input
packets, and the specification therefore has a read placed right after the
abort tell it. The workers then send their packets with the other round bit
than that of the last result of the slot ahead of the read's response, by
the recovery rule of the interface (Registers).
``abort_restart_after_completion.case`` places a read of ``ABORTS`` right
behind the abort. A restart that toggles the round bit
(``restart_next_round_bit``) fails in the same trace, and is stale in every
slot that has completed a round but accepted in one that has not.
``abort_restart_round_bit.case`` shows both. The specification
therefore says that the restart keeps the aborted round's round bit.

**Late abort write.** If the bitmap write came two flits after the header,
the decision of a data packet right behind the abort would read the bitmap
first::

   SLOT_ABORT slot 1
   data slot 1, worker 0, round 0     header right behind the abort
   payload flit 0                     abort bitmap write still pending
   Assertion failed: decision made while an abort write is pending

In the RTL, a write one cycle late meets the packet's bitmap read at t+2 on
the single SRAM port. Any later, the read sees the aborted round, so a
restarted worker is a duplicate, and the packet's write-back puts the
aborted contributions back. The write in cycle t+1 that the
specification gives is therefore a requirement, and the ECO may not add a
register stage to ``abort_write``. ``abort_restart_next_cycle.case`` sends the
restart's header with 0, 1 and 2 idle cycles after the abort, which itself
follows an accepted contribution without a gap.

**Wrong aborts.** ``abort_keeps_bitmap`` leaves the bitmap as it is, and the
restarted round completes with the aborted round's contribution in it.
``abort_clears_last_round`` forgets the last completed round, as a
worker-count write does, and the check fails at the abort's write. A
retransmission of that round would then be accepted, which
``abort_stale_retransmission.case`` tests. ``abort_slot_from_header``
takes the slot from the header's slot field instead of the value and
clears another slot's round. ``abort_header_slot_field.case`` gives that
field a slot with an open round and sets value bits above [6:0].

**Runs of the cases.** Release 1.2's testbench and reference model are not
there yet, so no case has been run against the abort. The cases were run on
release 1.1's testbench and RTL, with their ``check 0x18`` lines taken out
(release 1.1 knows no ``ABORTS``). All of them parse. The six directed cases
and the one trace whose outcome needs the abort fail at their first
``expect``, and the others pass, because their outcome is the same whether
or not the abort acts (``abort_after_count_write.case``,
``abort_restart_after_completion.case`` and four traces).
