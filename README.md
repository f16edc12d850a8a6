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

The design is **not signed off**. Both levels are placed at full size; the
clock tree, routing and the full `signoff` run are the next work. RTL and
testbench pass the function checks of `signoff`.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.111 ns, WNS >= 0 | slice -6.1 ps, top +148.6 ps, placed with ideal clocks | runs 004, 005 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists and the placed slice | `make check-vt` |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,193 | synthesis |
| top cells of its own (estimate) | 12,000 | 35,112 | synthesis |
| SRAMs | 23 | 23 | synthesis |
| top outline | 5:1 | 785.70 x 157.14 um | run 005 |
| slice utilization (routed) | 53% +-1 | 51% placed, not yet routed | run 004 |
| channels between slices | 12 um | 7.78 um | run 005 |
| routing layers | slice M1-M6, top M1-M7 | configured, not yet routed | flow settings |
| static IR drop | 2.0% top, 0.5% slice | not yet run | |
| hold at FF | >= 0 | not yet run | |

Figures come from the RTL of commit 57dbbc4 and the flow of commit 3411281.
Commit d61d427 shortened the slice's R1 path since; the placement has not
been repeated on it yet.

Open items:

- Clock trees, routing, GDS, views and the full `signoff` run at both levels.
- Scan chains are swapped in but not stitched; the scan shift and four-state
  simulations wait for them.
- The top's own cell count is three times the specification's estimate of
  12,000. The packet buffer that holds each packet until it is complete
  (2,112 bits), the 64-entry exponent store of the result FIFO and the
  round stages account for most of it; it stays within the sign-off size bar.
- Two mutants survive the testbench; both change behaviour only under inputs
  that the interface rules out (see doc/verification.rst).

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

Other targets: `make synth`, `make place`, `make views`, `make model` (Murphi,
outside CI), `make check-floorplan`.
