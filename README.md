# Deauville-INR reduction engine

A block-floating-point gradient reduction engine for a machine-learning
training switch. Workers send packets of eight blocks (32 INT8 mantissas and
a shared exponent each) for one of 128 slots; four reduction slices keep a
16-bit partial sum of every block, and when the last of up to 64 workers has
contributed, the engine rounds the sum back to INT8 blocks and sends it out.
It is built on ASAP7 without SLVT cells at 900 MHz, as a 5:1 strip with four
hardened slices, and is placed eight times on the switch.

![Routed top level, run 028](doc/images/reduction_engine_routed.png)

## Release 1.2 (signed off, run 032a)

Release 1.2 adds a per-slot abort: a write to `SLOT_ABORT` (0x02) ends one
slot's open round without a result and leaves the other 127 slots alone,
and `ABORTS` (0x18) counts such writes. It is delivered as a functional ECO
on release 1.1's routed top (`eco/abort/`, `make eco-signoff`): release
1.1's RTL, testbench, model and flow scripts stay as they are, the RTL,
reference model and testbench changes are patches applied to a copy, and a
script builds the new logic from cells on the routed database, by the
names of released registers and SRAM pins. The slices, the top's pins, pin
order, outline and abstract stay release 1.1's. The plan, its design review
and its Murphi model are in the specification, `doc/design_review.rst` and
`doc/model_checking.rst`; the chip team's part is in the integration notes.
The ECO is signed off with `signoff/reduction_engine_eco.toml`, which
includes the locked limits, holds ports, pins, pin order, outline,
placement and clock tree to release 1.1's database (`[frozen]`), proves the
patched top against the resynthesized patched RTL, and sets goals on the
frozen figures, with their reasons in the specification ("The ECO's
goals").

![Routed top of release 1.2, run 032a](doc/images/reduction_engine_eco_routed.png)

What has run:

- The patched copy passes `signoff run signoff/reduction_engine_eco.toml
  --only lock,design,bench,coverage,mutants` (twelve bench runs, the abort
  run among them), and CI runs the same. `make model` checks the slot
  protocol as release 1.1 and as release 1.2; the abort's counterexamples
  are directed cases in `tests/cases`.
- Run 031, trial 6, on run 028's build folder: the whole `signoff` run of
  the ECO's configuration (commit 48ab3bd) passed every check but `record`,
  which compared it with an older trial's row in that folder's own table.
  446 cells added, none removed, resized or moved, 24,449 of the top's
  50,275 nets rerouted; setup +12.7 ps at SS, hold +11.0 ps at FF; DRC and
  LVS clean; the LEF abstract byte for byte release 1.1's. The project's
  checks on that build passed: flat timing (setup +12.7 ps, hold +2.4 ps
  inside slice 1, as in release 1.1), routed checks, scan shift through the
  eight chains (40 new registers in chains 0 to 2), reset simulation, the
  STIL and timing-model checks, and the Vt mix (no SLVT; run by hand after
  its command line was fixed in 366e66d).
- Run 032a, a clean `make signoff` of 366e66d: release 1.1's databases
  came out byte for byte those of run 028 (SIGNOFF PASS at both levels,
  same figures), so the ECO started from the released database, and every
  ECO stage wrote the same bytes as run 031's trial 6 (patch, route, final
  database, LEF, netlist, Liberty, STIL; SPEF and GDS apart from their date
  stamps). The project's checks on the ECO's build (`make eco-checks`)
  passed: flat setup +12.7 ps and hold +2.4 ps, routed checks, scan shift
  through the eight chains, reset simulation, STIL and model checks, the
  LEF equal to release 1.1's, no SLVT cell. The ECO's `signoff` run gave
  **SIGNOFF PASS reduction_engine_eco** (29 passed; lock, antenna,
  rebuilt and faults not applicable, record written): 446 cells added,
  none removed, resized or moved, 24,449 of the top's 50,275 nets
  rerouted; setup +12.7 ps at SS, hold +11.0 ps at FF (shift), clock-pin
  slew 53.5 ps, port registers within 45.0 ps of the mean, DRC and LVS
  clean, IR drop 1.94%, mutants 96.7% (control 95.0%). `make signoff`
  ended with "every level and check passed" and status 0 after 5 h 28 min.

