Reduction engine specification
==============================

The reduction engine sums gradient blocks from up to 64 workers of a
machine-learning training switch. Workers send packets for a slot (0 to
127). When every expected worker has contributed once, the engine sends the
rounded sum of the slot's eight blocks back out. The switch carries eight
engines, one per pipeline quad, so the block is hardened once and placed
eight times. It is built on ASAP7 without the SLVT implant and runs at
900 MHz.

The engine is a strip with a 5:1 aspect ratio between the packet buffer to
the north and the egress scheduler to the south. It has two levels: the top
``reduction_engine`` and four copies of the hardened partition
``reduction_slice``. The ports, flit formats and registers are given in
"Reduction engine interface"; this document describes how the engine works
inside, and derives its sizes.

Levels and memories
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - own cells (synthesized, run 028)
     - SRAMs
   * - top
     - ``reduction_engine``
     - 1
     - 12,000
     - 35,268
     - ``fakeram7_128x64`` (worker bitmaps), 2 x ``fakeram7_64x256`` (result FIFO)
   * - partition
     - ``reduction_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 24,000
     - 24,224
     - 4 x ``fakeram_256x128`` (mantissas), ``fakeram7_256x32`` (exponent and entry state)

The top came out at about three times its estimate. The estimate left out
three parts that the design needs. The packet buffer holds a data packet's
four payload flits (2,112 bits) until its last one has arrived, so that a
broken packet changes nothing. The result FIFO keeps each flit's exponents
and ``out_sop`` in registers beside its SRAMs, 64 entries deep. The four
round stages under the slices each round 32 lanes of 16 bits to INT8 in
two registered steps. These are registers and their multiplexers, about
10,000 flip-flops in all, and the count stays within the size bar of the
locked limits.

That is 23 SRAMs in all. Every SRAM is single-port, with a registered read:
the address is sampled at a rising edge and the data is valid in the
following cycle. Every SRAM sits behind a wrapper in ``rtl/``.

The lanes per slice are the package parameter ``LANES``. A slice holds
``LANES / 8`` mantissa SRAMs, one for each group of eight lanes. ``LANES`` is
32, which is the planned size and the only value that the RTL builds; the
first synthesis (see the run records) put a slice nearest its 24,000-cell
estimate at that value.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - ``func``
   * - ``scan_clk``
     - ``scan_clk`` at the top, ``clk`` at a slice
     - 10 ns
     - ``shift``

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift``, ``test_mode`` is 1 and ``scan_en`` is left free, so that shift and
slow capture are both timed at 10 ns. A clock multiplexer at the top's clock
root, behind the wrapper ``clock_mux``, selects ``scan_clk`` while
``test_mode`` is 1. Only one clock is live in each mode, so the engine has one
clock domain and no crossing.

``test_mode`` and ``scan_en`` drive the multiplexer select and the scan-enable
network straight from their pins and are in no scan chain. A register on
``test_mode`` could power up at 1 and select an idle ``scan_clk``, and case
analysis does not pass through a register. ``test_mode`` changes only while
both clocks are stopped, and a reset follows.

Data flow
---------

A data packet is a header flit and four payload flits, and carries blocks 0 to
7 of one slot. A block is 32 INT8 mantissas with an 8-bit shared exponent.
The engine keeps a partial sum of each block of each open slot in the slices,
and a 64-bit bitmap of the workers that have contributed to each slot in the
top.

.. code-block:: text

   in_* --> input register --> packet buffer --> deal register --+--> slice 0 --> round 0 --+
                    |               |                            +--> slice 2 --> round 2 --+--> half A --+
                    |         slot controller                    +--> slice 1 --> round 1 --+            |
                    |         (bitmap SRAM)                      +--> slice 3 --> round 3 --+--> half B --+
                    |               |                                                                    v
                    +----------- release slots --> header delay line ---------------------------> merge --> result FIFO --> output register --> out_*

Ingress
~~~~~~~

Every flit is captured at the pins by the input register before any logic.
Ingress parses the header and keeps the four payload flits of a data packet in
the packet buffer until the fourth one has arrived. Only a complete packet
changes any state. A packet that is cut short by a flit with ``in_sop``
therefore changes no round; it is dropped whole and counted as a framing
error. This costs four cycles of latency and 2,112 bits of buffer, and avoids
sending a result that was already partly on its way out when its packet
broke.

Block ``b`` of a packet (``b = 2k`` for block A of payload flit ``k``,
``b = 2k + 1`` for block B) goes to slice ``b mod 4``, entry
``2 * slot + b / 4``. Block A therefore always goes to slice 0 or 2, and
block B to slice 1 or 3.

Framing follows a small state machine:

.. list-table::
   :header-rows: 1

   * - state
     - flit without ``in_sop``
     - flit with ``in_sop``
   * - skip (after reset, after an unknown type)
     - dropped
     - parsed as a header
   * - header
     - dropped, framing error, go to skip
     - parsed as a header
   * - payload ``k`` (0 to 3)
     - stored as payload flit ``k``
     - buffered packet dropped, framing error, flit parsed as a header

A header of an unknown type is counted and sends ingress to the skip state.
A configuration write or a read is a single flit, and ingress then expects a
header again.

Slot controller
~~~~~~~~~~~~~~~

The slot controller keeps each slot's worker bitmap in the 128x64 SRAM, and
each slot's last completed round (a round bit and a valid bit) in registers.
It reads the slot's bitmap when payload flit 0 of a data packet is in the
input register, and registers its decision one cycle later. The decision is
held until the packet completes or breaks. Nothing else can change that
bitmap in between, because packets arrive one after another and a sweep runs
only between packets.

The decision, in this order of priority:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - action
   * - stale
     - the slot's last completed round is valid and equals the header's round bit
     - dropped, stale counter
   * - out of range
     - worker ``>=`` worker count
     - dropped, out-of-range counter
   * - duplicate
     - the worker's bit is already set
     - dropped, duplicate counter
   * - accepted
     - otherwise
     - dealt to the slices, accepted counter

An accepted packet is ``first`` when the bitmap is empty, and ``last`` when
the bitmap with the worker's bit set holds every worker below the worker
count. The bitmap is written back in the cycle after the packet completes,
cleared if the packet was ``last``. A ``last`` packet also records its round
bit as the slot's last completed round, and counts one result.

The round bit separates two uses of one slot. Without it, a retransmission
that arrives after its round has completed would be taken as the first
contribution to the next round, and the worker's real contribution would
then be dropped as a duplicate. Workers toggle the bit each time a slot is
reused.

After reset, and after every accepted write of the worker count, the
controller sweeps all 128 bitmaps to zero (128 cycles) and clears every
slot's last completed round. ``in_ready`` is low during the sweep. A header
accepted in the cycle after a worker-count write, before ``in_ready`` has
fallen, waits in the packet buffer; its decision is made after the sweep,
against the new count.

Release
~~~~~~~

A complete packet leaves the packet buffer as release slots in consecutive
cycles of the deal register: a data packet as a header slot and four payload
slots, starting in the cycle after its last payload flit is in the input
register; a configuration write or read as a single slot, five cycles after it
is in the input register. With back-to-back input every flit therefore leaves exactly five
cycles after the input register captured it, and two packets' slots never
overlap. A data packet's payload slots of an accepted packet carry its blocks
through the deal register to the slices; the other slots carry nothing to the
slices.

