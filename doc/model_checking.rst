Model checking
==============

The slot protocol and the slice's read-forward-write pipeline are checked
in Murphi with rumur before their RTL is trusted. The protocol model works
at the level of messages (flits and internal steps), the pipeline model
cycle by cycle. Both are in ``murphi/``. ``make model`` translates each
to C, compiles it with ``cc -O2 -mcx16`` and runs it, and fails on any
error or when a model has no result within 300 s. ``make model-findings``
runs the variants listed under Findings, each of which must fail with its
named error.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``slot_protocol``
     - 2 slots, workers 0 and 1, worker counts 1 and 2, 2 payload flits
     - 1,152,780
     - 19 s
   * - ``slice_pipeline``
     - 3 SRAM entries
     - 864,695
     - 3 s

The figures are from the last ``make model`` run (rumur v2025.02.02, four
threads). The variants take about 30 s together.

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
bound on the drain rest on the cycle count in the specification (Egress).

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
