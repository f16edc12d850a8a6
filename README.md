# Deauville-INR reduction engine

A block-floating-point gradient reduction engine for a machine-learning
training switch. Workers send packets of eight blocks (32 INT8 mantissas and
a shared exponent each) for one of 128 slots; four reduction slices keep a
16-bit partial sum of every block, and when the last of up to 64 workers has
contributed, the engine rounds the sum back to INT8 blocks and sends it out.
It is built on ASAP7 without SLVT cells at 900 MHz, as a 5:1 strip with four
hardened slices, and is placed eight times on the switch.

![Routed top level, release 2.0, run 037](doc/images/reduction_engine_routed.png)

## Release 2.0 (signed off, commit 8dc8439, run 037)

Release 2.0 is a base-layer respin of both levels for the switch's next
mask set. What changes for the chip team:

- The per-slot abort of release 1.2 (`SLOT_ABORT` at 0x02, `ABORTS` at
  0x18) is now in the RTL (commit 158a0cc), and the flow synthesizes and
  lays it out with the rest. Release 1.2's patches were applied as they
  were, so the function and register map are release 1.2's. RTL freeze is
  declared again at that commit. The top synthesizes to 35,332 cells.
- Both levels carry spare cell clusters of 17 cells (inverters, buffers,
  NAND2, NOR2, AOI22, OAI22, AO22 as a multiplexer, XOR2, a scan flop, LVT
  buffer and NAND2, a delay cell and two ties) on a grid of 20 um in the
  slice and 22 um at the top, so that a later fix can be made in metal
  alone. They are placed by `flow/spare_cells.tcl` in the placement stage,
  fixed and tied, and the floorplan check counts them per region (44 in
  the slice, 93 at the top). The plan, its derivation and its review are
  in the specification (Spare cells) and `doc/design_review.rst` (E1 to
  E4, P1 to P5).
- Pins, pin order and outlines of both levels stay release 1.1's. The
  hand-off checks compared both 2.0 abstracts with release 1.1's lists
  and found them equal (`make check-release-pins`, run 037).
- Every view of both levels must be taken again: GDS, LEF, Liberty, netlist,
  SPEF, SDC and STIL.

The clock insertion changes with the rebuilt tree: the chip team
balances each `clk` pin by the mean arrival at the top's registers, 797,
614 and 507 ps at SS, TT and FF (run 037, integration notes, Clocks).

Run 037 built 8dc8439 from a clean checkout with `make -j2 signoff` on 12
threads (3 h 42 min). Every sign-off check passed at both levels: slice
setup +49.7 ps and hold +13.6 ps, top setup +18.4 ps at SS and hold +11.6
ps at FF, worst slew at SS 305.4 ps at the top against 320. The top's
verdict read FAIL on the pending row that run 036 had left for its slew
miss, since nothing failed under it any more. That row was removed in
8fcec83, which changes no flow file, and `make signoff` in the same
checkout at 8fcec83 ran the top's sign-off and the project's checks again
on the same databases: SIGNOFF PASS, beside the slice's SIGNOFF PASS of
the first. Flat timing across
both levels passed (setup +14.2 ps at SS, hold +2.8 ps at FF inside
slice 1), as did every other project check: routed checks, Vt mix with
no SLVT, floorplan and scan checks with the spare clusters, scan shift
through all eight chains, the four-state reset simulation and the
hand-off checks. Run 037's record gives the paths and the figures
against run 036.

