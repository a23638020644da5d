# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r2](runs/route.png)

The block is **not signed off**. `make signoff` builds it from a clean checkout to GDS with no router violation
(run r2). On r2's routed database the flavour-swap stage closes setup and data slew (run e2): sign-off passes
setup (+19.3 ps at SS) and hold in every mode and corner, slew, LVS, DRC and routing on its final database, and
its full run on the first version of the stage passed IR drop on all three rails, power, equivalence and
gate-level simulation. r2's clock tree missed the clock slew at one flop clock pin at TT and the
skew at SS in our own check (83.8 ps against 80 ps). The new tree of run r3 reads 46.6 ps and 39.9 ps on its
routed database in our own checks, but r3 has not yet reached GDS and sign-off. See Status below.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +19.3 ps | e2 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +4.4 ps at SS, +7.1 ps at TT, +1.1 ps at FF | e2 |
| Setup, `shift` at 100 MHz | slack >= 0 | +175 ps | e2 |
| Data slew at SS | <= 0.32 ns | 0.2986 ns at worst | e2 |
| Clock slew at flop clock pins, TT | <= 60 ps | 46.6 ps at worst, in our own TT session on the routed database (sign-off not yet run; r2: 67.2 ps) | r3 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 301.7 ps and 39.9 ps, FF 206.4 ps and 27.6 ps, on the routed database (r2: 83.8 ps at SS) | r3 |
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
or a failing test. No run since has called for one: the misses of r1, r2, e2 and r3 are in timing repair, the
clock tree and the power grid.

`signoff/pending` is empty. Its last two rows, the clock slew at TT and the clock skew of r2's tree, were removed
on our own measurements of r3's routed database (below); r3's sign-off run has not been made, and it decides.

Run e2 took r2's routed database through the new flavour-swap stage (`make eco`, between `route` and `finish`):
against the extracted wires it swaps the slowest RVT or LVT stage of each setup path under a 10 ps margin, and the
driver of each pin over 300 ps of slew, to the SLVT cell of the same footprint, and keeps no swap that costs hold.
Five cells changed, and sign-off's slack and electrical checks passed in every mode and corner. Its first version
wrote the database after extraction, which drops the router's wire patches, and the full sign-off run of e2 then
failed DRC, LVS and routing; the stage now applies its swaps to the routed database loaded afresh
(`flow/scripts/eco_apply.tcl`). Taken again that way, LVS, DRC, routing, slack and electrical all passed on the
new final database; the other checks were not run again on it.

Run r3 builds the clock tree that r2's misses called for: leaf clusters of 30 flops within 40 um, lone flops and
macro clock buffers moved next to the median arrival or given a delay buffer, and leaf nets across a macro split
before global routing. At the tree stage its skew in our own check is 30.0 ps at SS against 58.5 ps for r2's tree
at the same stage. r3 passed global routing (+25.3 ps setup, hold +18.6 / +9.8 ps, no overflow, after two
stops that its record gives) and detailed routing (0 violations). On its routed database the flow's extraction
reads +16.8 ps of setup at SS, our own clock check 39.9 ps of skew at SS (301.7 ps insertion), and a TT session of
our own, which gave sign-off's figure to the pin on e2, 46.6 ps of clock slew at worst. Its finish stage, views,
sign-off run and the rest of the own checks had not run when the session ended.

The `lock` check compares the locked limits with a copy beside the checkout, which a clean clone does not have,
so it reads N/A there; run from the working copy it passes. Figures that rest on the SRAM macros' typical-only
timing and power views are estimates.
