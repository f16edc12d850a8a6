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
below, with ``+period_ns=1.111``.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - worker count 64, back-to-back packets for one slot at one flit per cycle, ``out_ready`` high; prints the throughput, lanes and latency figures and gives the activity for power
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

Mutants
-------

Two drawn mutants survive the testbench. Both change behaviour only under
inputs that the interface rules out, and no test was found that catches
them:

- ``we_in`` of the state SRAM stuck at 1. A read then also writes the state
  of another entry into the entry being read. That entry is always written
  again by its own result before any later read of it that is not forwarded
  from the result register, so the wrong word is never used.
- The reset of ``merge_valid`` in egress removed. Its input comes from the
  header delay line, which is reset, so after one cycle of reset it is 0
  anyway. The interface requires ``rst_n`` low for at least four cycles.
