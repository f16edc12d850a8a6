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

The slice is **signed off**: `signoff` passed every check on it (SIGNOFF
PASS, run 021). The top is **not signed off**. Its last full `signoff` run
(run 019) passed equivalence, the benches, DRC, IR drop and setup (+10.2 ps
at SS), but 682 nets that its ECO made were left without wires, hold
missed by 17.9 ps at FF on paths from `out_ready`, 122 pins exceeded the
slew limit and 16 clock pins the clock slew bar. `make signoff` from a
clean checkout (run 020) rebuilt and signed off the slice and routed the
top, and then stopped in the top's ECO (GRT-0703), so it gave no top
database, GDS or sign-off. The ECO has been changed for each of these
causes, and the changed ECO has run on the top through its repairs (run
022: one endpoint left at -17.9 ps of setup before routing), but not yet
through routing and sign-off. Every miss is listed in `signoff/pending`.

**RTL freeze** is declared at commit 6bb7aba, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C: setup | >= 0 | slice +31.4 ps; top +10.2 ps | sign-off, runs 021, 019 |
| hold at FF | >= 0 | slice +6.8 ps (func and shift); top -17.9 ps (miss) | sign-off, runs 021, 019 |
| clock-pin slew at TT (ASAP7 bar) | 60 ps | slice 33.7 ps; top 79.0 ps at 16 pins (miss) | sign-off, runs 021, 019 |
| port registers from the mean clock arrival | 55.6 ps | slice 28.8 ps at SS | sign-off, run 021 |
| slew at SS | 320 ps | slice within; top 730 ps, 122 pins (miss) | sign-off, runs 021, 019 |
| throughput | 1000 flits per kcycle at 32 lanes | 1000 | bench `workload` |
| latency | 18 cycles | 17 | bench `workload` |
| SLVT instances | 0 | 0 in both netlists and both routed databases | `scripts/vt_mix.tcl`, runs 019, 021 |
| Vt mix, routed slice | | LVT 3.8%, RVT 96.2% (with fill) | `scripts/check_routed.tcl`, run 021 |
| lanes per slice | 16 to 32 | 32 | synthesis |
| slice cells (estimate) | 24,000 | 24,224 | synthesis |
| top cells of its own (estimate) | 12,000 | 35,268 | synthesis |
| SRAMs | 23 | 23 | synthesis |
| top outline | 5:1 | 780.30 x 156.06 um | run 020 |
| slice utilization (routed) | 53% +-1 | 53.1% | `scripts/check_routed.tcl`, run 021 |
| channels between slices | 12 um | 7.78 um | placed top, run 020 |
| routing layers | slice M1-M6, top M1-M7 | slice within M6; top 682 nets unrouted | `scripts/check_routed.tcl`, runs 021, 019 |
| static IR drop | 2.0% top, 0.5% slice | slice 0.37%; top within its bar | sign-off, runs 021, 019 |
| DRC and LVS | clean | slice clean; top 0 DRC markers, LVS open on the 682 nets | sign-off, runs 021, 019 |
| power (workload, TT) | | slice 31.5 mW; top 152.7 mW | sign-off, runs 021, 019 |

Figures come from the runs named, recorded in `runs/`. Run 021 is run
020's routed slice (`make signoff` on a clean checkout of commit 8d8c2c6)
through the ECO of commit 8827088 and the later stages of the flow. Run
019 was made with the flow of commit 6b45044 on the top of run 018, which
was built on an earlier slice with the same abstract. The flow of this
commit differs from run 021's only in the top's ECO.

Open items:

- The top's clock insertion delay, about 1.1 ns at SS and 0.7 ns at FF
  (run 020). Port budgets count from a register near the mean arrival, and
  the 5% derates on the two clock paths, which share only the trunk, take
  about 110 ps of every input path's setup at SS and ask about 70 ps of
  hold delay at FF. The tree balances the top's registers against the
  slices (249 ps inside) with several hundred pad buffers. A shorter tree is
  the main open work.
- The top's ECO: the 682 open nets of run 019 and the GRT-0703 stop of run
  020 (the incremental global route now starts after the repairs and each
  changed net is made again), the hold misses on paths from input ports
  (now timed one corner a session, with delay cells chosen by deficit) and
  the slew of the deal nets (repeaters on nets over 200 um). Run 022 took
  these through the repairs; the routed result is not known.
- The top's clock slew at 16 pins (run 019), on clock leaves that the ECO
  splits.
- Flat timing across both levels (`make flat-timing`, run 019): setup at
  SS -21.8 ps into a slice, where a deal net arrives with a slow edge at a
  slice's hold buffer, and -47.0 ps at the top's own endpoints, partly on
  the unrouted nets.
- The top's own cell count is three times the specification's estimate of
  12,000. The packet buffer that holds each packet until it is complete
  (2,112 bits), the 64-entry exponent store of the result FIFO and the
  round stages account for most of it; it stays within the sign-off size bar.
- Eight mutants survive the testbench at the two levels; each is
  equivalent at the engine's ports under the interface rules (see
  Verification, section Mutants, in `doc/`).
- `make signoff` has not yet run to its end from a clean checkout: run 020
  stopped in the top's ECO, and an earlier attempt at commit 42a455a was
  stopped by hand at the slice's ECO stage.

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
