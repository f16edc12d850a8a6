Reduction engine interface
==========================

The engine has one input stream from the packet buffer and one output stream
to the egress scheduler, both 528 bits wide with valid/ready handshakes, and
the usual clock, reset and scan pins. Configuration and counter readback
travel as packets on the same streams. Everything needed to verify the engine
from its pins is given here; how it works inside is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - budget
     - description
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 1.111 ns
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - scan shift clock, 10 ns, used while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - west
     - 555 ps
     - synchronous reset, active low
   * - ``test_mode``
     - in
     - 1
     - west
     - 555 ps
     - selects ``scan_clk``; changes only with both clocks stopped
   * - ``scan_en``
     - in
     - 1
     - west
     - 555 ps
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     - 555 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - 555 ps
     - scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - north
     - 445 ps
     - input flit valid
   * - ``in_sop``
     - in
     - 1
     - north
     - 445 ps
     - first flit of a packet
   * - ``in_data``
     - in
     - 528
     - north
     - 445 ps
     - input flit
   * - ``in_ready``
     - out
     - 1
     - north
     - 445 ps
     - the engine takes the flit
   * - ``out_valid``
     - out
     - 1
     - south
     - 500 ps
     - output flit valid
   * - ``out_sop``
     - out
     - 1
     - south
     - 500 ps
     - first flit of a packet
   * - ``out_data``
     - out
     - 528
     - south
     - 500 ps
     - output flit
   * - ``out_ready``
     - in
     - 1
     - south
     - 500 ps
     - the scheduler takes the flit

A budget is the neighbor's share of the cycle, counted from the mean clock
arrival at our registers. Every input except ``out_ready``, ``test_mode`` and
``scan_en`` is captured by a register before any logic, and every output
comes straight from a register. ``out_ready`` drives the output register's
enable directly.

A flit is transferred in a cycle in which valid and ready are both high at
the rising edge of ``clk``. Valid and the flit must not change until the flit
is transferred. The engine's ``out_valid`` follows the same rule. ``in_ready``
may rise and fall in any cycle, whatever ``in_valid`` is.

Flits
-----

Every packet starts with a header flit, marked by ``in_sop`` (or ``out_sop``).
Bits of a flit that a format does not name are 0 in an output flit and are
ignored in an input flit.

Header fields, in every header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [3:0]
     - type
     - packet type, below
   * - [10:4]
     - slot
     - slot, 0 to 127 (data, result)
   * - [16:11]
     - worker
     - worker, 0 to 63 (data)
   * - [17]
     - round
     - round bit, toggled by the workers each time a slot is reused (data, result)
   * - [31:24]
     - address
     - register address (write, read, response)
   * - [63:32]
     - value
     - register value (write, response)

.. list-table::
   :header-rows: 1

   * - type
     - name
     - stream
     - flits
   * - 1
     - data
     - in
     - header and four payload flits
   * - 2
     - configuration write
     - in
     - header only
   * - 3
     - read
     - in
     - header only
   * - 9
     - result
     - out
     - header and four payload flits
   * - 10
     - read response
     - out
     - header only

Any type but 1, 2 and 3 in an input header is unknown.

A payload flit holds two blocks: block A in bits [263:0] and block B in bits
[527:264]. Within a block, lane ``i`` (0 to 31) is the signed INT8 mantissa
in bits [8i+7:8i] and the block's exponent is the unsigned byte in bits
[263:256]. Lane ``i`` of a block with exponent ``e`` stands for
``m[i] * 2^e``. Payload flit ``k`` (0 to 3) carries blocks ``2k`` (A) and
``2k + 1`` (B) of the slot. A result payload flit has the same layout.

A result header carries the slot and round bit of the packet that completed
the round; its worker field is 0.

Packets in
----------