Every release slot yields at most one output flit, a fixed ten cycles after
the slot is in the deal register, at the merge stage: the result header in the
header slot of a ``last`` packet, the result payload flits in its payload
slots, and a read response in a read's slot. The header and response fields
travel down a header delay line of that depth beside the slices. Output flits
are therefore in the order of their packets by construction, and never two in
one cycle.

Slice
~~~~~

A slice takes at most one block every two cycles, because the two blocks of
a payload flit go to different slices and consecutive payload flits go to
different slice pairs. No stage ever stalls, and flow control is only at
ingress.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - input register at the slice pins; SRAM read of the entry (mantissa and state SRAMs together); zero-block detect, with the block's exponent registered for R1
   * - R1
     - read data; forward select (result register or SRAM); exponent compare and shift amounts, replicated for each group of 8 lanes
   * - A1
     - align shift of both operands
   * - A2
     - 17-bit add in each lane
   * - N1
     - sign-change vector of each lane (bit ``j`` is ``s[j+1] xor s[j]``), ORed over the lanes; one leading-one detect gives the block shift
   * - N2
     - renormalize shift, exponent and saturation; result register

The result register feeds the SRAM write, the forward path and, for a
``last`` block, the slice outputs.

A read has priority at the single-port SRAMs. A write that meets a read waits
one cycle in the write-hold register. It always drains in the next cycle,
because reads are at least two cycles apart.

An entry is visited again at least five cycles later (a data packet's five
release slots). If the S0 of the later visit is at cycle ``t + 5`` or later
for an earlier visit in S0 at cycle ``t``, the earlier result is in the result
register in the later visit's R1, or already in the SRAM. R1 takes the result
register when its entry address matches, and the SRAM data otherwise. A
``first`` block ignores both and starts from zero.

The write-hold register needs no forward path. It is full only in the cycle
after a collision, and in that cycle the result register still holds the same
partial, because the next result is at least two cycles behind. The Murphi
model of the pipeline (see Model checking) shows this in every reachable
state.

Egress
~~~~~~

A round stage under each slice rounds the 16-bit lanes of a ``last`` block to
INT8 in two cycles. The results of slices 0 and 2 merge into half A of the
output flit, and those of slices 1 and 3 into half B. A slice pair never
emits in the same cycle. The merge stage joins the halves, or takes a header
or response from the header delay line.

The result FIFO holds 64 flits: each half's 256 mantissa bits (or header
bits) in its own 64x256 SRAM, and the two exponents and ``out_sop`` in
registers beside them. A flit passes straight from the merge stage to the
output register when the FIFO is empty (its SRAMs, the skid register and
reads in flight) and the output register can advance (it is empty, or
``out_ready`` is high). A flit must never pass one that is still in the skid
register. Otherwise it is written to the
FIFO. A write has priority over a read, since an arriving flit cannot wait.
Reads land in a two-entry skid register ahead of the output register, so that
the FIFO drains at one flit per cycle in every cycle without a write.

Each flit uses both SRAMs, so the single-port SRAMs cannot take a write and a
read in one cycle. Once anything has been written to the FIFO, ingress holds
``in_ready`` low until the FIFO (SRAMs, skid register and reads in flight) is
empty again, and the bypass then resumes at full rate. While ``in_ready`` is
low, the flits already inside still arrive and are written. The worst case
in flight, when the first write happens, is 20 flits (five in the packet
buffer, four release slots still to come and eleven between the deal register
and the FIFO), so the 64 entries never fill. Every flit that still arrives
takes a write cycle of the SRAMs in which no read can be made, so the bound
on the drain in the interface (Back-pressure) counts the flits still on
their way to the FIFO as well as those in it.

``out_ready`` drives the output register's enable and the FIFO's read
advance directly. A registered ready could not hold a flit in the cycle in
which the scheduler refuses it. After its 500 ps budget and the 30 ps setup
uncertainty, 581 ps of the cycle remain, less the clock derates (about 60 ps
at SS with the top's tree) and the capture register's setup time.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers and the eight 32-bit counters are listed in the
interface specification. A write takes effect, and a read samples its value,
in the cycle in which the packet is in the input register. Every counter is
updated at that point in the stream, so a read response counts exactly the
packets ahead of it, except the exponent saturations. Those are counted as
each result block leaves its round stage, ten cycles or more after its
packet completed.

Per-slot abort
--------------

The switch's job-recovery software must be able to end one slot's open
round when a worker of that job fails, and leave the other 127 slots alone.
In release 1.1 only a write of the worker count ends a round, and it ends
the open round of every slot. Release 1.2 adds the write-only register
``SLOT_ABORT`` (0x02) and the counter ``ABORTS`` (0x18), both given in
"Reduction engine interface". The abort came as a change after release
1.1, and this section was its plan.

Two behaviours of release 1.1 change. In release 1.1 a write to 0x02 goes
to an unused address and changes nothing, and a read of 0x18 returns 0. In
release 1.2 the write ends the open round of the slot in bits [6:0] of its
value and counts in 0x18, and the read returns ``ABORTS``.

Operation
~~~~~~~~~

A configuration write to ``SLOT_ABORT`` carries the slot in bits [6:0] of
its value. The slot controller writes zero to that slot's bitmap, which
ends the open round without a result. The contributions so far are lost,
and the next accepted data packet for the slot is ``first`` and opens a new
round. The other slots, the worker count and every counter except
``ABORTS`` keep their values. ``ABORTS`` counts every accepted write to
0x02. An abort of a slot that has no open round changes nothing else.

The slices are not changed. The aborted round's partials stay in their
SRAMs, but the next data packet for the slot finds the bitmap empty, so it
is ``first`` and every slice ignores the stored partial, as at the start of
any round. A block of the aborted round that is still in a slice is no
different from the last block of a completed round. The new round's first
visit to that entry comes at least five cycles later, and ``first`` makes
R1 ignore both the SRAM and the result register. The ``first`` block also
clears the saturation flag, and the new round inherits no saturation from
the aborted one. The aborted round sends no result and never counts in
``SATURATIONS``.

The abort leaves the slot's last completed round (its valid bit and round
bit) as it is. Every packet of the aborted round was accepted against that
record, so the aborted round's bit differs from the recorded one, or no
round has completed since the last sweep. Keeping the record gives three
outcomes:

- A restart of the aborted round, with the aborted round's bit, is
  accepted. The abort does not count as a reuse of the slot, so the workers
  do not toggle the bit for the restart.
- A late retransmission of the round completed before the aborted one is
  still dropped as stale, but only until the restarted round completes.
  That completion records the restarted round's bit, and the retransmission
  would then open the next round. This is release 1.1's window for
  retransmissions, counted from the restart, since the aborted attempt
  never completed.
- A data packet of the aborted round that was sent before the abort but
  arrives after it carries the same round bit as a restart. The engine
  cannot tell the two apart and adds the late packet to the new round.

Clearing the record instead would let that late retransmission open the
new round, and recording the aborted round as completed would drop the
restart as stale.

