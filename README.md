# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Placed layout, run p3](runs/place.png)

The block is **not signed off**. It is placed but not yet routed. Placed timing meets the clock at SS with ideal
clocks (run p3). The open items are listed in `signoff/pending` and under Status below.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 850 MHz, WNS >= 0 | placed WNS +16.7 ps, TNS 0 (ideal clocks) | p3 |
| Setup and hold, every mode, SS and FF | closed | not run (not routed) | |
| Clock insertion delay and skew | <= 350 ps, <= 80 ps | not run (no clock tree) | |
| SLVT share | <= 25% of cells | 0.5% after placement | p3 |
| Static IR drop, VDD, VDD_SW, VSS | <= 2.4% at the workload's power | not run | |
| Four-state power-cycle simulation | passes on the final netlist | pass on the synthesized and placed netlists, final netlist not yet built | n1, n2 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | CI |
| Cells | about 48,000, ceiling 96,000 | 71,538 at HEAP_FLOP_LEVELS 4 | s5 |
| Outline | about 1.5:1 at 52% | 1.5:1, 52.5% of the core, fence 56.4% | p3 |
| Insert rate, long-delay workload | >= 99% | 100% | bench `test=workload` |
| Issue rate, long-delay workload | >= 99% | 100% | bench `test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | f5 |
| Line and branch coverage | 90% each | pass | f5 |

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
coverage, the flow through global placement (`make place`), `signoff --early` on the placed database and
`scripts/check_placed.py`, which holds the placed design to the floorplan targets. `.ci/run` installs what these
steps need and calls `make ci`.

Other targets are `make synth`, `make floorplan`, `make place` and `make legalize` (repair and detailed
placement). Results go to `build/flow/`. Stages rebuild when the content of their inputs changes.

## Status

The RTL is complete at full size and passes its bench, mutants and coverage. It is not frozen. The heap-to-wheel
handshake is registered (run p2), and the flow maps with ABC and repairs setup at placement (run p3). The clock tree, scan stitching, routing, GDS, the hand-off views, IR drop and the power-cycle
simulation of the final netlist are the next work, and `make signoff` does not exist yet.