The top's global route stage writes the database before its incremental
round ends, and a stage of its own (`flow/guides.tcl`) lays the detailed
router's guides with one full global route in a new process. `make
signoff` prints every stage's SHA-256 (`build/signoff/stages.sha256`),
and the GDS carries no date stamps. Run 034 built 671305e twice and got
the same bytes at every stage but the top's placement, where
`optimize_mirroring` mirrored one inverter either way. Run 037 gave the
same bytes as run 036 at every stage of the slice and at every stage of
the top up to its routed database, the last one that its commit leaves
unchanged.

## Release 1.2 (signed off, run 032a)

Release 1.2 added the per-slot abort as a functional ECO on release 1.1's
routed top. It is commit 65ce189, where `make signoff` builds release 1.1
and then the ECO (`eco/abort/`, `signoff/reduction_engine_eco.toml`). Run
032a gave SIGNOFF PASS at both levels and on the ECO's configuration (446
cells added, none removed, resized or moved, 24,449 of 50,275 nets
rerouted; setup +12.7 ps at SS, hold +11.0 ps at FF), with the project's
checks passed, in 5 h 28 min. Its build depends on the top's global
route: the ECO starts only from release 1.1's top database, checked by
SHA-256, and two of five builds of that commit's top flow gave it (run
032). A build that falls the other way stops at the ECO's patch stage with
a message.

## Release 1.1 (signed off, run 028)

Release 1.1 is commit cd84036. `make signoff` from a clean checkout took 3 h
11 min and gave SIGNOFF PASS at both levels (run 028), with the project's
checks passed. Run 032a rebuilt the same databases byte for byte from
366e66d. The chip team should take the top's timing models of 2f6a849 or
later, whose clock tree paths follow the tree (run 028b). Release 1.0
(9e808e2, run 024) had the slice signed off and the top not.

## Status

**RTL freeze** is declared again at commit 158a0cc, which takes release
1.2's abort into the RTL, the only RTL change since the first freeze at
6bb7aba. Later RTL changes need a reason from a report, a review or a
failing test. The figures below are release 2.0's, from run 037 (a clean
build of 8dc8439); the function rows are also measured by CI on the
current RTL.

| target | limit | measured (run 037, commit 8dc8439) | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +49.7 ps; top +18.4 ps | sign-off |
| hold at FF, func and shift | >= 0 | slice +13.6 ps (func and shift); top +11.6 ps (func and shift) | sign-off |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 37.8 ps; top 52.3 ps | sign-off |
| port registers from the mean clock arrival, func | 55.6 ps | slice 31.6 ps; top 31.9 ps | sign-off |
| top clock insertion (timing model, minimum to maximum clock tree path) | | 694 to 871 ps at SS, 533 to 690 at TT, 438 to 592 at FF | `make check-handoff` |
| mean clock arrival at the top's registers | | 797 ps at SS, 614 at TT, 507 at FF | `make clock-report`, sign-off |
| slew at SS | 320 ps | slice 307.9 ps; top 305.4 ps | sign-off |
| flat timing across both levels | >= 0 | setup +14.2 ps at SS, +219.0 ps at FF; hold +30.4 ps at SS, +2.8 ps at FF | `make flat-timing` |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off |
| mutants caught | 85% (control 70%) | top 96.7% (95%); slice 96.7% (75%) | sign-off |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/check_routed.tcl` |
| Vt mix, routed (with fill) | | slice LVT 4.3%, RVT 95.7%; top LVT 4.7%, RVT 95.3% | `scripts/check_routed.tcl` |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis |
| top cells of its own (estimate) | 12,000 | 35,332 | synthesis |
| cells over both levels (estimate) | about 108,000 | 122,071 (sign-off's count of both levels) | sign-off |
| SRAMs | 23 | 23 | synthesis |
| spare cell clusters (17 cells each) | one per region | slice 44 (2.1% of its cell area); top 93 (2.4%) | `make check-floorplan` (runs 033 to 037) |
| slice die area (locked goal) | 18,900 to 19,300 um2 | 19,121 um2 (162.432 x 117.720 um) | sign-off |
| top die area (locked goal) | 121,200 to 122,400 um2 | 121,774 um2 (780.300 x 156.060 um), 5:1 | sign-off |
| slice utilization (routed) | 53% +-1 | 53.73% | sign-off |
| channels between slices | 12 um | 7.78 um | `scripts/check_routed.tcl` |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top within M7, 0 nets unrouted | `scripts/check_routed.tcl` |
| static IR drop | 2.0% top, 0.5% slice | slice 0.33%; top 1.94% | sign-off |
| DRC and LVS | clean | both clean | sign-off |
| scan | 8 chains | 8 chains of 3,449 to 3,454 flops shifted through | `make scan-sim`, `make check-handoff` |
| power (workload, TT) | | slice 31.5 mW; top 152.5 mW (estimate, typical-only SRAM models) | sign-off |
| `make signoff` from a clean checkout | about 5 h | 3 h 42 min on 12 threads (run 037) | run 037 |

Open items:

- The ingress port paths still reach the ECO with more hold delay than
  they need (-51.5 ps of setup at SS at the ECO's start in runs 036 and
  037); the ECO's port-path step brings them back, with 33 to 94 ps of
  hold left at FF. The earlier stages' hold repairs do not yet aim at that
  balance.
- The top's placement stage did not repeat exactly in run 034: from the
  same legalized database, `optimize_mirroring` mirrored one inverter
  either way in runs by hand, on one thread as on seven. The next stage
  evened it out in every build. Runs 036 and 037, on 12 threads, gave the
  same bytes there.
- The flow's own ECO stage still routes the whole top again (57 min in
  run 037): four ways of keeping the unchanged nets' wires (guides kept
  or taken off, the incremental round started before or after the
  repairs) each ran the router's first pass on the slice to 850,000
  violations or more, and two ended in a segmentation fault (runs 024
  and 025).