The third outcome is a requirement on the switch. Before it writes the
abort, the recovery software must fence the failed worker's path into the
engine, and every other path of the job, and drain them, so that no packet
of the aborted round is still on its way. The engine has no means of its
own to catch such a packet, and release 1.2 adds none.

For example, with a worker count of 4, slot 9 has completed a round with
round bit 0, and workers 0 and 2 have contributed to the next round with
round bit 1. Worker 3's host fails. The software fences and drains the
job's paths and writes 9 to ``SLOT_ABORT``. Slot 9's bitmap is now empty
and its last completed round is still bit 0. The workers restart with round
bit 1, and worker 0's packet is the first of the new round. A
retransmission of the round with bit 0 that arrives late is dropped as
stale until the restarted round completes.

Restarting a round
~~~~~~~~~~~~~~~~~~

An abort can meet the completion of its round. If the last worker's packet
is accepted before the abort, the round completes and its result is sent.
The abort then ends the next round of the slot if a worker has already
opened it, and otherwise finds no open round. A restart with the completed
round's bit would be dropped as stale, and the abort alone does not show
the software which of these happened. No register is added for this,
because the output order already tells. Output flits leave in the order of
their input packets, so every result of a round completed by a packet
accepted before the abort leaves ahead of the response to any read sent
after the abort.

The software therefore writes the abort and then a read, of ``ABORTS`` for
example. The workers then send their packets again by the recovery rule of
the interface (Registers), which takes the round bit from the last result
of the slot ahead of the read's response.

Nothing but a ``WORKER_COUNT`` write or a reset forgets a slot's last
completed round, and both act on every slot. A single slot therefore cannot
drop its record, and a new job on a slot must start with the round bit after
that of the slot's last result, as a continuing job does. A new job that
started with the recorded bit would have its first packets dropped as
stale. Release 1.2 keeps this limit, because lifting it would change the
protocol beyond the abort.

Cycles
~~~~~~

Let ``t`` be the cycle in which the abort is in the input register. Ingress
already decodes ``header_write``, ``register_address`` and
``register_value`` in that cycle for every write, and release 1.2 takes
these three signals into the slot controller as well. At the end of ``t``
the controller registers ``abort_pending`` (set when ``header_write`` is
high and ``register_address`` is 0x02, reset to 0) and ``abort_slot``
(``register_value``). In cycle ``t + 1`` it writes zero to the bitmap of
``abort_slot``. ``ABORTS`` counts in cycle ``t``, at the write's place in
the stream like the other counters.

The bitmap SRAM's controls become:

.. code-block:: text

   abort_write    = abort_pending && !sweep_busy
   bitmap_write   = sweep_busy || write_back || abort_write
   bitmap_enable  = bitmap_write || bitmap_read
   bitmap_address = abort_write ? abort_slot : (sweep_busy ? sweep_index : header_slot)
   bitmap_data    = (sweep_busy || abort_write) ? 0 : next_bitmap

The SRAM samples its controls, address and write data at the rising edge
that ends the cycle in which they are driven, and read data is valid in the
next cycle. A data packet's read is asserted while its payload flit 0 is
in the input register, at the address ``header_slot``, which the
controller registered from the packet's header. Its write-back is asserted
in the cycle after payload flit 3.

For example, worker 0 has contributed to slot 9's open round. A data packet
P from worker 2 for slot 9, an abort of slot 9 and a data packet Q from
worker 0 for slot 9 then arrive back to back and use the SRAM as follows:

.. list-table::
   :header-rows: 1

   * - cycle
     - input register
     - bitmap SRAM
   * - ``t - 4``
     - payload flit 0 of P
     - read of slot 9, which holds worker 0
   * - ``t - 1``
     - payload flit 3 of P
     - idle
   * - ``t``
     - abort of slot 9
     - write-back of P, workers 0 and 2
   * - ``t + 1``
     - header of Q
     - zero written to slot 9
   * - ``t + 2``
     - payload flit 0 of Q
     - read of slot 9, which is empty, so Q is ``first``

The zero is in the SRAM from the edge that ends ``t + 1``, and Q's read
address is sampled one edge later. There is no bypass around the SRAM,
and none is needed, because every write, the write-back included, is in
the SRAM at the end of its own cycle, before any later read samples its
address. The architecture plan had a read at the header and a bypass from
the write-back register, and both would fail here. A bypass would hand Q the write-back of P (workers 0 and 2) in place
of the zero, so Q would be dropped as a duplicate and the restarted round
would add onto the aborted partial. A read at Q's header would sample its
address at the edge of the zero write.

The SRAM has a single port, and in release 1.1 it has three users: the read
while payload flit 0 of a data packet is in the input register, the
write-back in the cycle after payload flit 3, and the sweep. Cycle ``t + 1``
is never taken by the first two. A read in ``t + 1`` would need payload
flit 0 in the input register at ``t + 1``, but after a write ingress
expects a header. A write-back in ``t + 1`` would need payload flit 3 at
``t``, where the abort is. The nearest uses are therefore the write-back at
``t``, when the abort directly follows a packet, and the read at ``t + 2``,
when a data header directly follows the abort. The write-back lands before
the zero, and the read sees the zero. The abort is itself a packet, so it
can never fall between a packet's read and its write-back. A packet that it
breaks has no write-back.

During a sweep the abort writes nothing. The sweep writes in every one of
its cycles, and it clears every bitmap while no data packet is decided, so
the abort's zero would add nothing. ``sweep_busy`` can be high in ``t + 1``
only for an abort accepted in the cycle after an accepted ``WORKER_COUNT``
write (the one flit that can follow such a write before ``in_ready``
falls), or when a reset takes effect at ``t``, which clears
``abort_pending``.

``ABORTS`` is a ninth counter in ``config_counters``, 32 bits wide, and
wraps. It counts at ``t`` on the same decode as ``abort_pending``
(``header_write && register_address == 0x02``), and it is cleared by
``COUNTER_CLEAR`` and by reset. A read of 0x18 returns its count. The read
value of 0x10 to 0x17 adds the increment of the read's own cycle, but a read
and an abort are both headers, so ``ABORTS`` never counts in a read's cycle
and nothing is added.

The abort adds these registers:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - module
   * - ``abort_pending``
     - 1
     - ``slot_controller``
   * - ``abort_slot``
     - 7
     - ``slot_controller``
   * - ``ABORTS`` count
     - 32
     - ``config_counters``
   * - total
     - 40
     -

The ``in_ready`` equation does not change. The abort itself never lowers
``in_ready``, so it costs the input stream no cycle, but ``in_ready`` can
still be low around an abort for back-pressure, a reset or a sweep, as in
release 1.1.

Where an abort meets other traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In these cases the abort is for slot ``s`` and is in the input register at
cycle ``t``.

