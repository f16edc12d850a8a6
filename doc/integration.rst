Integration notes
=================

The reduction engine is a hard macro for the switch's eight pipeline quads.
It is hardened once, with its four slices inside, and placed eight times. It
fills the channel between the packet buffer (north) and the egress scheduler
(south) and cannot grow toward either.

Views
-----

``make views`` writes the hand-off views of both levels under
``build/<level>/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``reduction_engine.gds``
   * - abstract
     - ``reduction_engine.lef``
   * - timing model, one per corner (slow, typical, fast)
     - ``reduction_engine_<corner>.lib``
   * - netlist
     - ``reduction_engine.v``
   * - parasitics
     - ``reduction_engine.spef``
   * - constraints, one per mode
     - ``reduction_engine.func.sdc``, ``reduction_engine.shift.sdc``

The slice's views are only needed to rebuild the top. The allowed cell list
is written by ``scripts/cell_list.tcl`` from the installed ASAP7 Liberty
files, and the engine contains no SLVT cell at any level.

Placement
---------

The macro is placed upright or mirrored about its vertical axis. Mirroring
about the horizontal axis would swap the north and south pin edges. Its pins
are on three edges: ``in_*`` on the north edge over the center column,
``out_*`` on the south edge under it, and clock, reset, test and scan pins on
the west edge. The neighbors must abut the north and south edges, so that the
port budgets below hold without repeaters.

Routing inside the engine uses M1 to M7. M8 and M9 carry the engine's power
mesh, which the chip's bump grid feeds.

Port budgets
------------

Every budget is the neighbor's share of the 1.111 ns cycle, counted from the
mean clock arrival at the engine's port registers, at every corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay
     - output delay
   * - ``in_valid``, ``in_sop``, ``in_data``, ``in_ready``
     - north
     - 445 ps
     - 445 ps
   * - ``out_valid``, ``out_sop``, ``out_data``, ``out_ready``
     - south
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 555 ps
     - 555 ps

Every input but ``out_ready``, ``test_mode`` and ``scan_en`` is captured by a
register at the pin, and every output comes from one. The drivers are taken
as ``BUFx4_ASAP7_75t_R`` and each load as 4 fF.

Clocks, reset and test
----------------------

``clk`` (1.111 ns) and ``scan_clk`` (10 ns) enter at the west edge and meet
in the engine's clock multiplexer, which ``test_mode`` selects. The chip's
clock tree must deliver ``clk`` with the insertion delay that the timing
model states. ``test_mode`` may change only while both clocks are stopped,
and a reset must follow. ``rst_n`` is synchronous and active low; it must be
low for at least four cycles.

The eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` and are
shifted with ``test_mode`` and ``scan_en`` high.

Power
-----

The static IR drop limit of 2.5% per rail is shared between the levels:
2.0% for the top's grid and 0.5% inside a slice. The analysis assumes each
rail's bumps on a 50 um pitch, each bump modelled as points on the M9 straps
under its 16 um pad. If the chip's bump plan differs, the drop has to be
checked again. SRAM power in the analysis is 3 mW for each 256x128 and
64x256, and 1 mW for each 256x32 and 128x64 (estimates).
