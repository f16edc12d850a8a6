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

The design is **not signed off**. The slice is routed, repaired by an ECO
stage on its routed database and passes every `signoff` check but one: a
single flop output sits exactly at the 320 ps slew limit at SS (run 012).
Its routed utilization is 51.7%, outside 53% within one point, because the
outline was sized for more cell growth than the flow now gives. The top has
its own clock trunk and reaches global route with no overflow, setup at
-26.5 ps at SS and hold at -26.0 ps at FF after repair (run 016); its
detailed routing, GDS, views and `signoff` run are not done yet. Every miss
is listed in `signoff/pending`.

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +34.0 ps (routed, extracted); top -26.5 ps (global route) | runs 012, 016 |
| hold at FF | >= 0 | slice +6.6 ps (routed, func and shift); top -26.0 ps (global route) | runs 012, 016 |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 39.6 ps | run 012 |
| port registers from the mean clock arrival | 55.6 ps | slice 28.0 ps at SS | run 012 |
| slew at SS | 320 ps | slice 320.0 ps at one pin (miss) | run 012 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists, both placed databases and the routed slice | `scripts/vt_mix.tcl` |
| Vt mix, slice netlist | | LVT 9.7%, RVT 90.3% | synthesis |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis, run 010 |
| top cells of its own (estimate) | 12,000 | 35,275 | synthesis |
| SRAMs | 23 | 23 | synthesis |
| top outline | 5:1 | 785.70 x 157.14 um | run 005 |
| slice utilization (routed) | 53% +-1 | 51.7% (miss) | run 012 |
| channels between slices | 12 um | 7.78 um | run 005 |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top not routed | `scripts/check_routed.tcl` on run 011 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.33%; top not yet run | run 012 |
| DRC and LVS, slice | clean | 0 markers, LVS clean | run 012 |

Figures come from the runs named, recorded in `runs/`. Run 016 was made
with the flow of commit 1b8dcb2, whose clock tree stage differs from
today's only in how the SRAMs' leaf buffers are chosen. Run 012 was made
with the flow of commit 2548b06 on the RTL of commit 6bb7aba, with the
slice's bench running `workload` only; the slice's `signoff` output of that
run is summarized in its record.

Open items:

- The top's clock tree (`flow/reduction_engine/clock_trunk.tcl`, run 016)
  balances the clock gates' groups with 825 pad buffers and puts the
  registers near 1.19 ns of insertion at SS. The tree builder alone left
  the registers spread over 758 ps. A shallower tree is still to be found.
- The top's routing, GDS, views and full `signoff` run, and the flat timing
  of both levels together (`make flat-timing`, not yet run on routed
  views).
- The slice's one pin at the slew limit at SS, and its outline: at 53% the
  routed cells and macros (9,819 um2) need a core of about 18,530 um2, 2.5%
  smaller than today's.
- The top's own cell count is three times the specification's estimate of
  12,000. The packet buffer that holds each packet until it is complete
  (2,112 bits), the 64-entry exponent store of the result FIFO and the
  round stages account for most of it; it stays within the sign-off size bar.
- Eight mutants survive the testbench at the two levels; each is
  equivalent at the engine's ports under the interface rules (see
  Verification, section Mutants, in `doc/`).
- `make signoff` has not yet been run to its end from a clean checkout.
  Its one attempt in this state stopped at the top's repair after the
  stock clock tree (RSZ-0060, the hold buffer limit).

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