.. list-table::
   :header-rows: 1

   * - case
     - inside the engine, and outcome
   * - a data packet for ``s`` accepted just before the abort, not from the last worker
     - Its write-back at ``t`` sets the worker's bit and the zero at ``t + 1``
       clears it. The packet is added to the open round and lost with it. A
       packet dropped as stale, duplicate or out of range has no
       write-back and is counted as in release 1.1.
   * - a data packet for ``s`` with its header at ``t + 1``
     - Its read at ``t + 2`` finds the bitmap empty, so it is the first
       contribution of a new round unless it is stale or out of range. The
       slices load it as a new partial.
   * - the packet that completes ``s``'s round, just before the abort
     - Its write-back at ``t`` clears the bitmap and records its round bit,
       and the result is sent. The zero at ``t + 1`` changes nothing, so only
       ``ABORTS`` counts. A restart with that round bit is stale. The
       software tells this case by the result ahead of its read (Restarting
       a round).
   * - a late packet of the aborted round, after the abort
     - It is taken as a contribution to the new round, or dropped as a
       duplicate of a restarted packet. The recovery software's fence and
       drain must keep it out.
   * - an abort that breaks a data packet (``in_sop`` where a payload flit was expected)
     - The broken packet is dropped with a framing error at ``t`` and has no
       write-back, as in release 1.1. The zero at ``t + 1`` then ends ``s``'s
       open round.
   * - an abort accepted before a result of ``s`` reaches the result FIFO
     - The result has left the slot controller and is sent unchanged, from
       the FIFO or past it.
   * - an abort offered while ``in_ready`` is low for back-pressure
     - The abort waits at the pins like any flit. Once the FIFO holds a flit,
       ``in_ready`` stays low until it is empty, so the abort is accepted
       after the FIFO has drained and then acts as at any other time.
   * - an abort accepted in the cycle after an accepted ``WORKER_COUNT`` write
     - ``sweep_busy`` is high at ``t + 1``, so nothing is written. The abort
       is counted, and the sweep ends every open round anyway.
   * - an abort just before an accepted ``WORKER_COUNT`` write
     - The zero is written at ``t + 1`` and the sweep starts at ``t + 2``.
       The final state is that of the abort just after the write.
   * - a reset during or just after the abort
     - Reset clears ``abort_pending`` and ``ABORTS``, and the sweep clears
       every bitmap, whether or not the zero was written.
   * - two aborts back to back, for one slot or two
     - The second is in the input register at ``t + 1`` and writes at
       ``t + 2``, which is free for the same reason. Each acts and counts.
   * - a read of 0x18 just after the abort
     - The abort counted at ``t``, so the response includes it.
   * - a ``COUNTER_CLEAR`` just after the abort, or an abort just after a clear
     - The clear at ``t + 1`` sets ``ABORTS`` to 0. An abort in the cycle
       after a clear counts 1.
   * - an abort of ``s`` amid back-to-back data packets for ``s`` and ``s + 1``
     - Only ``s``'s bitmap is written, and ``in_ready`` stays high. The round
       of ``s + 1`` is untouched, and one flit per cycle is kept.

Delivery
~~~~~~~~

Release 1.2 delivered the abort as a functional ECO on release 1.1's routed
top (commit 65ce189). Release 1.1's sources stayed as they were, the RTL,
reference model and testbench changes were patches applied to a copy, and
a script built the new logic from cells on the routed database by the
names of released registers and SRAM pins. That commit's specification
gives the ECO's stages, its goals and its sign-off configuration, and
runs 031 and 032 record its trials and its clean build.

Release 2.0 is a base-layer respin, and the abort is part of its RTL. The
patches of release 1.2 were applied to ``rtl/``, ``model/`` and ``tb/``
exactly as they were, so the logic is the one that the 1.2 ECO was proved
equivalent to, and the flow synthesizes and lays it out with the rest. It
is the only RTL change after the first freeze. The top's synthesized cells
rise from 35,268 to 35,332.

The abort enters the slot protocol's Murphi model, and ``make model``
checks that model twice, as release 1.1 with the abort off and with it on.
The slice pipeline model is unchanged, because the slices are unchanged. A
restarted round enters them with ``first`` set, which that model already
has (see Model checking).

Arithmetic
----------

A stored partial is ``LANES`` signed 16-bit mantissas ``p`` and an 8-bit
exponent ``e``, with a sticky saturation flag. Lane ``i`` stands for
``p[i] * 2^(e - 8)``. An incoming block is ``m[i]`` (signed INT8) with
exponent ``eb`` and stands for ``m[i] * 2^eb``. One accumulation step is:

1. Zero. An incoming all-zero block is given exponent 0. A ``first`` block
   starts from a partial of zeros at exponent 0, with the flag clear.
2. Align. ``e_max = max(e, eb)``. The incoming block enters as
   ``m[i] * 256``. Each operand is shifted right arithmetically by
   ``e_max`` minus its exponent, truncating. A difference of 15 or more leaves
   only sign bits.
3. Add. ``s[i]`` is the 17-bit sum.
4. Renormalize, one shift for the whole block:

   - If any lane needs 17 bits and ``e_max`` is below 255, every lane is
     shifted right by one (arithmetic, truncating) and the exponent is
     ``e_max + 1``.
   - If any lane needs 17 bits and ``e_max`` is 255, each lane is clamped to
     -32768..32767, the exponent stays 255 and the saturation flag is set.
   - If every lane is zero, the partial is zero with exponent 0.
   - Otherwise ``r`` is the fewest redundant sign bits of any lane (15 when
     every lane is 0 or -1). Every lane is shifted left by ``k = min(r, e_max)``
     and the exponent is ``e_max - k``. A partial near exponent 0 stays
     unnormalized rather than being scaled.

A zero operand never sets the alignment, since zero has exponent 0 and
``max`` ignores it. The saturation flag is sticky until the next ``first``.

With equal exponents, 64 INT8 contributions need ``8 + log2(64) = 14`` bits,
so the 16-bit lanes hold such a sum exactly with two bits of margin for
alignment. That is the data range of fixed-point accumulation argued in
"Ultra-Low Accumulation Precision Inference with Block Floating Point
Arithmetic" (Section 4.1).

Worked example: worker count 2; worker 0 sends 100 in every lane at exponent
10, worker 1 sends 3 in lane 0 and 0 elsewhere at exponent 12. The first
contribution loads 25,600 (``0x6400``) at exponent 10; it has no redundant
sign bit and is stored as it is. The second aligns to exponent 12: the
partial becomes 6,400 and the incoming lane 0 is 768. Lane 0 sums to 7,168
(``0x1C00``) and the others to 6,400 (``0x1900``). Both have two redundant
sign bits, so every lane is shifted left by two: 28,672 and 25,600 at exponent
10.

Rounding at egress, for each lane:

- If ``e`` is 255, ``q[i]`` is ``p[i] / 256`` rounded to nearest even and
  clamped to 127. The exponent stays 255.
- Otherwise ``q[i]`` is ``p[i] / 256`` rounded to nearest even. If any lane's
  ``q`` exceeds 127, every lane is rounded instead from ``p[i] / 512`` and the
  exponent is ``e + 1``.

Continuing the example, 28,672 / 256 = 112 and 25,600 / 256 = 100, at
exponent 10: lane 0 stands for 112 * 2^10 = 100 * 2^10 + 3 * 2^12. The
result is exact.

Reset
-----

