# Deauville-INR reduction engine

A block-floating-point gradient reduction engine for a machine-learning
training switch. Workers send packets of eight blocks (32 INT8 mantissas and
a shared exponent each) for one of 128 slots; four reduction slices keep a
16-bit partial sum of every block, and when the last of up to 64 workers has
contributed, the engine rounds the sum back to INT8 blocks and sends it out.
It is built on ASAP7 without SLVT cells at 900 MHz, as a 5:1 strip with four
hardened slices, and is placed eight times on the switch.

![Routed top level, run 019](doc/images/reduction_engine_routed.png)

## Status

The slice is **signed off**: `signoff` passed all 29 checks on the slice
rebuilt in run 023 (SIGNOFF PASS), as it had in run 021. The top is **not
signed off**. Its last full `signoff` run is run 019 (682 nets without
wires, hold -17.9 ps at FF, slew at 122 pins, clock slew at 16 pins;
setup +10.2 ps passed), and `make signoff` has not yet run to its end from
a clean checkout. Every miss is listed in `signoff/pending`.

Run 023 rebuilt both levels with a new top clock tree. The clock gates are
copied into the zone of their registers, a trunk of BUFx12 chains runs from
a fork under the center column to a tap in each zone and to each slice pin,
and the zones' own trees grow from the taps. The top's registers arrive at
733 ps at SS on extracted wires (run 020: about 1,086 ps on placement
wires). At double spacing the trunk routed clean (023c, 1 h 2 min), and
that top went through its ECO (43 min of rerouting), fill, GDS, views and
`signoff`: 24 checks passed, DRC, LVS, IR drop (1.94%), clock slew
(53.2 ps), routing and the levels check among them. It is not signed off:
port skew at FF is 56.3 ps against 55.55 at 11 port registers, one hold
endpoint behind `scan_in[6]` misses by 27.2 ps at FF, one setup endpoint by
0.4 ps at SS, and 57 pins exceed the slew limit. The tree was balanced on
estimated wires, which the extraction does not bear out (groups 76 ps
apart at SS); the balance on the global route's wires that the flow now
runs was tried once outside make (groups within 40 ps). The early stages
of this top were held by `make -o` across flow changes that do not touch
them; see `runs/023-top-clock-zones.rst`.

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +29.6 ps; top -0.4 ps at 1 endpoint (miss) | sign-off, run 023 |
| hold at FF | >= 0 | slice +5.0 ps (func and shift); top -27.2 ps at 1 endpoint behind `scan_in[6]` (miss) | sign-off, run 023 |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 33.2 ps; top 53.2 ps | sign-off, run 023 |
| port registers from the mean clock arrival | 55.6 ps | slice 28.6 ps; top 56.3 ps at FF, 11 registers (miss) | sign-off, run 023 |
| top clock insertion at SS (mean of the top's registers) | | 733 ps extracted (run 023c); 1,086 ps (run 020, placement estimate) | `scripts/clock_report.tcl`, sign-off |
| slew at SS | 320 ps | slice within; top 520.6 ps, 57 pins (miss) | sign-off, run 023 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/check_routed.tcl`, run 023 |
| Vt mix, routed (with fill) | | slice LVT 3.8%, RVT 96.2%; top LVT 3.9%, RVT 96.1% | `scripts/check_routed.tcl`, run 023 |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis, run 023 |
| top cells of its own (estimate) | 12,000 | 35,275 | synthesis, run 023 |
| SRAMs | 23 | 23 | synthesis |
| slice die area (locked goal) | 18,900 to 19,300 um2 | 19,121 um2 (162.432 x 117.720 um) | sign-off, run 023 |
| top die area (locked goal) | 121,200 to 122,400 um2 | 121,773 um2 (780.300 x 156.060 um), 5:1 | floorplan, run 023 |
| slice utilization (routed) | 53% +-1 | 53.1% | sign-off, run 023 |
| channels between slices | 12 um | 7.78 um | `scripts/check_routed.tcl`, run 023 |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top within M7, 0 nets unrouted | `scripts/check_routed.tcl`, run 023 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.37%; top 1.94% | sign-off, run 023 |
| DRC and LVS | clean | both clean | sign-off, run 023 |
| power (workload, TT) | | slice 31.5 mW; top 152.4 mW (estimate, typical-only SRAM models) | sign-off, run 023 |

Figures come from the runs named, recorded in `runs/`. Run 023's top was
built with the flow of commit 88dbebf through its tree, its trunk rule was
changed by hand on the tree's database to what later commits build, and it
went from there through global and detailed routing, the ECO and the later
stages with the make rules of commit 7765df0. The balance on the global
route's wires and the slice pad fix have not run in a full top build. The
slice's flow is unchanged since run 021.

Open items:

- The top's clock tree (run 023). Balanced on placement wires, its groups
  spread over 49 to 125 ps on the global route's wires and 76 ps on the
  extracted ones (023c), and the insertion fell by about a third, not by
  half. The balance on the global route's
  wires has run once, outside make, and leaves 40 ps between groups and
  63 ps between the slices, whose pads it does not yet move.
- The top's ECO reroutes the whole top (about an hour), since the
  detailed router, given a routed block, routes every net again over the
  old wires (over 300,000 violations on the slice, with or without guides
  on the unchanged nets; run 023). Until the repairs move ahead of detailed
  routing, `make signoff` does not fit a working day, and it has not yet
  run to its end from a clean checkout.
- The ECO's other fixes (incremental global route of changed nets, port
  hold timed one corner a session with delay cells by deficit, repeaters
  on nets over 200 um) have run on the top only through their repairs
  (run 022).
- Flat timing across both levels (run 023): setup at SS -0.4 ps at one
  of the top's endpoints and hold at FF -2.8 ps, with seven endpoints
  inside slices at -0.2 to -2.8 ps.
- The top's own cell count is three times the specification's estimate of
  12,000 (see the specification's levels table); it stays within the
  sign-off size bar.
- Eight mutants survive the testbench at the two levels; each is
  equivalent at the engine's ports under the interface rules (see
  Verification, section Mutants, in `doc/`).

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