**Open for 1.2:** a clean `make signoff` builds release 1.2 only when the
top's global route falls the released way (see Rebuilds); and routing
only what the ECO changed: the ECO
reroutes the whole top (about 65 minutes on 14 threads), since the
router's track assignment lays new wires for every guided net, and the one
sequence that kept every untouched wire (held nets as special wiring) left
21 corner-spacing faults that the router does not see (run 031).

**Rebuilds:** the top does not always rebuild exactly from one commit. In
run 032 two clean builds of 366e66d agreed byte for byte at every slice
stage and every top stage up to the clock tree, and parted at the top's
global route, where the router lays the 33 nets that the stage's repairs
make another way from run to run: with address space randomization off
(commit b8bd1d6), on one thread as on 14, and with a full global route
after the incremental round (tried in 0fdab29 and reverted). No flow
setting was found that reaches it, so it is listed as the tool's. Of five
builds of the top's flow (runs 027, 028, 029, 032a, 032b), runs 028 and
032a gave the same top database, release 1.1's. The ECO applies to that
database only: its patch stage checks the rebuilt top against release
1.1's SHA-256 (`eco/abort/start.sha256`) and stops with a message on any
other, and `make eco-check-start-fault` shows the check refusing a changed
database. A clean `make signoff` therefore builds release 1.2 only when
the top's global route falls the released way.

## Release 1.1

Release 1.1 is commit cd84036. `make signoff` ran to its end from a
clean checkout of it in 3 h 11 min (run 028, `runs/028-release-cd84036.rst`)
and gave **SIGNOFF PASS at both levels**. Run 032a, a clean checkout of
366e66d (whose release 1.1 stages differ from cd84036's only in the
timing models' clock tree paths, 2f6a849, and in running under
`setarch -R`),
rebuilt the same slice and top databases byte for byte and gave SIGNOFF
PASS at both levels again, with the same figures but one: the top's port
registers lie within 44.6 ps of the mean arrival (37.9 ps in run 028),
since the slices' timing models of 2f6a849 bring their registers' own
clock tree into the mean. The project's own checks passed
on the same build: flat timing across both levels, the routed checks, the
scan shift simulation through all eight chains, the four-state reset
simulation, the Vt mix and the hand-off checks. `make views` built every
hand-off view from that build: GDS, LEF abstract, Liberty at SS, TT and FF,
gate netlist, SPEF at each corner, the SDC of each mode and the STIL scan
description, for both levels. The design is **signed off**, and
`signoff/pending` is empty. The figures below are from run 028. The
integration notes (`doc/integration.rst`) are written for the chip team.

**After 1.1:** the top's timing models from cd84036 carry wrong clock
tree paths (486.9 ps minimum above 394.8 ps maximum at FF), since
`write_timing_model` stops them at the slices' clock pins. Commit 2f6a849
writes them again from the registers' arrivals, and the hand-off check now
refuses a minimum above its maximum. On run 028's build (run 028b, not a
clean checkout) only the timing models were written again, and they read
697.1 to 884.5 ps at SS and 462.6 to 595.8 ps at FF; the hand-off checks
passed. Run 032a, a clean checkout of 366e66d, built them and passed the
hand-off checks. The chip team should take the top's models of 2f6a849 or
later.

Release 1.0 (commit 9e808e2, run 024) had the slice signed off and the top
not, for two placement repeaters 1.6 and 0.1 ps over the slew limit, and
flat timing missed. The fixes since then are in the final stage (an LVT
swap for a driver close to the slew limit, commit 1333675), in the flow's
timing across the slice pins (commit ba951f0), and in the top's ECO (a
repeater on a long scan-input wire and leaf buffers moved to their
registers, commits db56cbf and b3d8ee1). Runs 024c, 025, 026, 027 and 027c
on the way are recorded in `runs/`.

