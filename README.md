# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r1](runs/route.png)

The block is **not signed off**. It is routed to GDS with no router violation, and the full sign-off run ends
`SIGNOFF OPEN` with 24 checks passed, DRC, LVS, equivalence and gate-level simulation among them. Open are a few
setup, hold and slew misses of under 15 ps and the static IR drop, which is over the limit on all three rails
(run r1). Every open item is listed in `signoff/pending`, and under Status below.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | -14.1 ps, 13 endpoints | r1 |
| Hold, every mode, SS, TT and FF | slack >= 0 | -7.3 ps at SS, -0.45 ps at FF | r1 |
| Setup, `shift` at 100 MHz | slack >= 0 | +206 ps | r1 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 313.2 ps and 71.9 ps, FF 222.9 ps and 55.2 ps | r1 |
| SLVT share | <= 25% of cells | 3.8% of 74,006 | r1 |
| Static IR drop at the workload's power | <= 2.4% on VDD, VDD_SW and VSS | VDD 3.30%, VDD_SW 5.83%, VSS 5.28% | r1 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 89.1 mW, 64.4 mW of it in the macros | r1 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | r1 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r1 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,426 flops | r1 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r1 |
| Cells | about 48,000, ceiling 96,000 | 71,846 at synthesis, 74,006 placed with the tree and repairs | r1 |
| Outline | about 1.5:1 at 52% | 225.288 x 151.2 um die, 52.5% placed, 55.3% routed | r1 |
| Insert and issue rate, long-delay workload | >= 99% | 100%, 100% | bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | f6 |
| Line and branch coverage | 90% each | 100%, 99.7% | f6 |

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
synth`, `floorplan`, `place`, `legalize`, `cts`, `groute`, `route`, `finish` (GDS) and `views` (GDS, abstract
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
or a failing test. The first full pass (run r1) called for no RTL change: its misses are in timing repair, port
buffering and the power grid.

What is open, with its figure, stands in `signoff/pending`:

- setup at SS in `func` and `heapoff` (-14.1 ps) and hold at SS and FF (-7.3 ps, -0.45 ps)
- slew over 0.32 ns at 131 pins after extraction, and five scan ports without a buffer
- clock slew at four flop clock pins at TT (60.6 ps against 60 ps)
- static IR drop on all three rails (up to 5.83% against 2.4%)

Run r1 was built stage by stage from the placed database of CI, with the hooks of the commits named in its
record. `make signoff` has not yet run from a clean checkout, and since r1 the stitch also buffers every scan port.
An ECO on the routed database (`flow/scripts/eco.tcl`, run e1) brought setup to -1.0 ps, but its route kept
1,634 violations, so it is not part of `make` yet. A denser M5, M6, M8 and M9 grid brought the drop under 1.7% on
every rail in a copy of the database (run i1) and is the next floorplan change. The Liberty views are written
from the flow's constraints, whose port driving cell adds to every arc. Figures that rest on the SRAM macros'
typical-only timing and power views are estimates.
