Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and had only the requirements and the plan. Each finding below is a case
that failed on the plan as it stood, with its fix and the test or run that
covers it. A second set of cases (S1 to S4) was worked through the plan later
and changed the architecture; the changed plan is the specification. C1 to
C6 are findings on the first full pass through layout (runs 016 to 022).
T1 to T6 came from a review of the new top clock tree plan, before it was
built, by a reviewer who had no part in it and had only the requirements
and the plan. D1 to D3 came from a review of release 1.1 (commit 6215209).
The reviews of the release 1.2 plan and of release 2.0 have their own
tables below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Worker count 1, back-to-back packets for one slot: every packet completes, so each FIFO SRAM needs four writes and four reads in five cycles through one port, and egress runs at 5/8 of the rate.
     - serious
     - A flit bypasses the SRAMs when the FIFO is empty and the output can advance; the SRAMs hold flits only under back-pressure.
     - bench runs ``workload`` and ``workers1`` (one flit per cycle), ``backpressure``
   * - R2
     - Worker count 2, two consecutive completions: the second result header, queued at its header, leaves inside the first result's payload, and a read response can do the same.
     - serious
     - Every release slot yields at most one output flit a fixed number of cycles later; header and response fields travel a delay line of that depth.
     - bench runs ``control`` and ``random`` (framing and order of every output flit)
   * - R3
     - Exponent 0, lane 0 = 1: the renormalize shift scales the sum to 16,384 and clamps the exponent at 0, so egress sends 64 for 1.
     - serious
     - The left shift is limited to the current exponent.
     - bench run ``exponents`` (exponents 0 to 8); the reference model follows the rule
   * - R4
     - An all-zero block at exponent 200 after 100 in every lane at exponent 10 aligns the partial away and leaves zero at exponent 200.
     - serious
     - Zero has exponent 0: an incoming all-zero block and an all-zero sum take exponent 0.
     - bench run ``exponents`` (zero blocks in both orders, exact cancellation)
   * - R5
     - A reset of the engine alone in mid-packet: after the sweep the rest of the packet is parsed as headers and every later packet is out of phase.
     - serious
     - ``in_sop`` and ``out_sop`` frame packets; after reset ingress drops flits until ``in_sop``; a flit with ``in_sop`` where a payload was expected ends the broken packet.
     - bench runs ``reset`` and ``framing``
   * - R6
     - Worker count 3, a write of count 2 followed at once by a header for slot 9: its bitmap write lands before the sweep, and two rounds mix.
     - serious
     - A header accepted after a worker-count write waits and is decided after the sweep, against the new count.
     - bench run ``count_write`` and case ``count_write_race``; Murphi slot protocol model
   * - R7
     - A register on ``test_mode`` can power up at 1 and select an idle ``scan_clk``; case analysis does not pass a register.
     - serious
     - ``test_mode`` and ``scan_en`` drive their networks straight from the pins and are in no chain; ``test_mode`` changes only with both clocks stopped.
     - scan shift simulation through every chain; ``signoff`` timing in both modes
   * - R8
     - With a registered ``out_ready`` the output register overwrites a refused flit, or sends every other cycle.
     - serious
     - ``out_ready`` drives the output enable and the FIFO's read advance directly.
     - bench run ``backpressure`` (random ``out_ready``); output port paths in ``signoff`` timing
   * - R9
     - Per-lane redundant-bit counts followed by a 32-lane minimum take about 1,185 ps at SS against 956 ps available.
     - serious
     - The lanes' sign-change vectors are ORed and one leading-one detect gives the block shift.
     - placed slice timing at SS (run records)
   * - R10
     - An IR split of 1.7% top and 0.8% slice: with one source point a bump, the top alone reaches 1.7% at about 1.0 W/mm2, below the slices' density.
     - serious
     - 2.0% for the top's grid and 0.5% inside a slice; each bump is modelled as points on the M9 straps under its 16 um pad.
     - ``signoff`` ir at both levels, with the sources in the integration notes
   * - R11
     - 4 x 161 + 90 + 2 x 12 = 758 um leaves nothing west of slice 0, whose clock, reset and scan pins faced the die edge.
     - minor
     - Slice clock, reset and scan pins on the south edge, and a west margin for the top's pins and clock multiplexer.
     - floorplan check in CI (pin sides, channel widths)
   * - R12
     - 53% utilization computed on synthesis area grows to 55 to 58% by routing.
     - minor
     - Utilization is judged on the final routed database; the outline is derived from the placed scan netlist.
     - utilization script on the routed slice
   * - R13
     - p = 32,700 is 127.73 output steps; saturating at 127 loses 0.73 step where the next exponent is 0.27 away.
     - minor
     - If any lane would round past 127, every lane is rounded from ``p / 512`` and the exponent is raised by one.
     - bench run ``exponents`` (near-full-scale blocks)
   * - S1
     - One cycle of back-pressure with every input flit yielding an output: the stored flit must be read while the next is written, through the same single port, so the FIFO never empties and the rate halves.
     - serious
     - Writes have priority; after any SRAM write, ``in_ready`` stays low until the FIFO is empty, and the bypass then resumes at full rate. Reads land in a two-entry skid register so the FIFO drains at one flit per cycle.
     - bench run ``backpressure`` (recovery within ``N + 24`` cycles, full rate after); Murphi slot protocol model
   * - S2
     - Worker count 2: a retransmission of worker 0 that arrives after the round completed is taken as the first contribution of the next round, and worker 0's real contribution is then dropped as a duplicate.
     - serious
     - A round bit in the header; each slot keeps its last completed round bit with a valid bit, and a packet that carries it is dropped and counted as stale.
     - bench run ``random`` (stale retransmissions); Murphi slot protocol model
   * - S3
     - The last worker's packet breaks after its first payload flit: the result header and first result flit have already left, and the scheduler holds a truncated result. A broken duplicate also dropped an open round of valid contributions.
     - serious
     - Ingress holds each data packet until its fourth payload flit, and only then decides and deals it; a broken packet changes nothing. Latency becomes 17 cycles.
     - bench run ``framing``; workload latency figure
   * - S4
     - Two workers at exponent 255 with lane 0 = 127 and lane 1 = 10: the sum saturates, egress rounds 32,767 past 127, halves every lane and cannot raise the exponent, giving 64 and 10 instead of 127 and 20.
     - serious
     - At exponent 255 every lane is rounded from ``p / 256`` and clamped to 127.
     - bench run ``exponents`` (this case exactly)
   * - C1
     - First full pass: the top's registers arrive at 1,086 to 1,183 ps at SS, since every gate group was padded to the latest. Every port path loses about 110 ps of setup at SS to the derates and needs about 70 ps of hold delay at FF.
     - serious
     - Clock gates copied into the zone of their registers, a trunk of equal buffer counts to a tap in each zone, zone trees from the taps, shared pads at each tap (the top clock tree in the specification).
     - tree figures at SS and FF before and after, and port slack at global route (run 023)
   * - C2
     - Deal and scan-input nets of 250 to 330 um reach 444 and 730 ps of slew, and flat timing misses by 21.8 ps into slice 0.
     - serious
     - Repeaters every 200 um from placement on, from the wire's RC at SS; drivers sized again on the timer's own slew at global route and in the ECO (``flow/slew_resize.tcl``); the scan-input gates halfway along their chain nets, with a repeater where the legalized gate lands more than 200 um from its driver (run 027: 232 um and 337.7 ps into slice 3), legalized before the ECO's repairs, and their enables on a net of their own from a buffer beside the slice's ``scan_en`` pin (run 036: 369.5 ps on the slice's own scan enable net); the ECO's slew repair to 20% under the limit on the extracted wires.
     - slew at global route and in sign-off; flat timing (run 024; run 027 passed flat timing and missed slew at 3 pins; run 028, a clean checkout, passed both, worst slew 299.6 ps at SS, flat setup +7.7 ps; run 037, a clean checkout, worst slew 305.4 ps at SS, flat setup +14.2 ps)
   * - C3
     - 297 port endpoints short of hold at FF.
     - serious
     - C1 first, then delay cells sized to each endpoint's deficit in the ECO.
     - sign-off slack in both modes
   * - C4
     - The ECO left 682 nets without wires and rerouted whole levels.
     - serious
     - Incremental global route after the repairs, each changed net made again, and a count of nets without wires that fails the stage. The detailed route stays whole: four ways of keeping the unchanged nets' wires on a routed slice (guides kept or taken off, the incremental round started before or after the repairs) each ran the router's first pass up to 850,000 violations or more, and two of them ended in a segmentation fault (runs 024 and 025).
     - the ECO on the routed top, with its count of unwired nets (runs 024 and 025); incremental detailed routing open
   * - C5
     - ``make signoff`` never completed from a clean checkout and takes six hours or more.
     - serious
     - The slice's sign-off beside the top's flow, thread counts pinned, the trunk at normal width; the ECO still reroutes the top whole.
     - the release run's timeline (run 024, 2 h 49 min; run 027, 2 h 58 min; run 028, 3 h 11 min with both levels signed off)
   * - C6
     - The top has 35,268 cells of its own against the 12,000 estimate, 98% of the size bar.
     - minor
     - The planned size is corrected to the built one, with its cause, in the specification.
     - specification, levels table
   * - T1
     - Top clock tree plan: with every group padded on its own below the tap, two groups of the center south zone share nothing below about 220 ps, and each takes about 360 ps of clock path apart, 26 ps of setup derate against 10 ps with a shared pad.
     - serious
     - Each tap has the same number of buffers below the fork, and a zone's shared pads stand ahead of its last tap buffer; a group gets at most a pad or two of its own.
     - tree stage report: pads by zone and by group (run 023)
   * - T2
     - The tree is balanced at SS only. Pads are cells and a third of a trunk stage is wire, so at FF the center column arrives about 30 ps before the slices, and the deal registers into slice 2 need about 30 ps more hold delay.
     - minor
     - Balance reported at SS and FF with the same aim; hold into the slices repaired at FF.
     - tree figures at FF; flat timing at FF
   * - T3
     - The stage delay assumed the M5 estimate, but the east-west trunk runs on M4 or M6. On M4 a 120 um stage's wire takes 21 ps, and at 50 ps a stage the slice pins move from 330 to 390 ps.
     - minor
     - The plan's figures use M4's RC, and the stage delay is taken from the tree stage's report before padding.
     - tree stage report (run 023)
   * - T4
     - The plan stated 546 ps for ``out_ready`` after its budget. It is 1,111 - 500 - 30 = 581 ps less the derates and the register's setup.
     - minor
     - Figure corrected in the specification; port register groups held near the mean by the balance.
     - port slack in the sign-off
   * - T5
     - The eleven zones left out the channels between the slices, so a register placed there had no tap.
     - minor
     - A slice's zones reach to the middle of its channels.
     - tree stage: every sink sorted into a zone
   * - T6
     - The plan gave the chip team only the SS mean arrival. The port budgets count from that mean at every corner, so the chip needs the latency at each corner to balance eight engines with their neighbours.
     - serious
     - The integration notes give shortest, mean and longest latency from ``clk`` and ``scan_clk`` at SS, TT and FF, and the timing models carry the clock tree path at each corner.
     - integration notes, clock section
   * - D1
     - Release 1.1 does not rebuild exactly from one commit: three clean runs gave first detailed-route passes of 19,070, 18,886 and 12,924 violations and hold at FF of +11.1 and +4.0 ps, so a later rebuild can fail and an ECO has no fixed database to start from.
     - serious
     - The first stage that differs is the top's global route: the router lays the nets that the stage's repairs made another way from run to run, with address space randomization off and on one thread as on 14, and a full global route after the incremental round did not repeat in a clean build either. No flow setting was found that reaches it, and it is listed as the tool's. The ECO starts only from release 1.1's database, checked by its SHA-256, and stops on any other.
     - run 030 (stage databases of two builds); run 032 (two clean builds of 366e66d compared stage by stage, the stage run four times on one thread, the full route five times by hand and once in a clean build, the start check and its fault target)
   * - D2
     - The ECO reroutes the whole top, so a functional ECO moves every net.
     - minor
     - The router's log gives the cause: its track assignment lays new wires for every net that has a guide, beside the wires it keeps. With guides on the touched nets only, the router stopped at a pin it found without access; with untouched nets held as special wiring, it routed only the touched nets with no violation of its own, but left 21 corner-spacing faults against held wires that its checker does not see. The release 1.2 ECO keeps the whole reroute.
     - run 031 (router logs of each attempt); the frozen check's nets_rerouted on the ECO
   * - D3
     - Neither level has spare cells, so any fix after tape-out needs base layers.
     - minor
     - None in release 1.2, whose ECO also changes base layers. Listed in the integration notes' open items.
     - integration notes, release 1.2

Release 1.2 plan
----------------

A1 to A8 are the findings of a review of the release 1.2 plan, the
per-slot abort (``SLOT_ABORT`` at 0x02 and ``ABORTS`` at 0x18). The review
was given only the requirements and the plan. Each fix below is now stated
in the specification (Per-slot abort) or the interface. The model check
of A7 is given in the specification (Model checking). The bench run
``abort`` is the testbench started with ``+test=abort``; the ``abort_*``
and ``murphi_abort_*`` files of ``tests/cases`` run in the bench run
``cases`` (``tests/cases/index_abort``). Both passed in the ECO's sign-off
of runs 031 and 032a (bench, 16 of 16 runs), on the RTL and on the
netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The architecture plan reads the bitmap at the header, with a bypass from the write-back register, and the specification at payload flit 0 without one. With the bypass, P (slot 9, worker 2), an abort of slot 9 and Q (slot 9, worker 0) come back to back. Q's read takes workers 0 and 2 from the bypass, Q is dropped as a duplicate, and the restart adds onto the aborted partial. With the read at the header, Q's address is sampled at the edge of the zero write.
     - serious
     - The specification states the built design's edge. The bitmap is read while payload flit 0 is in the input register, at the slot registered from the header. For a packet right behind an abort that is one edge after the zero. There is no bypass, since every write-back lands in the cycle after payload flit 3, before any later read. The architecture plan's bypass was not needed.
     - bench run ``abort``, P(s, w), abort of s and Q(s, w) back to back (``abort_restart_next_cycle``), which must show Q accepted as first, 0x12 unchanged and a result of the restarted round only. Passed (runs 031, 032a).
   * - A2
     - The plan says that a late retransmission of the round completed before the abort is still dropped as stale. It is stale only until the restarted round completes, as in release 1.1 with the window counted from the restart.
     - minor
     - The specification and the interface state the window.
     - bench run ``abort``, late retransmission (``abort_stale_retransmission``). Passed (runs 031, 032a).
   * - A3
     - An abort that meets the completion of its round finds no open round, and restart packets with the same bit are stale. The software cannot tell which came first.
     - minor
     - No new register. Output order is input order, so every result of a round completed before the abort leaves ahead of the response to a read sent after it. The software writes the abort and then a read, and the workers send their packets again by the recovery rule of the interface (Registers). An abort of a slot with no open round changes nothing but ``ABORTS``.
     - bench run ``abort``, completing packet in flight with a read after the abort (``abort_restart_after_completion``). Passed (runs 031, 032a).
   * - A4
     - A packet of the failed worker that is still upstream arrives after the abort and is accepted as the first of the restarted round.
     - minor
     - No RTL change. The switch's recovery software must fence and drain the failed worker's path, and every path of the job, before it writes the abort. The interface and the integration notes state it as a requirement on the switch.
     - bench run ``abort``, a late packet of the aborted round taken as a contribution (``abort_late_packet``), which shows the documented behaviour. Passed (runs 031, 032a).
   * - A5
     - A single slot cannot drop its last completed round, so a new job on the slot that starts at the recorded bit is dropped as stale.
     - minor
     - None in release 1.2, because the fix is a change of the protocol beyond the abort. A new job on a slot starts with the bit after the slot's last result, as a continuing job does. The limit is an open item of the integration notes.
     - none, a documented limitation
   * - A6
     - The plan's case of an abort while a result of s is in the result FIFO cannot happen as written. Once the FIFO holds a flit, ``in_ready`` is low until it is empty.
     - minor
     - Reworded as two cases. An abort accepted before the result reaches the FIFO leaves the result unchanged, and an abort offered while ``in_ready`` is low is held at the pins and accepted after the FIFO drains.
     - bench run ``abort``, its back-pressure part, which holds ``out_ready`` low around the abort; none of the ``abort_*`` cases does. Passed (runs 031, 032a).
   * - A7
     - The abort is added to the round bit's replay protocol without a model check.
     - serious
     - The slot protocol's Murphi model gets the abort message before the RTL patch, and ``make model`` checks it for release 1.1 and release 1.2. The slice pipeline model is unchanged, because the slices are unchanged and a restarted round enters them with ``first`` set, which that model already has.
     - ``make model`` and ``make model-findings`` on the slot protocol with the abort (specification, Model checking). The counterexamples are cases (``murphi_abort_*``) of the bench run ``cases``; passed (runs 031, 032a).
   * - A8
     - The plan names neither the ECO's sign-off configuration nor how the 40 new flops enter the scan chains.
     - minor
     - The configuration is ``signoff/reduction_engine_eco.toml``, with the locked limits and their goals included and a ``[frozen]`` table. Each new register enters the chain in front of the released chain register nearest to it, so each chain grows by the number that lands in it, recorded in the chain record and the run record.
     - the ECO's frozen check in ``signoff`` and its scan shift simulation; both passed (runs 031, 032a: 40 new registers in chains 0 to 2).

The review also found three points that the plan left open, and each is
now decided in the specification and the interface. The sentence that
``in_ready`` does not fall for an abort means that the abort itself never
lowers it, while back-pressure, a reset or a sweep can still hold it low.
Two behaviours of release 1.1 change. A write to 0x02, which changed nothing
in release 1.1, now ends the open round of slot value[6:0] and counts in
0x18, and a read of 0x18 now returns ``ABORTS`` where it returned 0. The
restart bit follows the recovery rule of the interface (Registers). The
bench run ``abort`` is to cover the first point amid back-to-back packets
and the third with ``abort_restart_round_bit`` and
``abort_restart_after_completion``. The second is seen in every abort case
that reads 0x18.

Release 2.0
-----------

E1 to E4 are findings on release 1.2 as delivered, and P1 to P5 the
findings of a review of the spare cell plan (specification, Spare cells),
which was given only the requirements and the plan before any layout with
spares.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.2 builds only when the top's global route lays the repairs' 33 nets the released way, which two of five builds of the top's flow did (run 032).
     - serious
     - The global route stage writes the top before its incremental round ends, and a stage of its own lays the detailed router's guides with one full global route in a new process, under a fixed environment. ``make signoff`` prints every stage's SHA-256.
     - run 033: the global route stage wrote the same bytes 3 times and the guides stage 10 times on release 1.1's clock tree database; two clean builds of release 2.0 wrote the same bytes at every stage up to the top's detailed route. Run 034: two clean builds of 671305e wrote the same bytes at every stage, view and GDS of both levels but the top's placement stage, where one inverter's orientation differed and the next stage wrote the same bytes again; by hand, optimize_mirroring mirrored it either way from the same legalized database.
   * - E2
     - The 1.2 ECO rerouted 24,449 of 50,275 nets for 446 cells, so its bar of 30,000 bounds a whole reroute. A metal-only ECO must route only its changed nets.
     - minor
     - None in release 2.0. Listed in the integration notes' open items.
     - none
   * - E3
     - Neither level has a spare cell, so the next fix after tape-out needs base layers again (D3).
     - minor
     - Spare cell clusters on a grid at both levels (specification, Spare cells).
     - the floorplan check's ``spare-cells`` item and its fault, run 033
   * - E4
     - The top synthesizes to 35,332 cells with the abort, against the size bar of 36,000 (1.5 times the specification's 24,000), which leaves 668 cells for any later RTL change.
     - note
     - Spare cells are added after synthesis and do not count against the bar. No other RTL change is made to the top in release 2.0.
     - the top's synthesis log in runs 033 and 034 (35,332 cells)
   * - P1
     - The plan's detour budget took a spare at 20 ps with a sharp input edge. From the SS tables a 26 um detour costs 95 to 104 ps for a NAND2x1 and about 123 ps for the AO22 that stands for a multiplexer, over the 100 ps that the plan allows. The 100 ps hold to about 25 um for a NAND2 and 17 um for the AO22.
     - serious
     - The pitch is 20 um in the slice and 22 um at the top, which brings the farthest free site within about 21 and 23 um of a cluster. The specification gives the budget from the tables with the detour's edge.
     - the floorplan check's figures in run 033
   * - P2
     - Adding spares changes both databases, so release 1.2's ECO, which starts only from release 1.1's top by SHA-256, could no longer be built by ``make signoff``. The plan did not say whether 2.0 holds the abort.
     - serious
     - Release 2.0 has the abort in its RTL, and the ECO and its configuration left ``make signoff`` and CI. Release 1.2 is built from its own commit.
     - CI's bench run ``abort`` on the RTL; run 033
   * - P3
     - A spare flop's clock is tied low, and a fix that clocks it taps a leaf net. A spare 41 um from the leaf's buffer would be past the 35 to 38 um at which run 027's clock pins reached 65 ps of slew at TT, and a new sink fails a later ECO's frozen clock tree check unless listed.
     - minor
     - A fix clocks a spare flop from a leaf net whose buffer lies within 20 um, checks clock-pin slew, and lists ``spare_*`` under the frozen check's exceptions. Stated in the specification.
     - none until a fix uses a spare flop
   * - P4
     - A new register stage into an SRAM pin needs 50 ps of hold at FF. One cluster's buffers and inverters gave about 46 ps.
     - minor
     - Each cluster holds an HB4xp67 delay cell as well (about 34 ps at FF).
     - the floorplan check's mix in run 033
   * - P5
     - The plan said the platform bars the xp sizes, while the platform's list also bars ``SDF*``, the spare flop's cell.
     - minor
     - Reworded: the cell list bars the xp and x1p sizes but the HB delay cells, and keeps SDF and ICG out of synthesis only, so the scan swap and the spares can use them.
     - the spare stage's check that each cell of the mix is allowed (run 033)
