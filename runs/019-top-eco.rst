019: top ECO on the routed database, with the slice of run 015
==============================================================

Run 018's routed top went through the ECO stage (``flow/eco.tcl``, 10
threads), now timed with the views of the slice of run 015, whose outline
and pins are those of the slice that the top was built on (the LEF is the
same file, byte for byte), but whose timing models differ: its inputs ask
for 17 ps more hold at FF on average and its outputs come 13 ps sooner.
Before any repair, the top's own changes went in (``flow/reduction_engine/``
``eco_netlist.tcl``, ``eco_clock.tcl`` and ``eco_settings.tcl``):

.. code-block:: text

   ECO netlist: 32 slice scan inputs gated by scan_en
   ECO clock: 70 leaves over 60 um split, 91 buffers added, 575 registers moved
   routed slow setup: Group Slack ------------------------------------------- clk -31.6
   routed fast hold: Group Slack ------------------------------------------- clk -66.1
   [INFO RSZ-0034] Found 306 slew violations.
   [INFO RSZ-0039] Resized 142 instances.
   [INFO RSZ-0038] Inserted 8 buffers in 166 nets.
   [INFO RSZ-0046] Found 606 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 490 hold buffers.
   ECO port hold: pin_rst_n_reg/D 32.2 ps short of 23.0, 1 delay cells
   ECO port hold: u_egress.u_result_fifo.u_half_a_sram.u_ram/ce_in 29.7 ps short of 23.0, 1 delay cells
   ECO port hold: 7 delay cells at 7 endpoints
   ECO: 830 cells new, resized or moved, 1623 nets to reroute
   ECO route: 0 violations
   eco slow setup: Group Slack ------------------------------------------- clk 6.6
   eco fast hold: Group Slack ------------------------------------------- clk -6.9

The hold misses at FF before the repair were the new slice's inputs
(``u_slice2/in_block[248]`` at -66.2 ps); the hold repair took them with
490 buffers. Detailed routing of the whole block on the new guides took
1 h 13 min in six iterations (15,762, 1,850, 974, 7 and 0 violations), at
up to 23 GB. The first attempt of this run had put two delay cells on each
SRAM enable, with a port margin of 25 ps, and took the flow's setup slack
there to -157 ps; it was stopped as its routing began, and the margin set
to 15.

The final stage on the ECO's database:

.. code-block:: text

   Design area 89324 um^2 74% utilization.
   final slow setup: Group Slack ------------------------------------------- clk 10.0
   final slow hold: Group Slack ------------------------------------------- clk 1.6
   final fast setup: Group Slack ------------------------------------------- clk 196.2
   final fast hold: Group Slack ------------------------------------------- clk -6.9
   tns max 0.0

The remaining hold misses in the flow's view are between registers of the
ingress (``deal_block_b[132]_reg`` into ``u_ingress.g_buffer[0]``, -6.9 ps;
``u_ingress.input_data[520]_reg`` into ``g_buffer[1]``, -5.5 ps). The clock
leaves were split before the hold repair, which timed the new leaf nets on
estimates; routed, they moved some registers' clocks by a few picoseconds.

Slew did not close. The repair judged slew on wires estimated from
placement and counted every net as repaired, but on the routed database 122
pins stayed over 320 ps at SS in the flow's extraction, the worst the input
of a new scan gate (730 ps, a chain net of about 320 um from a BUFx8 in the
centre column to slice 3) and the deal nets (an INVx2 in the north band
driving the same input of slices 0 and 2: 327 ps before the ECO, 444 ps
after its reroute).

Sign-off
--------

``signoff run`` in full on the final database (``--record``, which wrote
the top's rows of ``runs/signoff.csv``) gave SIGNOFF FAIL. It passed
equivalence (the gated scan inputs now match the RTL), the RTL and netlist
benches, mutants, DRC, static IR drop, power (152.7 mW), macros,
exceptions, the SDC and constraint checks, corners, grid and placement.
It failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing, LVS
     - 682 nets open
   * - parasitics
     - the same 682 nets unannotated at SS, TT and FF
   * - electrical
     - slew over 320 ps at 122 pins at SS (worst the new scan gate
       ``u_slice3_scan_in_0_gate/A`` at 730 ps, then ``_32280_/Y`` at
       444 ps), 2 pins at TT and FF
   * - slack
     - hold at FF -17.9 ps (``out_ready`` into the result FIFO's
       ``write_pointer[1]``, 20 endpoints), in shift and at SS and TT as
       well; setup passed at +10.2 ps
   * - clocks
     - clock-pin slew at TT 79.0 ps at 16 pins
   * - levels
     - open, since the slice's own sign-off is open

The project's own checks on the same database: ``check-vt-final`` passed
(no SLVT cell), ``scan-sim`` and ``xcheck`` passed on the routed netlists,
``check-routed`` failed (the 682 unrouted nets, and the slice's 51.7%), and
``flat-timing`` failed: the 682 nets have no parasitics, setup across both
levels at SS is -47.0 ps at the top's endpoints, -21.8 ps on the worst path
into a slice (``deal_entry[0]`` into ``u_slice0``), and hold at FF -10.2
ps.

Diagnosis of the opens
----------------------

Every one of the 682 open nets was made by the ECO, and none had a route
guide. ``global_route -start_incremental`` was called after the repairs,
and the global router routes in an incremental round only the nets that
change after that call. The disconnect and reconnect of one pin on each
changed net did not mark a new net either. On the slice database, with the
round started before a new buffer was put in, the router gave the new nets
five guides; started after it, with the pin taken off and put back, none.
The detailed router then routed every net with a guide, left the rest
without wires, and reported no violation, so the ECO's own check passed.

A reroute of the 682 nets on this database (destroyed and made again under
their names once a round had started) got their guides (451,066 guides
against 445,485), and its detailed routing was in its first iteration
when the machine was shut down. Its result is not known.

The ECO now starts the incremental round on loading, before its own
netlist and clock changes and before any repair, and counts the nets left
without wires after detailed routing. A reroute stage after it routes any
such net and fails if one is left. The port hold misses led to timing
those paths one corner a session before the ECO (``flow/port_hold.tcl``),
and the ingress hold loss to a hold margin of 15 ps at the top. The deal
nets' slew led to a maximum wire length of 120 um in the ECO's slew
repair. None of these changes has been run on the top yet.