``rst_n`` is synchronous and active low. It is captured at the west edge by
a pin register and pipelined one register deeper to the center column and to
each slice, where a slice's own input register for it is a third stage. The
engine has one clock domain, so its reset is the reset of that domain alone,
while the packet buffer and the egress scheduler go on running.

The reset takes effect in the center column two cycles after ``rst_n`` is
first low at the pin, and in the slices one cycle later. From that cycle
until the sweep has ended, ``in_ready`` is low. A flit accepted before the
reset takes effect is lost with every other packet inside the engine.

Reset clears only control registers: ingress goes to the skip state and drops
the packet buffer, the slices' stage valid bits clear, the FIFO empties,
``out_valid`` falls, the counters clear, the worker count returns to 64, and
the sweep starts. The sweep takes 128 cycles, and ``in_ready`` rises at most
140 cycles after ``rst_n`` rises at the pin. A result packet that was partly sent
is cut short, and the next output flit carries ``out_sop``. A packet that the
packet buffer was sending is dropped, and ingress waits for ``in_sop``.

Latency
-------

From the cycle in which the last worker's last payload flit is accepted at the
pins to the cycle in which the corresponding result flit is valid at
``out_data``, without contention:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - input register
     - 1
   * - release of payload slot 3 into the deal register (four slots behind the header slot)
     - 5
   * - slice (S0 to N2, the result register holding the sum)
     - 7
   * - round stage
     - 2
   * - merge
     - 1
   * - output register, through the FIFO's bypass
     - 1
   * - total
     - 17

The limit is 18. The result header leaves four cycles before that flit.

Floorplan
---------

The first outline is derived from the planned cell counts and is re-derived
from the placed scan netlist, since utilization is judged on the final routed
database.

Slice: the five SRAMs take 4 x (16.72 x 84.0) + 8.36 x 42.0 = 5,969 um2. The
planned 24,000 cells at about 0.15 um2 each are about 3,600 um2. At 53%
utilization the core is (5,969 + 3,600) / 0.53 = 18,000 um2, about 161 x
112 um. The SRAMs stand upright, pins facing the lanes they hold. Lane group
``g`` (lanes ``8g`` to ``8g + 7``) is held in mantissa SRAM ``g``. SRAMs 0
and 1 face each other around lanes 0 to 15, and SRAMs 2 and 3 around lanes 16
to 31. The state SRAM, the exponent logic and the lane OR and leading-one
detect sit in the middle. Inputs enter on the north edge; outputs, clock,
reset and scan are on the south edge. Signals route on M1 to M6.

The flow solves the outline from the scan netlist's cell area (3,427 um2)
with an allowance for growth to routing, for 53% and the top's 5:1 strip.
With 16% allowed it gave a slice die of about 164 x 119 um and a top die of
785.70 x 157.14 um (run 005), but the routed slice of run 012 grew 10% and
came out at 51.7%. At 53% its cells and macros (9,819 um2) need a core of
about 18,530 um2, 2.5% less than the 18,996 um2 it had, so the allowance is
now the measured 10%.

Top: about 760 x 152 um in the first outline. From west to east: a margin for the west-edge pins
and the clock multiplexer, slice 0, a channel of at most 12 um, slice 2, the
center column (about 90 um), slice 1, a channel, slice 3. Half A stays in the
west half and half B in the east half. The center column holds ingress, the
packet buffer, the slot controller and its SRAM in its north part, and the
result FIFO SRAMs, the header delay line, the output register and the
counters in its south part. A north band (about 16 um) carries the dealt
blocks west and east; a south band (about 22 um) holds the round stages and
carries the rounded halves back. ``in_*`` pins sit on the north edge over the
center column and ``out_*`` pins on the south edge under it. Signals route on
M1 to M7; M8 and M9 carry power.

