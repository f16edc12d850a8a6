# Deauville-INR reduction engine

A block-floating-point gradient reduction engine for a machine-learning
training switch. Workers send packets of eight blocks (32 INT8 mantissas and
a shared exponent each) for one of 128 slots; four reduction slices keep a
16-bit partial sum of every block, and when the last of up to 64 workers has
contributed, the engine rounds the sum back to INT8 blocks and sends it out.
It is built on ASAP7 without SLVT cells at 900 MHz, as a 5:1 strip with four
hardened slices, and is placed eight times on the switch.

![Routed top level, run 024 (024c)](doc/images/reduction_engine_routed.png)

## Release 1.0

Release 1.0 is commit 9e808e2. `make signoff` ran to its end from a clean
checkout of it in 2 h 49 min (run 024, `runs/024-release-9e808e2.rst`),
and `make views` built every hand-off view from that build: GDS, LEF
abstract, Liberty at SS, TT and FF, gate netlist, SPEF at each corner,
the SDC of each mode and the STIL scan description, for both levels. The
figures below are from that run. The integration notes
(`doc/integration.rst`) are written for the chip team.

The slice is **signed off** (SIGNOFF PASS). The top is **not signed off**
in 1.0: setup, hold, port skew, clock slew, DRC, LVS, IR drop, routing
and the levels check passed, and two pins missed the slew bar at SS, by
1.6 and 0.1 ps (placement repeaters that the ECO's reroute lengthened).
Sign-off's verdict was FAIL, since three pending rows for run 023's misses
had nothing left under them. The project's flat timing also misses (see
Open items). `signoff/pending` at this commit holds what still misses after
run 024c: flat timing.

**After 1.0:** commit 1333675 swaps a driver whose net comes within 2% of
the slew limit on the routed wires to the LVT cell of its own size in the
final stage, which moves no wire. `make signoff` on run 024's build,
redoing the final stage onward at both levels (run 024c, not a clean
checkout), gave **SIGNOFF PASS at both levels**: the top passed all 28
checks with setup +14.8 ps at SS, hold +12.1 ps at FF and no pin over the
slew limit. The project's flat timing still missed there. The first attempt
at the swap (024b) extracted the wires ahead of writing the database, which
broke the routing of both levels (LVS and DRC failed); the record gives both.

Commit ba951f0 takes the flat timing misses at their causes: the slice's
ECO repairs hold to 18 ps, and the top's flow (not its sign-off) takes
100 ps of setup uncertainty at the slices' clock pins. Run 025, a clean
checkout of that commit, ended with the top's sign-off failed and its
failing check unread (build lost); run 026 was stopped by its session's
end.

**Run 027** (`runs/027-release-62e86af.rst`), a clean checkout of commit
62e86af with the same flow, ran `make signoff` to its end in 2 h 58 min.
The slice is **signed off** again. The top is **not signed off**: it
routed with 0 violations and passed every sign-off check but two, slew
at SS (3 pins, worst 337.7 ps against 320) and clock-pin slew at TT
(22 pins, worst 65.0 ps against 60). Flat timing passed for the first
time on a clean build (setup +8.8 ps, hold +2.4 ps), as did the routed
checks, the scan shift and reset simulations and the hand-off checks.

| run 027 (62e86af, clean checkout) | slice | top |
|---|---|---|
| sign-off | PASS | FAIL (electrical, clocks) |
| setup at SS | +29.5 ps | +9.7 ps |
| hold at FF, func and shift | +13.4 ps | +13.3 ps |
| slew at SS, limit 320 ps | within | 337.7 ps at 3 pins (miss) |
| clock-pin slew at TT, limit 60 ps | within | 65.0 ps at 22 pins (miss) |
| port skew, limit 55.6 ps | within | 46.8 ps |
| static IR drop | within | 1.94% |
| power (workload, TT) | 31.5 mW | 152.4 mW (estimate, typical-only SRAM models) |
| flat timing | setup +8.8 ps, hold +2.4 ps | |

Both misses come from the top's ECO: a slice scan-input gate that the
legalizer moved 232 um from its driver, a net that the ECO's whole
reroute laid 8% longer, and two clock leaves whose buffers sat 35 and
38 um from their registers. Commits db56cbf and b3d8ee1 change the top's
ECO for them (a repeater on a chain wire over 200 um, leaf buffers moved
to their registers, slew repaired to 20% under the limit). Run 027c redid the top from its ECO onward on run 027's build with
those commits (not a clean checkout) and gave **SIGNOFF PASS at the top**
(setup +13.4 ps, hold +11.8 ps, clock-pin slew 57.4 ps at TT, no pin
over the slew limit), beside the slice's PASS from run 027. The design
is still not signed off: that needs one clean `make signoff` of the
current commit with both levels passing, which has not yet run. The
project's own checks were not read on 027c's build.

