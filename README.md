# Deauville-INR reduction engine

A block-floating-point gradient reduction engine for a machine-learning
training switch. Workers send packets of eight blocks (32 INT8 mantissas and
a shared exponent each) for one of 128 slots; four reduction slices keep a
16-bit partial sum of every block, and when the last of up to 64 workers has
contributed, the engine rounds the sum back to INT8 blocks and sends it out.
It is built on ASAP7 without SLVT cells at 900 MHz, as a 5:1 strip with four
hardened slices, and is placed eight times on the switch.

![Placed top level](doc/images/reduction_engine_placed.png)

## Status

The design is **not signed off**. The slice is routed and passes every
`signoff` check but two: hold at FF misses by 7.5 ps on 16 scan-in
endpoints, and the clock arrival at the scan-chain lockup latches and the
clock slew at two registers miss their bars (`signoff/pending`, run 011).
The top is placed with its scan chains stitched; its clock tree, routing and
full `signoff` run are the next work.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +20.3 ps (routed); top +148.6 ps (placed, ideal clocks) | run 011; run 005 |
| hold at FF | >= 0 | slice -7.5 ps (routed, 16 endpoints); top not yet timed | run 011 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists, both placed databases and the routed slice | `scripts/vt_mix.tcl` |
| Vt mix, slice netlist | | LVT 9.7%, RVT 90.3% | synthesis |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis, run 010 |
| top cells of its own (estimate) | 12,000 | 35,275 | synthesis |
| SRAMs | 23 | 23 | synthesis |
| top outline | 5:1 | 785.70 x 157.14 um | run 005 |
| slice utilization (routed) | 53% +-1 | 52.0% | run 011 |
| channels between slices | 12 um | 7.78 um | run 005 |
| routing layers | slice M1-M6, top M1-M7 | slice M2-M6 used; top not routed | run 010 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.34%; top not yet run | run 011 |
| DRC and LVS, slice | clean | 0 markers, LVS clean | run 011 |

Figures come from the runs named, recorded in `runs/`. Run 011 was made on
the RTL of commit 6bb7aba with the constraints of commit efaf786 and the
flow of commit ecbc8c2; the slice's `signoff` figures of run 011 are in
`runs/signoff.csv`.

Open items:

- The slice's remaining sign-off misses (`signoff/pending`): a hold repair
  after the incremental reroute, or a hold ECO on the routed database, and
  the lockup latches' clock arrival.
- The top's clock tree, routing, GDS, views and full `signoff` run, and the
  flat timing of both levels together.
- The top's own cell count is three times the specification's estimate of
  12,000. The packet buffer that holds each packet until it is complete
  (2,112 bits), the 64-entry exponent store of the result FIFO and the
  round stages account for most of it; it stays within the sign-off size bar.
- Eight mutants survive the testbench at the two levels; each changes
  behaviour only under inputs that the interface rules out (see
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
| `scripts/` | cell list, Vt mix and floorplan checks |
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
`make views`, `make signoff` (every level to GDS, `signoff` on both and the
project's own checks; hours), `make model` (Murphi, outside CI),
`make check-floorplan`, `make scan-sim` and `make xcheck`.