A data packet contributes worker ``w``'s eight blocks to slot ``s``. It is
decided once it is complete, in the order of arrival:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - result
   * - stale
     - the slot's last completed round is valid and equals the round bit
     - dropped; counter 0x17
   * - out of range
     - ``w`` is not below the worker count
     - dropped; counter 0x13
   * - duplicate
     - ``w`` has contributed to the slot's open round
     - dropped; counter 0x12
   * - accepted
     - otherwise
     - added to the open round; counter 0x10

When the accepted packet makes the set of contributors equal to workers 0 to
``count - 1``, the round completes: the engine sends one result packet for
the slot, the slot's round opens empty, and the round bit becomes the slot's
last completed round. Counter 0x11 counts the result.

The round bit tells a round only from the one before it. Workers must
therefore make sure that a retransmission reaches the engine before the next
round of its slot completes, and that no data packet of a round completed
before a ``WORKER_COUNT`` write or a reset arrives after it. Either would be
taken as the first contribution to a new round (see the model-checking cases
in ``tests/cases``).

A configuration write sets a register. A read is answered by one response
flit that carries the address and the value. A packet of an unknown type is
dropped, and so are the flits after it up to the next ``in_sop``.

Framing errors (counter 0x15):

- A flit with ``in_sop`` arrives where a payload flit was expected. The
  broken data packet is dropped whole and changes nothing else; the flit is
  taken as the next header.
- A flit without ``in_sop`` arrives where a header was expected. It is
  dropped, with every further flit up to the next ``in_sop``. One error is
  counted for the run of flits.

After reset, flits are dropped until one carries ``in_sop``, without counting
an error.

Arithmetic of a round
---------------------

The result is the exact function of the contributions in their order of
acceptance that the specification's arithmetic section gives (align, 17-bit
add, renormalize, round). It is not the exact sum: alignment truncates. The
reference model in ``model/`` implements the same steps and is the testbench's
scoreboard.

Results out
-----------

Output flits leave in the order of the input packets that caused them: a
result packet where its round's last packet stood, and a response where its
read stood. Nothing else is sent. Without back-pressure a result packet is
five consecutive flits. While the FIFO drains after back-pressure, gaps can
appear between any two flits, because every flit still arriving from the
pipeline takes a cycle of the FIFO's SRAMs.

Without back-pressure, the last payload flit of the result leaves at most 18
cycles after the last payload flit of the completing packet was accepted (17
by design), and the engine takes one flit per cycle for as long as
``out_ready`` stays high, including back-to-back packets for the same slot.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``WORKER_COUNT``
     - read, write
     - 64
     - workers in every round, 1 to 64, in bits [6:0] of the value; bits [31:7] are ignored
   * - 0x01
     - ``COUNTER_CLEAR``
     - write
     -
     - any write clears every counter; reads as 0
   * - 0x02
     - ``SLOT_ABORT``
     - write
     -
     - ends the open round of the slot in bits [6:0] of the value, without a result. Bits [31:7] are ignored, and a read returns 0.
   * - 0x10
     - ``DATA_ACCEPTED``
     - read
     - 0
     - data packets added to a round
   * - 0x11
     - ``RESULTS_SENT``
     - read
     - 0
     - rounds completed
   * - 0x12
     - ``DUPLICATES``
     - read
     - 0
     - data packets dropped as duplicates
   * - 0x13
     - ``OUT_OF_RANGE``
     - read
     - 0
     - data packets dropped for a worker at or above the count
   * - 0x14
     - ``UNKNOWN_TYPES``
     - read
     - 0
     - headers of an unknown type
   * - 0x15
     - ``FRAMING_ERRORS``
     - read
     - 0
     - framing errors, as listed above
   * - 0x16
     - ``SATURATIONS``
     - read
     - 0
     - result blocks whose saturation flag (specification, Arithmetic) was set in their round
   * - 0x17
     - ``STALE``
     - read
     - 0
     - data packets dropped for the last completed round bit
   * - 0x18
     - ``ABORTS``
     - read
     - 0
     - accepted writes of ``SLOT_ABORT``, including those for a slot without an open round