## Status

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured (run 024) | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +29.6 ps; top +14.8 ps | sign-off |
| hold at FF, func and shift | >= 0 | slice +5.0 ps; top +12.1 ps | sign-off |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 33.2 ps; top 55.3 ps | sign-off |
| port registers from the mean clock arrival | 55.6 ps | slice 28.6 ps; top 41.7 ps | sign-off |
| top clock insertion (mean of the top's registers) | | 763 ps at SS, 589 at TT, 487 at FF | sign-off |
| slew at SS | 320 ps | slice within; top 321.6 ps at 2 pins in 1.0 (miss), none over in 024c | sign-off |
| flat timing across both levels | >= 0 | setup -34.7 ps at 1 endpoint, hold -2.7 ps at 7 endpoints inside slices (miss) | `make flat-timing` |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| line and branch coverage | 90% | 100% and 100% at both levels | sign-off |
| mutants caught | 85% (control 70%) | top 96.7% (95%); slice 96.7% (75%) | sign-off |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/check_routed.tcl` |
| Vt mix, routed (with fill) | | slice LVT 3.8%, RVT 96.2%; top LVT 3.8%, RVT 96.2% | `scripts/check_routed.tcl` |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis |
| top cells of its own (estimate) | 12,000 | 35,268 | synthesis |
| cells over both levels (estimate) | about 108,000 | 122,011 (sign-off's count of both levels) | sign-off |
| SRAMs | 23 | 23 | synthesis |
| slice die area (locked goal) | 18,900 to 19,300 um2 | 19,121 um2 (162.432 x 117.720 um) | sign-off |
| top die area (locked goal) | 121,200 to 122,400 um2 | 121,774 um2 (780.300 x 156.060 um), 5:1 | sign-off |
| slice utilization (routed) | 53% +-1 | 53.1% | sign-off |
| channels between slices | 12 um | 7.78 um | `scripts/check_routed.tcl` |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top within M7, 0 nets unrouted | `scripts/check_routed.tcl` |
| static IR drop | 2.0% top, 0.5% slice | slice 0.37%; top 1.94% | sign-off |
| DRC and LVS | clean | both clean | sign-off |
| scan | 8 chains | 8 chains of 3,444 to 3,449 flops shifted through | `make scan-sim`, `make check-handoff` |
| power (workload, TT) | | slice 31.5 mW; top 152.2 mW (estimate, typical-only SRAM models) | sign-off |
| `make signoff` from a clean checkout | about 5 h | 2 h 49 min on 14 threads | run 024 |

Open items:

- Slew at SS: two placement repeaters of the top at 321.6 and 320.1 ps
  (run 024). The ECO sizes drivers on the wires before its reroute, and
  the reroute lengthened these two nets. From commit 1333675 the final stage
  swaps such drivers to LVT in place; run 024c passed slew at both levels
  on run 024's build. Run 027 missed again at 3 pins (337.7 ps), for the
  causes given above, and at 22 clock pins at TT (65.0 ps); run 027c
  passed both on that build.
- Flat timing (run 024): the reset path from the center column into
  slice 0 missed setup at SS by 34.7 ps in the flat design, and seven hold
  endpoints inside the slices by 0.2 to 2.7 ps. Commit ba951f0 repairs
  both in the flow. In run 027, a clean checkout, `make flat-timing`
  passed with setup +8.8 ps at SS and hold +2.4 ps at FF, but the top
  there did not pass sign-off, so the flat result is not yet on a
  signed-off build.
- The ECO still routes the whole top again (47 min in run 024): four ways
  of keeping the unchanged nets' wires (guides kept or taken off, the
  incremental round started before or after the repairs) each ran the
  router's first pass on the slice to 850,000 violations or more, and two
  ended in a segmentation fault (runs 024 and 025).
- The top's clock is balanced on the global route's estimate, which puts
  the trunk's double-spaced wires at twice their extracted capacitance;
  the balance now measures with the clock layers' capacitance at 0.7,
  which brought the estimate within 8 to 56 ps of the extraction on run
  023c. Port hold cells placed at the end of a long wire add little
  delay, and the ECO's whole reroute moves a port path by about 15 ps
  (run 024 record).
- The top's own cell count is three times the specification's estimate of
  12,000 (see the specification's levels table); it stays within the
  sign-off size bar.
- Run 024's draw of mutants left eight survivors at the two levels. Each
  is worked through in Verification, sections Figures and Mutants, in
  `doc/`; the last, the reset of `n1_valid` (mutant 106), is equivalent at
  the engine's ports for the same reason as that of `r1_valid` (mutant 102).
- The top missed slew at SS (337.7 ps at 3 pins) and clock-pin slew at TT
  (65.0 ps at 22 pins) in run 027, a clean checkout; run 027c passed both
  on run 027's build after the ECO fixes. No clean checkout of the fixes
  has run yet.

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