- Flat hold inside slice 1 (+2.8 ps at FF) passes with little margin, and
  the top's clock-pin slew (52.3 ps against 60) is close to its limit.
- Release 1.2 builds only when its commit's top falls the released way at
  global route (run 032). Release 2.0's flow no longer keeps the
  incremental round's guides.
- A metal-only ECO must route only its changed nets. The release 1.2 ECO
  rerouted 24,449 of 50,275 nets for 446 cells, and no incremental way of
  routing has held yet (design review E2).
- A single slot cannot drop its last completed round (design review A5),
  as in release 1.2.
- The ECO's own slew report, taken in its session after the extraction is
  read back, showed stale figures in run 027c; sign-off's figures were
  right.
- The top's clock is balanced on the global route's estimate, which puts
  the trunk's double-spaced wires at twice their extracted capacitance;
  the balance now measures with the clock layers' capacitance at 0.7,
  which brought the estimate within 8 to 56 ps of the extraction on run
  023c.
- The top's own cell count is three times the specification's estimate of
  12,000 (see the specification's levels table); it stays within the
  sign-off size bar.
- The mutant draw left eight survivors at the two levels, the same in runs
  024 and 028. Each is worked through in Verification, sections Figures
  and Mutants, in `doc/`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `model/` | reference model used by the testbench |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | directed cases, including the Murphi counterexamples |
| `murphi/` | Murphi models of the slot protocol and the slice pipeline |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | cell list, Vt mix, floorplan and routed checks, flat timing, scan and reset simulations |
| `signoff/` | `signoff` configurations and limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, verification and integration notes |

## Building and testing

Required tools: `signoff` (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), GNU
make and tclsh, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff` on the RTL (lock, design, bench, coverage, mutants; the
twelve bench runs, the abort among them), takes the slice through placement
with its spare clusters, the Vt-mix and floorplan checks and their faults,
and runs `signoff --early` on both levels.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
both levels), `make signoff` (every level to GDS, `signoff` on both and the
project's own checks; hours), `make model` (Murphi, outside CI),
`make check-floorplan`, `make check-routed`, `make flat-timing`,
`make scan-sim`, `make xcheck` and `make check-handoff` (the STIL scan
description, abstract and timing models against the final databases, and
both abstracts' pins and outlines against release 1.1's), each of the last
six with a `-fault` target that shows the check refusing a bad input.
`make stage-hashes` prints every stage's SHA-256, `make clock-report`
the clock arrival at the top's registers at SS, TT and FF, and `make
images` draws the pictures in `doc/images/`. `make -j2 signoff` runs the slice's
sign-off beside the top's flow.

Releases 1.1 and 1.2 are built from their own commits, cd84036 and 65ce189,
with the same command, `make signoff`. The 1.2 build depends on the top's
global route, as run 032 records.
