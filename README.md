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

The design is **not signed off**. Both levels have been taken to a routed
database, a GDS and the hand-off views, and `signoff` has been run in full
on each. The slice passes every check but one: a single flop output sits
exactly at the 320 ps slew limit at SS (run 015). The top (run 019) passes
equivalence, the benches, DRC, IR drop and setup (+10.2 ps at SS), but 682
nets that its ECO made were left without wires, hold misses by 17.9 ps at
FF on paths from `out_ready`, 122 pins exceed the slew limit and 16 clock
pins the clock slew bar. The causes are found and the flow is changed (see
run 019); the changed flow has not yet run on the top. Every miss is listed
in `signoff/pending`.

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +34.0 ps; top +10.2 ps | sign-off, runs 015, 019 |
| hold at FF | >= 0 | slice +6.6 ps (func and shift); top -17.9 ps (miss) | sign-off, runs 015, 019 |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 39.6 ps; top 79.0 ps at 16 pins (miss) | sign-off, runs 015, 019 |
| port registers from the mean clock arrival | 55.6 ps | slice 31.4 ps at SS | sign-off, run 015 |
| slew at SS | 320 ps | slice 320.0 ps at one pin (miss); top 730 ps, 122 pins (miss) | sign-off, runs 015, 019 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/vt_mix.tcl`, run 019 |
| Vt mix, slice netlist | | LVT 9.7%, RVT 90.3% | synthesis |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis, run 010 |
| top cells of its own (estimate) | 12,000 | 35,268 | synthesis, run 019 |
| SRAMs | 23 | 23 | synthesis |
| top outline | 5:1 | 785.70 x 157.14 um | run 005 |
| slice utilization (routed) | 53% +-1 | 51.7% (miss) | run 012 |
| channels between slices | 12 um | 7.78 um | run 005 |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top 682 nets unrouted | `scripts/check_routed.tcl`, runs 012, 019 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.33%; top within its bar | sign-off, runs 015, 019 |
| DRC and LVS | clean | slice clean; top 0 DRC markers, LVS open on the 682 nets | sign-off, runs 015, 019 |
| power (workload, TT) | | slice 31.4 mW; top 152.7 mW | sign-off, runs 015, 019 |

Figures come from the runs named, recorded in `runs/`. Runs 015 and 019
were made with the flow of commit 6b45044, run 019 on the routed top of run
018 (flow of commit 1b8dcb2). Commit 8d8c2c6 changes the ECO stage and the
slice outline; `make signoff` from a clean checkout of it has been started
and its figures are not in this table.

Open items:

- The top's ECO: the 682 open nets, the hold misses on paths from input
  ports and the slew of the deal nets, each with a change in the flow that
  has not yet run on the top (run 019).
- The top's clock slew at 16 pins, on clock leaves that the ECO splits
  where a leaf spans more than 60 um.
- Flat timing across both levels (`make flat-timing`, run 019): setup at
  SS -21.8 ps into a slice, where a deal net arrives with a slow edge at a
  slice's hold buffer, and -47.0 ps at the top's own endpoints, partly on
  the unrouted nets.
- The slice's one pin at the slew limit at SS, and its outline: the flow
  now allows the 10% growth measured in run 012 instead of 16%, which
  should bring it to 53%, not yet rerun.
- The top's own cell count is three times the specification's estimate of
  12,000. The packet buffer that holds each packet until it is complete
  (2,112 bits), the 64-entry exponent store of the result FIFO and the
  round stages account for most of it; it stays within the sign-off size bar.
- Eight mutants survive the testbench at the two levels; each is
  equivalent at the engine's ports under the interface rules (see
  Verification, section Mutants, in `doc/`).
- `make signoff` has not yet run to its end from a clean checkout. An
  attempt at commit 42a455a was stopped by hand at the slice's ECO stage,
  by a command that ended the wrong process, and never completed.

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
`make scan-sim` and `make xcheck`, each of the last five with a `-fault`
target that shows the check refusing a bad input.
