002: the top's placement stops in rebuffering
=============================================

The first top placement read the slice's abstract and slow timing model from
run 001 and placed 35,676 top cells (10,129 flops) around the four slices.
Global placement stopped in its first timing-driven iteration, and so did a
second attempt with the synthesis buffers removed and a buffer at every
port.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 3056 buffers in 1059 nets.
   [CRITICAL RSZ-2008] buffering pin input534/Y: wire step options empty

``input534`` is the port buffer of ``scan_en``, whose net reaches 10,226
pins across the whole strip: every SE pin of the top and the four slices'
``scan_en`` pins. The placement stage had freed ``scan_en`` before global
placement (the fix of run 001), so the timing-driven rebuffering took up
that net and stopped on it. At the slice the same net, a quarter as large
and 165 um wide, was rebuffered without complaint.

Fix: global placement now runs with the func SDC as written, ``scan_en``
held at 0, and the port is freed only for ``repair_design`` afterwards. That
repair is electrical and buffers the net for slew and load.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - after the fix (runs 003 and 005)
   * - first timing-driven iteration
     - stopped (RSZ-2008) after 12 min
     - passed
   * - stage reached
     - global placement
     - placement (run 005)

Not checked: whether the rebuffering stops on other nets of that size.
