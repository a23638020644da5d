# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r2](runs/route.png)

The block is **not signed off**. `make signoff` builds it from a clean checkout to GDS with no router violation
(run r2). Its sign-off run passes 23 checks, among them DRC, LVS, equivalence, gate-level simulation, power and
the static IR drop on all three rails, and hold in every mode and corner. Open are one setup endpoint 0.57 ps
short at SS, one data pin and one flop clock pin over their slew limits, and the clock skew at SS in our own
check (83.8 ps against 80 ps). Every open item is listed in `signoff/pending`, and under Status below.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | -0.57 ps at 1 of 28,143 endpoints | r2 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +4.4 ps at SS, +7.1 ps at TT, +1.1 ps at FF | r2 |
| Setup, `shift` at 100 MHz | slack >= 0 | +175 ps | r2 |
| Data slew at SS | <= 0.32 ns | 0.3253 ns at 1 pin | r2 |
| Clock slew at flop clock pins, TT | <= 60 ps | 67.2 ps at 1 of 13,426 pins | r2 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 332.4 ps and 83.8 ps, FF 232.2 ps and 58.7 ps | r2 |
| SLVT share | <= 25% of cells | 3.8% of 74,614 | r2 |
| Static IR drop at the workload's power | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.34%, VDD_SW 1.64%, VSS 1.73% | r2 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 89.4 mW, 64.4 mW of it in the macros | r2 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | r2 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r2 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,426 flops | r2 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r2 |
| Cells | about 48,000, ceiling 96,000 | 71,846 at synthesis, 74,614 placed with the tree and repairs | r2 |
| Outline | about 1.5:1 at 52% | 225.288 x 151.2 um die, 52.5% placed, 55.5% routed | r2 |
| Insert and issue rate, long-delay workload | >= 99% | 100%, 100% | r2, bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | r2 |
| Line and branch coverage | 90% each | 100%, 99.7% | r2 |

Runs are listed in `runs/README.rst`, each with its record.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with simulation models of the SRAM macros and the clock gate cell in `rtl/macros/` |
| `tb/tws_tb.sv` | Self-checking top-level testbench, twelve runs listed in `design.json` |
| `model/` | Transaction-level reference model in Python |
| `tests/cases/` | Model unit tests, the heap unit bench and the four-state reset simulation |
| `doc/` | Specification, interface, design review |
| `flow/` | ORFS configuration, floorplan, fence, power grid and scan hooks, constraints by mode |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `scripts/` | The project's own checks and flow helpers |
| `runs/` | Table of runs and their records |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/tws.toml`
counts as signed off. `pytest` is installed by `.ci/run` when missing.

## Running

The test command is

    make ci

It runs the model's unit tests, the four-state reset simulation, `signoff` on lock, design, bench, mutants and
coverage, the flow through legalization and scan stitching (`make legalize`), `signoff --early` on the placed
database and `scripts/check_placed.py`, which holds it to the floorplan and scan targets. `.ci/run` installs what
these steps need and calls `make ci`.

`make signoff` builds everything from the committed files to GDS and the hand-off views, then runs
`signoff run signoff/tws.toml` and `scripts/own_checks.sh`. It takes about three hours. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, the figures that later sign-off runs are compared with. The stages are `make
synth`, `floorplan`, `place`, `legalize`, `cts`, `groute`, `route`, `eco` (a change of cell flavour on the
routed database against its extracted wires, `flow/scripts/eco_swap.tcl`), `finish` (GDS) and `views` (GDS, abstract
LEF, Liberty at SS and FF, netlist, SPEF, SDC, UPF and the scan chain list in `build/views/`). Each Liberty view
is written in a session of its own and without the ports' driving cell. Results go to
`build/flow/`. Stages rebuild when the content of their inputs changes.

The sign-off command measures what it can. Our own scripts cover the rest and are held to `signoff/pending`
in the same way:

| Script | Checks |
| --- | --- |
| `scripts/clock_report.sh` | insertion delay and skew of `clk` at every flop and macro clock pin, SS and FF |
| `scripts/slvt_share.py` | SLVT share of the standard cells |
| `scripts/check_placed.py` | outline, utilization, fence, macros, pins, scan chains, supplies and routing layers |
| `scripts/scan_shift_sim.sh` | a random pattern shifted through all eight chains of the final netlist |
| `scripts/reset_sim.sh` | four-state reset of the RTL, no control output unknown |
| `scripts/power_cycle_sim.sh` | four-state power cycle of the heap in the final netlist |

## Status

The RTL is frozen at commit ba04c7f, its last change. Since then a change needs a reason from a report, a review
or a failing test. Neither run r1 nor run r2 called for one: their misses are in timing repair, the clock tree and
the power grid.

What is open, with its figure, stands in `signoff/pending`:

- setup at SS in `func` and `heapoff`: -0.57 ps at one endpoint (`u_pool/first_select[0]` to
  `u_pool/queue_count[2][1]`)
- data slew 0.3253 ns at one pin at SS (`u_pool/_15138_/Y`)
- clock slew 67.2 ps at one flop clock pin at TT, at the far end of a leaf net that runs round the head-table macros
- clock skew 83.8 ps at SS in `scripts/clock_report.sh` (latest sinks the insert head table's clock pins)

Run r2 is the first `make signoff` from a clean clone. It stopped twice, and each fix was pulled into the same
clone before `make signoff` went on from the first changed stage (see its record). Its sign-off run ended
`SIGNOFF FAIL` only because `signoff/pending` still listed the IR drop of r1, which now passes. With the rows
renewed, `signoff run --only ir,slack,clocks,electrical` on the same database passed `ir` and left `slack`,
`clocks` and `electrical` open, so every check of r2 passes or is listed.
The remaining setup and slew misses are small enough for a change of cell flavour on the routed database, which
needs no new routing; that ECO is not written yet, and `flow/scripts/eco.tcl` (run e1) is still not part of
`make`. The `lock` check compares the locked limits with a copy beside the checkout, which the clean clone of r2
did not have, so it read N/A there; run from the working copy at the same commit it passes. Figures that rest on the SRAM macros' typical-only timing and power views are estimates.