## Status

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured (run 028, commit cd84036; run 032a rebuilt the same databases) | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +29.5 ps; top +7.7 ps | sign-off |
| hold at FF, func and shift | >= 0 | slice +13.4 ps; top +11.1 ps | sign-off |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 33.1 ps; top 56.5 ps | sign-off |
| port registers from the mean clock arrival | 55.6 ps | slice 29.6 ps; top 44.6 ps (run 032a, with the slices' timing models of 2f6a849; 37.9 ps in run 028) | sign-off |
| top clock insertion (mean of the top's registers) | | 810 ps at SS, 627 at TT, 519 at FF | sign-off |
| slew at SS | 320 ps | slice within; top 299.6 ps worst | sign-off |
| flat timing across both levels | >= 0 | setup +7.7 ps at SS, hold +2.4 ps at FF | `make flat-timing` |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off |
| mutants caught | 85% (control 70%) | top 96.7% (95%); slice 96.7% (75%) | sign-off |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/check_routed.tcl` |
| Vt mix, routed (with fill) | | slice LVT 3.8%, RVT 96.2%; top LVT 3.5%, RVT 96.5% | `scripts/check_routed.tcl` |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis |
| top cells of its own (estimate) | 12,000 | 35,268 | synthesis |
| cells over both levels (estimate) | about 108,000 | 122,011 (sign-off's count of both levels) | sign-off |
| SRAMs | 23 | 23 | synthesis |
| slice die area (locked goal) | 18,900 to 19,300 um2 | 19,121 um2 (162.432 x 117.720 um) | sign-off |
| top die area (locked goal) | 121,200 to 122,400 um2 | 121,774 um2 (780.300 x 156.060 um), 5:1 | sign-off |
| slice utilization (routed) | 53% +-1 | 53.3% | sign-off |
| channels between slices | 12 um | 7.78 um | `scripts/check_routed.tcl` |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top within M7, 0 nets unrouted | `scripts/check_routed.tcl` |
| static IR drop | 2.0% top, 0.5% slice | slice 0.37%; top 1.94% | sign-off |
| DRC and LVS | clean | both clean | sign-off |
| scan | 8 chains | 8 chains of 3,444 to 3,449 flops shifted through | `make scan-sim`, `make check-handoff` |
| power (workload, TT) | | slice 31.5 mW; top 152.4 mW (estimate, typical-only SRAM models) | sign-off |
| `make signoff` from a clean checkout | about 5 h | release 1.1: 3 h 11 min on 14 threads (run 028); with the release 1.2 ECO, 5 h 28 min on 14 threads, beside other runs (run 032a) | runs 028, 032a |

Open items:

- The ECO still routes the whole top again (50 min in run 028): four ways
  of keeping the unchanged nets' wires (guides kept or taken off, the
  incremental round started before or after the repairs) each ran the
  router's first pass on the slice to 850,000 violations or more, and two
  ended in a segmentation fault (runs 024 and 025).
- The top's global route does not always repeat (run 032; see Rebuilds
  under Release 1.2): two of five builds of the top's flow gave release
  1.1's database. The cause is listed as the tool's; the ECO checks its
  start database by SHA-256.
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

It runs `signoff` on the RTL (lock, design, bench, coverage, mutants), takes
the slice through placement with the Vt-mix and floorplan checks, and runs
`signoff --early` on both levels.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make views` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
both levels), `make signoff` (every level to GDS, `signoff` on both and the
project's own checks; hours), `make model` (Murphi, outside CI),
`make check-floorplan`, `make check-routed`, `make flat-timing`,
`make scan-sim`, `make xcheck` and `make check-handoff` (the STIL scan
description, abstract and timing models against the final databases), each
of the last six with a `-fault` target that shows the check refusing a bad
input. `make -j2 signoff` runs the slice's sign-off beside the top's flow.