``SLOT_ABORT`` and ``ABORTS`` exist from release 1.2, and they change two
behaviours of release 1.1. In release 1.1 a write to 0x02 goes to an
unused address and changes nothing, and a read of 0x18 returns 0. In release 1.2 the write
ends the open round of the slot in bits [6:0] of its value and counts in
0x18, and the read returns ``ABORTS``.

Counters are 32 bits and wrap. A read of any other address returns 0. A write
to a read-only or unused address changes nothing. A write of
``WORKER_COUNT`` outside 1 to 64 is ignored.

An accepted write of ``WORKER_COUNT`` ends every open round without a
result, forgets every slot's last completed round, and holds ``in_ready``
low while the bitmaps are swept. ``in_ready`` falls at most two cycles after
the write is accepted and rises again at most 140 cycles after it, or once
the FIFO has drained (Back-pressure), whichever is later. Contributions
received before it are lost.

A write of ``SLOT_ABORT`` ends the open round of one slot without a result
and keeps that slot's last completed round. Contributions to the round
received before the write are lost, and the next accepted data packet for
the slot is the first of a new round. Every other slot, the worker count
and the other counters are unchanged. An abort of a slot without an open
round changes nothing but counter 0x18. The abort itself never lowers
``in_ready``, though ``in_ready`` can still be low for back-pressure, a
reset or a sweep.

The abort does not count as a reuse of the slot, so workers restart the
aborted round with its own round bit and must not toggle it. Because the
slot's last completed round is kept, a late retransmission of that round is
dropped as stale (counter 0x17), but only until the restarted round
completes. After that it would be taken as the first contribution to the
next round, as with any retransmission (Packets in).

The abort can meet the completion of its round, when the last worker's
packet is accepted just before the write. The result is then sent, and a
restart with the round's bit would be stale. Output flits leave in the
order of their input packets, so every result of a round completed by a
packet accepted before the abort leaves ahead of the response to any read
sent after the abort. The software therefore follows the abort with a read
(of 0x18, for example). An abort of slot ``s`` ends whatever round of ``s``
is open when it is accepted, also one opened after the round it was meant
for. After the read's response, every worker of the job sends its packet
for the round after the last result of ``s`` that arrived ahead of the
response, with the other round bit than that result's, again if it had sent
it before the abort. With no result of ``s`` since the last ``WORKER_COUNT``
write or reset, they send it with the aborted round's bit.

The switch's recovery software must fence and drain the failed worker's
path into the engine, and every other path of the job, before it writes
``SLOT_ABORT``. A packet of the aborted round that arrives after the write
cannot be told from a restart and is taken as a contribution to the new
round.