As built (run 028's final databases), the die is 780.300 x 156.060 um,
5.0:1, and a slice is 162.432 x 117.720 um. The slices stand upright (R0)
on one row band, 21.6 um above the south edge:

.. list-table::
   :header-rows: 1

   * - part
     - x (um)
     - width (um)
   * - west margin
     - 0 to 18.144
     - 18.144
   * - slice 0
     - 18.144 to 180.576
     - 162.432
   * - channel
     - 180.576 to 188.352
     - 7.776
   * - slice 2
     - 188.352 to 350.784
     - 162.432
   * - center column
     - 350.784 to 446.688
     - 95.904
   * - slice 1
     - 446.688 to 609.120
     - 162.432
   * - channel
     - 609.120 to 616.896
     - 7.776
   * - slice 3
     - 616.896 to 779.328
     - 162.432

The south band under the slices is 21.6 um high and the north band over
them 16.74 um. The result FIFO's SRAMs stand in the south part of the
center column (x 352.8 to 444.7 um, y 21.6 to 68.4 um), facing each other,
and the bitmap SRAM in its north-east corner (y 116.6 to 138.2 um).
The center column came out 6 um wider than planned because the slices'
width is solved for 53% and the strip for 5:1, and the column takes what
is left.

Clock, reset and scan
---------------------

The clock enters at the west edge, passes the clock multiplexer and runs east
as a trunk in the south band, feeding each slice's clock pin and the center
column. Each slice builds its own tree. The top balances the slices' clock
pin latency against its own registers. SRAM clock pins hang on the register
tree, not on a separate macro tree.

Top clock tree
~~~~~~~~~~~~~~

The top's registers lie in eleven zones: the west margin, the south band
under each slice, the north band over each slice, and the south and north
parts of the center column. A slice's zones reach to the middle of the
channels beside it, so a register in a channel belongs to its nearer
slice's zone. Every port budget is counted from the mean
clock arrival at our registers, and a register's clock path takes the 5%
derate over all of its length below the last point that it shares with the
reference register. Each picosecond of insertion therefore costs about 0.1
ps of setup at SS on every port path, and asks about 0.07 ps more hold delay
at FF. The tree is built for the shortest insertion that reaches the
farthest zone and the slices' registers at one time.

The first trunk (runs 016 to 022) grew the builder's tree from one fork
under the center column to all 101 clock gates, whose registers were spread
along the strip, and padded every gate's group up to the latest one. Its
registers arrived at about 1,086 to 1,183 ps at SS and 740 ps at FF.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
     - length (um)
   * - feeder
     - multiplexer at the ``clk`` pin
     - fork under the center column, in the south band
     - about 450
   * - side branches
     - fork
     - the channel between slices 0 and 2, and between 1 and 3
     - about 215
   * - south taps and slice pins
     - channel foot
     - the south band under each slice, and each slice's clock pin
     - about 85
   * - north taps
     - channel foot, up the channel
     - the north band over each slice
     - about 210
   * - west tap
     - west channel foot
     - the west margin
     - about 175
   * - center taps
     - fork
     - center column south, and north over the column
     - 0 and about 125

Every part is a chain of BUFx12 (LVT) buffers, placed by the trunk script
at most 120 um apart along its path, on clock nets routed on M4 to M7 with a
non-default rule of double spacing. At double width as well, the detailed
router could not clear the wide wires' Rect Only and spacing violations on
M2, M4 and M5 (run 023), so the wires keep their normal width. The router
has no layer range for single nets, so the east-west runs take M4 or M6. On M4 (20.3 ohm and
0.189 fF per um) the wire alone takes 0.38 RC, 21 ps over 120 um, and the
buffer about 20 to 25 ps more. That spacing is near the best for a BUFx12 on
M4, and longer on M6. Buffers stand only in the bands, the channels and the
center column, never over a slice. Every tap has the same number of buffers
below the fork, so the taps differ only by their wires. At about 45 ps a
stage the taps arrive at about 380 ps, eight stages and the multiplexer from
the pin, and the slice pins, seven stages, at about 340 ps. The stage delay
is taken from the tree stage's own report before the pads are sized.

Each tap drives its zone's own tree, which the builder grows from the tap
net alone, so no zone's tree crosses the strip. A clock gate whose registers
lie in several zones is first cloned, one copy for each zone, with the same
enable and test-enable nets, placed at the middle of that zone's registers
and given those registers. The gate's function is unchanged, so the
netlist stays equivalent to the RTL, and each gate's tree spans at most one
zone (about 165 x 22 um in a band). SRAM clock pins get a buffer beside the
pin on their zone's tree.

The slices' registers arrive at their pin's arrival plus the slice's own
tree (the middle of its model's clock tree path, 249 ps at SS in run 020).
The zones' trees are shorter than that, so each group of registers (the
registers below one gate, or below one first buffer of a zone's tree) is
brought up to the mean arrival of the slices' registers. The part that a
zone's groups share is one chain of BUFx4 pads ahead of the zone's last tap
buffer, sized to the zone's latest group, so that two groups of a zone share
their clock path down to the tap and only the rest takes the derate apart.
Each group is then trimmed by a pad or two ahead of its gate. Only where the top's latest group is later than the slices' registers
are the slice branches padded instead, with pairs of inverters, which keep
both edges together at the slice pins, where the lockup latches launch on
the falling edge.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - first trunk (run 020, placement wires)
     - plan
     - built (run 023, global route wires)
   * - slice clock pins (ps)
     - 835
     - about 340
     - 502 to 562
   * - slice registers (ps)
     - 1,084
     - about 590
     - 756 to 816
   * - top registers, mean (ps)
     - 1,086
     - about 590
     - 749
   * - top registers, spread of group means (ps)
     - not measured
     - within 20
     - 49
   * - setup lost on a port path to the derates (ps)
     - about 110
     - about 60
     - about 75

The built tree reaches about two thirds of the first trunk's insertion, not
half. Its stages took 50 to 60 ps each on the estimated wire, against the
plan's 45, and the slices' pins are seven stages from ``clk``, so the slices'
registers, at their pin plus 254 ps, set the arrival that everything is
padded to. Group means that were within 30 ps on placement wires spread to
49 ps on the global route's, and one slice (``u_slice1``) was padded 67 ps
late by a fault in the balancing script that run 023 found. The figures at
FF are in the run record.

The pads are cells and a third of each trunk stage is wire, which scales
less between corners, so the balance is reported at SS and at FF, with the
same aim of 20 ps between group means at both.

The tree stage pads on wires estimated from placement. On the global
route's wires the trunk, on M4 at about its Manhattan length, came out 7 to
10% slower and the zones' trees slower still, so that group means within 30
ps at the tree stage spread over 125 ps at SS (run 023c). The global route
stage therefore measures every group again on its own wires, takes pads out
of late zones and groups and puts them into early ones, and routes the
changed nets again, in two rounds. Once, on run 023c's tree, this brought
the spread to 40 ps. Paths from the center column
into the slices get their hold delay from repair at FF.

The balance takes pads out in the order of their names and sets the
estimator up again after each round, and the stage writes the top before
the incremental round of its repairs ends. A stage of its own
(``flow/guides.tcl``) then lays every net's guides with one full global
route in a new process, and the detailed router takes those. Both keep the
database a function of the netlist and placement alone, where the
incremental round's guides and orders that followed addresses had
differed from build to build (runs 032 and 033).

The global route's estimate is itself off on the trunk. It gives each wire
the capacitance of a wire at normal spacing, and the trunk runs at double
spacing. On run 023c's routed top, a 131 um trunk stage had 22.6 fF on the
estimate against 11.8 fF extracted, and 115 um stages took 72 to 74 ps at
SS on the estimate against 48 to 52 ps extracted, while the pads and the
zones' short nets agreed within 3 ps. The registers' arrival at SS came out
96 to 184 ps later on the estimate than extracted, the more the farther
the register is from the fork (the comparison is in run 024's record). A
balance on the estimate therefore leaves the far zones early once
extracted, and the repairs at global route count on skew that the
extraction does not bear out: the ingress path from ``release_index`` into
``deal_block``, the top's critical path, had 89 ps of skew in its favour on
the estimate and 42 ps extracted. The balance therefore measures with the
clock layers' capacitance at 0.7 of the platform's figure, which brought
the estimate within 8 to 56 ps of the extraction on the same database, and
the repairs after it take the platform's figure again.

Built so in release 1.0 (run 024), the tree gave the top's registers a
mean arrival of 763 ps at SS, 589 ps at TT and 487 ps at FF in sign-off,
with port registers within 41.7 ps of the mean (bar 55.6 ps) and clock
slew at most 55.3 ps at TT; every port path met setup at SS and hold at
FF in both modes. The tree stage's own target came out at 846.8 ps on
placement wires (run 023b: 714.6 ps), with the slices' branches 125 ps
later before any pad, and the balance at global route took 115 pads out
again; the cause of the later branches is not yet read. Release 1.1
(run 028, a clean checkout) gave a mean arrival of 810 ps at SS, 627 ps
at TT and 519 ps at FF, port registers within 37.9 ps of the mean and
clock slew at most 56.5 ps at TT, with the 147 groups' means within 51 ps
of each other at SS.

Clock slew at a register pin must stay within 60 ps at TT. The builder's
leaves hold at most 20 registers within 30 um, and the tree stage splits
every leaf whose registers span more than 60 um, as the ECO does, so that
the limit holds before routing. A leaf buffer can still sit at a branch
point well away from its registers: in run 027 two leaves of the merge
gate had their buffers 35 and 38 um from registers lying within 12 um of
each other, and 22 clock pins reached 65.0 ps at TT. The top's ECO
therefore moves a leaf buffer that is more than 30 um from the centre of
its registers to that centre, with its dummy loads (seven leaves on the
routed top in runs 027 and 028). Run 028 signed off with no clock pin over
the limit.

The chip team balances its own clock against the engine's insertion delay.
The integration notes give the latency from ``clk`` and ``scan_clk`` to the
registers at SS, TT and FF (shortest, mean and longest). Each corner's
timing model carries the shortest and longest clock tree path too. At the
top, ``write_timing_model`` stops that path at the slices' clock pins, so
the flow writes both figures again from the registers' arrivals (run 028b:
462.6 to 595.8 ps at FF, where run 028's models read 486.9 and 394.8 ps).

Timing across the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow and sign-off time the slices through their timing models,
and the project's flat timing of both netlists checks the two together.
A model gives one figure per arc, taken at an ideal input edge. In run 024
it read the reset path from ``core_rst_n_reg`` into slice 0 49.5 ps better
than the flat netlist, where the top drove the slice's ``rst_n`` pin with a
103 ps edge into the slice's 157 ps input hold cell (flat setup -34.7 ps at
SS). The top's repair stages therefore take 100 ps of setup uncertainty at
the slices' clock pins, 70 ps more than the SDC. Every other slice input
had 159 ps or more to spare on the model, so only the reset paths change,
and sign-off reads the SDC alone.

Inside the flat design the slice's own hold came out up to 7.7 ps worse
than in the slice alone (run 024, on write data into mantissa SRAM 2, whose
clock pin is about 110 ps later than its registers'), so the slice's ECO
repairs hold to 18 ps (the top's ECO to 15 ps).

Clock gates (ICG cells behind the wrapper ``clock_gate``) enable each slice
stage on its valid bit, and the wide registers of the top on their load
enables, with ``scan_en`` on the test enable. Full scan uses SDFH flops. The
top has eight chains; chain ``k`` runs through the top's segment ``k`` and
segment ``k`` of each slice in placement order, with a lockup latch at each
slice exit. Chains begin and end at the west edge, and each ends in a top
register beside its ``scan_out`` pin.

Hold on port paths
~~~~~~~~~~~~~~~~~~

A path from an input port has the narrowest window in the design. Setup at
SS leaves it the cycle less the 445 ps input delay, hold at FF counts from
a minimum input delay of 0, and both clock paths take the 5% derate. A
delay cell gives about three times as much delay at SS as at FF (an
HB4xp67 on a short wire about 40 ps at FF and 115 ps at SS), so every
picosecond of hold delay beyond what a path needs costs it about three of
setup.

Every hold repair therefore moves the delay cells that it added onto the
middle of their loads, and then repairs what the move took with HB1xp67
alone (``flow/hold_cells.tcl``). Left where the repair puts them, halfway
between driver and loads, the cells on a port net drove the long wire
between the pin and the input register on a weak output. In run 035 two
HB4xp67 on ``in_data[105]`` drove 5.0 and 6.7 fF and took 350 ps at SS,
where two on short wires take about 230 ps. Each stage that repairs hold
repairs slew again afterwards, on the nets that the hold repair made.

The clock tree, global route and ECO stages each add whole cells for their
own parasitics, so a port path can still end up with more delay than its
hold needs. The ECO therefore makes the delay cells of every port path
that is short of 20 ps of setup at SS one size smaller at a time, as long
as its hold at FF keeps the ECO's 15 ps.

Power
-----

Slices: M1 and M2 rails, M5 straps across the SRAMs' M4 supply pins, and M6
straps that are the slice's supply pins. Top: M7 straps onto the slice M6
straps, and an M8 and M9 mesh fed from the chip's bumps. The static IR-drop
limit of 2.5% per rail is shared: 2.0% in the top's grid and 0.5% inside a
slice. The analysis takes each rail's bumps on a 50 um pitch, each as points
on the M9 straps under its 16 um pad, and SRAM power of 3 mW for each 256x128
and 64x256, and 1 mW for each 256x32 and 128x64 (estimates).

Cells
-----

The allowed cell list is written at build time by ``scripts/cell_list.tcl``
from the installed ASAP7 Liberty files. It keeps the LVT and RVT cells and
drops every SLVT cell. Synthesis, the clock tree, repair, fill and ECO steps
all take their cells from it. ``scripts/vt_mix.tcl`` counts SLVT instances
(none allowed) and reports the Vt mix of a netlist or a database.

Spare cells
-----------

Release 2.0 adds spare cells to both levels, so that a later fix can be
made in the metal layers alone. They are placed in small clusters on a
grid over each level's standard-cell area, and every cluster holds the
same mix of cells. A fix cuts a net, runs to the nearest cluster and back,
and rewires the spares it needs. Spares take part in nothing until then.

Cluster mix
~~~~~~~~~~~

A typical small fix inverts or buffers a signal, adds a term to an enable
or a select, or adds a register stage. Each cluster therefore holds the
cells below, all from the allowed cell list (``build/cells/``):

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - area (um2)
   * - ``inverter``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 0.117
   * - ``buffer``
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - 0.102
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 0.131
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 0.365
   * - ``fast_buffer``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 0.102
   * - ``fast_nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 0.088
   * - ``delay``
     - ``HB4xp67_ASAP7_75t_R``
     - 1
     - 0.102
   * - ``tie_low``, ``tie_high``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - 0.087
   * - cluster
     -
     - 17
     - 1.90

The kit has no two-input multiplexer, so the ``mux`` is an AO22 that
takes its select and the select's inverse (one of the cluster's
inverters). The logic gates are the x1 sizes that synthesis chose for the
design's own logic, since the cell list bars the xp and x1p sizes (the HB
delay cells aside) against pin congestion. It keeps SDF and ICG cells out
of synthesis only, so the scan swap and the spares can use them. The
inverters and buffers are larger, because a fix often has to drive the
detour's wire or a larger load: at SS a BUFx4 drives about 1.7 kohm
against 6.4 kohm for an x1 gate. XOR2x2 is taken because it is smaller
than XOR2x1 in this kit. The flop is the design's own scan flop. With its
scan enable and scan input low it is a plain register, and a fix that
needs it in a chain can connect those two pins in metal as well.

A new register stage into an SRAM pin needs 50 ps of hold at FF, and the
cluster's buffers and inverters give about 46 ps. Each cluster therefore
also holds an HB4xp67 delay cell, about 34 ps at FF as placed in release
1.2's ECO.

The spares are RVT, as 96% of the design is, because they leak while they
wait and RVT leaks least. The implant is a base layer, so a fix cannot
change a spare's Vt later. Each cluster therefore also holds an LVT buffer
and an LVT NAND2 for a fix on a path with little slack. No spare is SLVT.

Count
~~~~~

We size the spares at 1 to 2% of each level's standard-cell area, measured
on release 1.1's routed databases (run 028). The slice's design area is
9,894 um2 of its 18,571 um2 core (53.3%), and its SRAMs take 5,969 um2,
which leaves 3,925 um2 of standard cells and taps. The top's design area is
87,337 um2 of 119,822 um2. Less the four slices (19,121 um2 each) and the
three SRAMs (3,473 um2), the top's own cells take 7,378 um2. Its 35,268
synthesized cells grew into that area by scan, the clock tree and repair.

The grid (see Placement below) sets the count. Run 033 placed 44 clusters
in the slice and 93 at the top:

.. list-table::
   :header-rows: 1

   * - level
     - pitch (um)
     - clusters
     - spare cells
     - spare area (um2)
     - share of own cells
     - utilization
   * - slice
     - 20
     - 44
     - 748
     - 83.4
     - 2.1%
     - 53.3% in run 028, 53.7% routed in run 033
   * - top
     - 22
     - 93
     - 1,581
     - 176.3
     - 2.4%
     - 86,662 um2 placed without spares (release 1.1's commit), 86,866 um2 with them (run 033)

The pitch that the detour budget sets (see Placement) gives a little more
than the 2% aimed at, and we keep the pitch, since a sparser grid would
leave sites beyond the budget. The slice's outline is locked, and its
routed utilization must stay at 53% within one point, which it does. The
floorplan does not count the spares when it solves the outline, so the
outline stays as it is. The synthesized netlists do not contain the
spares, so the sign-off size bar does not count them.

Placement
~~~~~~~~~

Each level's core is divided into columns and rows no larger than the
level's pitch. A region gets a cluster when at least 15% of it is free row
area, that is rows less the SRAMs and slices with their halos, the
placement blockages over the channels, and the taps. The cluster is placed
on the free sites nearest the centroid of its region's free area. A region
with less free area is a sliver beside an SRAM or a slice, and the
neighbouring region's cluster serves it.

The pitch is set by the detour that a fix may take at SS. In a trial
build of the slice at its global route stage, 90% of the flops' data
inputs had 185 ps or more of setup slack at SS, and half of them 440 ps.
We let a fix spend at most 100 ps at SS on the spare and its detour, which
keeps 85 ps for the fix's own logic and for the extraction on nine paths
in ten.

A detour of ``d`` um to a spare and ``d`` um back costs more than the
wire's load. M2 and M3 carry about 0.17 fF and 41 ohm per um, and an x1
gate at SS drives about 6.4 kohm, so each um costs the driver about 1.1
ps. The long wire also slows the edge at the spare's input, from about 20
to 86 ps at 26 um, and the spare and the sink behind it slow with it.
Worked from the SS tables with the 5% derate, a 26 um detour costs 100 to
104 ps through a NAND2x1, about 102 ps through the XOR2x2 or the BUFx4,
and about 123 ps through the AO22 that stands for a multiplexer. The 100 ps
therefore hold up to about 25 um for a NAND2 and about 17 um for the AO22.

On a grid of pitch ``p`` the farthest free site lies about ``p`` from its
cluster, so the pitch is 20 um in the slice and 22 um at the top, where
the free area lies in bands 14 to 19 um high. A NAND2, an inverter or a
buffer then serves every site within the budget. The AO22 serves a site
within about 17 um, and a fix farther out builds the multiplexer from two
NAND2 and an inverter, or takes the LVT cells.

Each cluster's cells are named ``spare_<row>_<column>_<kind>`` (with an
index where a kind has two), placed on legal sites in the row's
orientation, and fixed, so that no later legalization moves them.

Tie-off
~~~~~~~

Every spare input is tied to one of its cluster's two tie cells, and every
output is left open. The NAND2 and AOI22 inputs go to the tie-high cell and
all others to the tie-low cell, so that both tie nets exist and a fix finds
either constant beside it. The spare flop's clock, data, scan input and
scan enable are tied low.

The gates are marked ``dont_touch``, so that repair, resizing and the Vt
swap of the final stage leave them alone. The flop is not, because the
clock tree builder stops on a ``dont_touch`` flop (ODB-0370). Its tied
clock keeps it off every clock net, so the builder never sees it. The
spare flops stay out of the scan chains, so that the chain record, the
STIL description and the scan shift simulation describe the function alone.
The stitching and the scan description skip every cell named ``spare_``.

A fix that uses a spare flop clocks it from a leaf net of the tree whose
buffer lies within 20 um of it, since clock pins 35 to 38 um from their
buffer reached 65 ps of slew at TT in run 027, against 60 ps. The fix then
checks clock-pin slew, and its ECO configuration lists ``spare_*`` under
the frozen check's exceptions, since the flop becomes a new sink.

How the checks see them
~~~~~~~~~~~~~~~~~~~~~~~

What follows was first written as what we expected, from what ``signoff
help`` says and from the cells' connections. Run 033's sign-off of the
slice with its 44 clusters passed equiv, rtl, structure, lvs, gatesim and
every other check, with no entry for the spares.

- ``equiv`` and ``rtl`` compare the final netlist with the RTL register by
  register and output by output. The spare flop is a register that the RTL
  lacks. It has constant inputs and drives nothing, so it reaches no
  compared output or register, and we expect it to appear at most among
  the unmatched points. Sign-off's notes on ECOs say that spares need no
  entry.
- The structure check looks for unread inputs, constant outputs,
  undriven nets and nets with several drivers. A spare output has no net
  and every spare input is on a driven tie net, so we expect no finding.
  Should the check count a tie net into a spare as unread, the remedy is an
  ``[[allow]]`` entry for ``spare_*`` with this section as its reason.
- Scan: the chains, the STIL description and the scan shift simulation
  leave the spare flops out, and the floorplan check counts them apart from
  the design's scan flops.
- LVS compares the final netlist with the layout, and both hold the
  spares and their tie nets, so we expect it clean.
- In the four-state reset simulation the spare flop is never clocked, so
  its output stays unknown. It is open, so the unknown reaches no control
  output, and the gates' outputs are constants that go nowhere.
- OpenSTA's ``check_setup`` counts a flop with a constant clock pin as an
  unclocked register, even with case analysis on the pin. The flow's
  constraint check and the flat timing therefore drop that finding when it
  names spare flops alone, and stop on any other. Sign-off's early run
  counted no register clock pin without a clock on the placed slice with
  spares.
- The floorplan check counts the clusters in each region of the grid and
  reports a miss where a region that should hold one has none, or a
  cluster lacks a cell of the mix.

Trial placement
~~~~~~~~~~~~~~~

The first trial used the plan's first pitch of 25 um (29 clusters of 16
cells), before the review moved it to 20 um and added the delay cell.
A trial build of the slice's current RTL with the spares, from synthesis
through global route, gave the figures below beside a build of the same
RTL without them. Both are the flow's own figures on estimated wires.

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - clusters, spare area
     - none
     - 29 of 29 regions, 52.0 um2, 464 cells
   * - design area placed
     - 9,663 um2 (52.0%)
     - 9,715 um2 (52.3%)
   * - design area at global route
     - 9,863 um2 (53.1%)
     - 9,904 um2 (53.3%)
   * - setup at SS, placed
     - +76.1 ps
     - +75.3 ps
   * - setup at SS and hold at FF, global route after repair
     - -11.4 ps, +2.3 ps
     - +32.0 ps, 0.0 ps
   * - clock tree
     - 281 buffers, 4,376 sinks
     - 281 buffers, 4,376 sinks
   * - scan chains
     - 545 to 546 flops
     - 545 to 546 flops, 29 spare flops left out

Every spare was still fixed, tied and open at global route, with
``dont_touch`` on every gate. The clusters came out compact, each cell
within 1.0 um of its region's centroid. Setup at global route moved with
the new placement, in the spares' favour here, and only a routed build will
show what the spares cost. The floorplan check counted 29 clusters in 29
regions, and ``signoff run --early`` on the placed slice gave SIGNOFF
PARTIAL with placement, exceptions, constrained and sdc passed. The scan
shift simulation of the stitched slice shifted through its eight chains and
passed.

A trial floorplan of the top at 30 um, built with an abstract of the
placed slice, gave 68 regions and took all 68 clusters on legal sites,
with the longest distance from a free site to its nearest cluster at 27.3
um. At the final pitches run 033 placed 44 clusters in the slice and 93 at
the top, every cell within 1.0 um of its region's centroid.

.. include:: model_checking.rst
   :start-line: 0
