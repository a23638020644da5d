# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r3](runs/route.png)

Run r3 reached GDS and a full `signoff run signoff/tws.toml` with **SIGNOFF PASS** (27 checks passed; `lock`
and six others not applicable in its clone), and every own check passed on its final database. r3 is not yet one
uninterrupted `make signoff` of a single commit: its stages came from the flows of three commits, and its finish
and views ran by hand. See Status below.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +16.8 ps | r3 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +17.5 ps at SS, +10.4 ps at TT, +4.0 ps at FF | r3 |
| Setup, `shift` at 100 MHz | slack >= 0 | +148.1 ps | r3 |
| Data slew at SS | <= 0.32 ns | 0.2982 ns at worst | r3 |
| Clock slew at flop clock pins, TT | <= 60 ps | 46.56 ps at worst (r2: 67.2 ps) | r3 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 301.7 ps and 39.9 ps, FF 206.4 ps and 27.6 ps (own check; r2: 83.8 ps at SS) | r3 |
| SLVT share | <= 25% of cells | 3.8% of 74,550 | r3 |
| Static IR drop at the workload's power | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.34%, VDD_SW 1.64%, VSS 1.69% | r3 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 89.1 mW at TT | r3 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts, DRC and LVS pass | r3 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r3 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,426 flops | r3 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r3 |
| Cells | about 48,000, ceiling 96,000 | 71,846 at synthesis, 74,550 placed with the tree and repairs | r3 |
| Outline | about 1.5:1 at 52% | 225.288 x 151.2 um die, 55.4% of the core routed | r3 |
| Insert and issue rate, long-delay workload | >= 99% | 100%, 100% | r3, bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | r3 |
| Line and branch coverage | 90% each | 100%, 99.7% | r3 |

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
LEF, Liberty at SS and FF, netlist, SPEF, SDC, UPF and the scan chain list in `build/views/`). `make excerpt RUN=name` writes
`runs/name_signoff.txt`, a short excerpt of the last sign-off report. Each Liberty view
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
or a failing test. No run since has called for one: the misses of r1, r2 and e2 were in timing repair, the clock tree and
the power grid, and r3 has none.

`signoff/pending` is empty: r3's sign-off run and own checks passed every item. Its last two rows, the clock
slew at TT and the clock skew of r2's tree, had been removed on our own measurements of r3's routed database, and
r3's sign-off run then passed `clocks` (46.56 ps at worst at TT, port skew 24.3 ps at SS).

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
our own, which gave sign-off's figure to the pin on e2, 46.6 ps of clock slew at worst. In the next session its
finish and views ran by hand in the same clone (`make` would have rebuilt it from legalization, since its stamps
were written by three commits' flows), and `signoff run signoff/tws.toml --record` passed: setup +16.8 ps at SS,
hold +4.0 ps at FF at worst, clock slew 46.56 ps, IR drop 1.69% at worst (VSS), DRC, LVS and routing clean. The
worst paths per mode and corner, the clock items and the IR figures are in `runs/r3_signoff.txt`, generated from
its report by `scripts/signoff_excerpt.py`. One uninterrupted `make signoff` from a clean clone of a single commit
is the step that remains.

The `lock` check compares the locked limits with a copy beside the checkout, which a clean clone does not have,
so it reads N/A there; run from the working copy it passes. Figures that rest on the SRAM macros' typical-only
timing and power views are estimates.