Only a ``WORKER_COUNT`` write or a reset forgets a slot's last completed
round, and both act on every slot. A new job on a slot must therefore start
with the round bit after that of the slot's last result, as a continuing
job does, or its first packets are dropped as stale.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two data packets for one slot, back to back
     - both are added, in order; the second sees the first's partial
   * - a data packet for a slot right after the packet that completed it
     - stale if it carries the completed round bit, else first of the next round
   * - a data packet just after a ``WORKER_COUNT`` write, header accepted before ``in_ready`` falls
     - decided after the sweep, against the new count
   * - a read among data packets
     - the response counts exactly the packets ahead of the read (counters 0x10 to 0x15, 0x17 and 0x18)
   * - a read that breaks a data packet
     - the framing error of the broken packet is ahead of the read and is counted in the response
   * - a ``COUNTER_CLEAR`` that breaks a data packet
     - the framing error of the broken packet is cleared with the rest
   * - a read and the saturations of a result still in the slices
     - the order is free for counter 0x16 within 20 cycles of the acceptance of the completing packet's last flit; later saturations are counted
   * - a ``COUNTER_CLEAR`` and the saturations of a result still in the slices
     - a ``COUNTER_CLEAR`` within 20 cycles of the acceptance of the completing packet's last flit clears each of the result's saturations or leaves it to be counted after the clear. A saturation in the same cycle as the clear is lost.
   * - a result and a response due in the same cycle
     - cannot happen: each takes its own packet's place in the output order
   * - a data packet broken by ``in_sop``
     - nothing changes but counter 0x15, even if it was from the last worker
   * - a duplicate data packet that breaks
     - counted only as a framing error; the open round is untouched
   * - a data packet for slot ``s``, not from the last worker, accepted just before a ``SLOT_ABORT`` of ``s``
     - added to the open round and lost with it. A packet dropped as stale, duplicate or out of range is counted as before.
   * - a data packet for ``s`` whose header is accepted in the cycle after a ``SLOT_ABORT`` of ``s``
     - the first contribution of a new round, unless stale or out of range
   * - the packet that completes the round of ``s``, accepted just before a ``SLOT_ABORT`` of ``s``
     - the result is sent, and the abort changes nothing but counter 0x18. A restart with that round bit is stale. The result arrives ahead of the response to a read sent after the abort.
   * - a packet of the aborted round that arrives after the ``SLOT_ABORT``
     - taken as a contribution to the new round, or dropped as a duplicate of a restarted packet of its worker
   * - a ``SLOT_ABORT`` of ``s`` that breaks a data packet
     - the broken packet is dropped and counted in 0x15 as before, and the abort then ends the open round of ``s``
   * - a ``SLOT_ABORT`` of ``s`` accepted before a result of ``s`` has reached the result FIFO
     - the result is sent unchanged
   * - a ``SLOT_ABORT`` offered while ``in_ready`` is low for back-pressure
     - held at the pins like any flit, and accepted once the FIFO has drained and ``in_ready`` rises. It then acts as at any other time.
   * - a ``SLOT_ABORT`` accepted in the cycle after an accepted ``WORKER_COUNT`` write, before ``in_ready`` falls
     - counted in 0x18, and the sweep ends every open round anyway
   * - a ``SLOT_ABORT`` just before an accepted ``WORKER_COUNT`` write
     - the same final state as with the abort just after the write
   * - a reset during or just after a ``SLOT_ABORT``
     - every bitmap is swept and 0x18 is 0, whether or not the abort took effect
   * - two ``SLOT_ABORT`` writes back to back, for one slot or two
     - each ends its slot's open round and is counted
   * - a read of 0x18 just after a ``SLOT_ABORT``
     - the response counts the abort
   * - a ``COUNTER_CLEAR`` just after a ``SLOT_ABORT``
     - 0x18 is cleared with the rest
   * - a ``SLOT_ABORT`` just after a ``COUNTER_CLEAR``
     - 0x18 reads 1
   * - a ``SLOT_ABORT`` of ``s`` amid back-to-back data packets for ``s`` and ``s + 1``
     - the round of ``s + 1`` is untouched, and the engine keeps taking one flit per cycle

Back-pressure
-------------

While ``out_ready`` is low the engine stores result and response flits in a
64-entry FIFO. Once it has stored a flit, ``in_ready`` stays low until the
FIFO is empty again. With ``out_ready`` high from then on, that takes at most
``N + 24`` cycles, where ``N`` counts every output flit not yet sent when
``out_ready`` returns, in the FIFO or still on its way to it.

Reset
-----

``rst_n`` is synchronous and active low, and must be low for at least four
cycles. The engine's reset takes effect two cycles after ``rst_n`` is first
low at the pin. ``in_ready`` is low from that cycle on, and ``out_valid``
from the next.
``in_ready`` rises at most 140 cycles after ``rst_n`` rises, once the bitmap
sweep has ended. Open rounds, packets inside the engine, stored results and
counters are lost. A result packet that was partly sent is cut short, and the
next output flit carries ``out_sop``. Ingress drops input flits until one
carries ``in_sop``.

Scan
----

``test_mode`` = 1 selects ``scan_clk`` for every register. With ``scan_en``
= 1, each of the eight chains shifts from ``scan_in[k]`` to ``scan_out[k]`` at
each rising edge of ``scan_clk``. The chains are stitched after placement,
and the RTL ties ``scan_out`` low.
