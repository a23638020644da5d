# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r7](runs/route.png)

Release 1.0 is commit 97a237c, signed off in run r7 (**SIGNOFF PASS**, every own check passed). Since then the
heap lets events due now leave one subheap every cycle (forced sinks, commit 9a79ebf, `doc/spec.rst`, Heap,
Operations), the workload's power window loads the wheel, and the floorplan's core is at 53.1%. Main is therefore
not signed off yet. Run r8 builds main from a clean clone to GDS and the views and runs sign-off; it had not ended
when this commit was made, so none of its figures appear here and the targets below are still r7's, measured on
the RTL and workload window of release 1.0.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +16.8 ps | r7 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +17.5 ps at SS, +10.4 ps at TT, +4.0 ps at FF | r7 |
| Setup, `shift` at 100 MHz | slack >= 0 | +148.1 ps | r7 |
| Data slew at SS | <= 0.32 ns | 0.2982 ns at worst | r7 |
| Clock slew at flop clock pins, TT | <= 60 ps | 46.56 ps at worst (r2: 67.2 ps) | r7 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 301.7 ps and 39.9 ps, FF 206.4 ps and 27.6 ps (own check; r2: 83.8 ps at SS) | r7 |
| SLVT share | <= 25% of cells | 3.8% of 74,550 | r7 |
| Static IR drop at the workload's power | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.34%, VDD_SW 1.64%, VSS 1.69%, on an earlier window with the pool and migration idle | r7 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 89.1 mW at TT, on that earlier window | r7 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts, DRC and LVS pass | r7 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r7 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,426 flops | r7 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r7 |
| Cells | about 48,000, ceiling 96,000; plan corrected to about 70,000 at first synthesis, since every heap key is also held in flops (heap about 46,000) | 74,879 at synthesis (units count) | r8 synthesis |
| Outline | about 1.5:1 at 53.1%; die area at most 34,064 um2 | 225.288 x 151.2 um die (34,063.5 um2), 56% of the core at global routing | r8 floorplan and global route |
| Insert, issue and migration rate, long-delay workload bursts | >= 99% each, windows of at least 200 edges | 100%, 100%, 100% (migration counted as moves into the wheel), windows of 242 edges | bench `test=workload` on the RTL of main |
| Issue rate of a tick held in one subheap | >= 99% | 99.17% to 100% in all heap_rate ticks, seeds 1 to 6; ticks that fill a subheap 100% | bench `test=heap_jump,heap_rate` on the RTL of main |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | r7 |
| Line and branch coverage | 90% each | 100%, 99.7% | r7 |

Runs are listed in `runs/README.rst`, each with its record.

## Release 1.0

Release 1.0 is commit 97a237c, and run r7 is its release run (`runs/r7_release.rst`). The clean clone went to
GDS in 1 h 17 min and through the views, sign-off and the own checks in 1 h 58 min in all. Every figure equals
r4's, and the views' timing in OpenSTA equals sign-off's in every mode and corner. `record` judged the run
against the committed `runs/signoff.csv`, which was not renewed, since no figure moved. Later commits change the
heap's RTL, the testbench and the floorplan's utilization, so these views describe release 1.0, not main.

The chip's integration takes the views that `make views` writes into `build/views/` from a clean checkout:

| View | Files |
| --- | --- |
| Layout and abstract | `tws.gds`, `tws.lef` |
| Timing models at SS and FF | `tws_slow.lib`, `tws_fast.lib` |
| Final netlist with the scan flops and chains | `tws.v` |
| Parasitics at maximum and minimum RC | `tws_max_rc.spef`, `tws_min_rc.spef` |
| Constraints of `func`, `heapoff` and `shift` at SS and FF | `tws_MODE_CORNER.sdc` |
| Scan chains | `tws_scan.def` (`SCANCHAINS`), `tws_scan_chains.csv`, `scan_chains.txt` |
| Power intent | `tws.upf` |
| Timing of the netlist with these views | `sta_summary.txt` |

The per-rail IR maps are `runs/r7_ir_VDD.png`, `runs/r7_ir_VDD_SW.png` and `runs/r7_ir_VSS.png`, and
`doc/integration.rst` gives pins, bumps, clock insertion, port timing, resets, the `VDD_SW` sequence, scan, power
and what the notes cannot vouch for.

Closed in r7, for release 1.0: every target of the table above, in every mode, with the three rails inside their
drop limit on r7's workload window and the power-cycle simulation passing. Open, or resting on estimates:

- Main's RTL (forced sinks in the heap) is not signed off. Its timing, IR drop and power come from run r8, which
  had not ended when this commit was made. In r8 the flow routed with no global-route overflow and setup +25.2 ps
  after the repair at global route, and the sign-off checks that had ended by then passed.
- A heap_rate tick of 60 events in a full heap with a far root (a variant not in the bench) loses one edge on most
  seeds, 60 over 61 edges (98.4%). A tick smaller than a subheap can end a run with one side empty.
- Power and static IR drop were measured in r7 on a window in which every event left the heap straight for the
  issue stream, with no pool access and no event moving into the wheel. The workload's present window is a
  burst in which the drain issues from the pool, a heap event moves into the wheel and a long-delay insert goes
  into the heap every cycle (bench `test=workload`), and no sign-off run has measured it yet.
- The block has 14 SRAM macros with 20 macro clock pins, where the requirements count 13. The spec's macro table
  gives them as built.
- The planned cell count was corrected from about 48,000 to about 70,000 at first synthesis, since every heap key
  is also held in flops. The die stays within the locked 34,064 um2.
- Power, and the timing and IR figures at the macros, rest on the macros' typical-only views and are estimates.
- The DRC deck runs on the windows that sign-off draws (74 of the die's 368).
- CI took 14 minutes on an idle machine (ci2) and 37 beside other work (ci1), against the 20-minute aim.
- Two mutants of the control set survive (105 and 107, the two of `runs/f2_mutants.rst` at their new lines), and
  the control mutants caught rose to 90% with the heap_rate cases.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, with simulation models of the SRAM macros and the clock gate cell in `rtl/macros/` |
| `tb/tws_tb.sv` | Self-checking top-level testbench, twelve runs listed in `design.json` |
| `model/` | Transaction-level reference model in Python |
| `tests/cases/` | Model unit tests, the heap unit bench and the four-state reset simulation |
| `doc/` | Specification, interface, design review, integration notes |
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
database and `scripts/check_placed.py`, which holds it to the floorplan and scan targets. The first three run as
`make ci-checks` beside the rest (`make ci-placed`), each with its log in `build/ci/`, and `make ci` fails when
either part fails. The flow skips the ORFS metric reports there (`SKIP_REPORT_METRICS=1`), which changes none of its
databases. The project's own placement reports are left out there too (`PLACE_REPORTS=0`). `.ci/run` installs what these
steps need and calls `make ci`. From a clean clone of ec7a582 it took 14 min 02 s on 15 cores with nothing else
running (run ci2), within the 20 minutes that the requirements aim at. The flow to `3_place.odb` sets that time,
with global placement at 4 minutes there. Beside other work on an earlier machine it took 37 minutes, with global
placement at 11 to 13 (`runs/ci1_ci_time.rst`).

`make signoff` builds everything from the committed files to GDS and the hand-off views, then runs
`signoff run signoff/tws.toml` and `scripts/own_checks.sh`. It took 1 h 58 min on 8 threads in r7 and 4 h 04 min in r4,
whose placement alone took 27 minutes against r7's 12. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, the figures that later sign-off runs are compared with. The stages are `make
synth`, `floorplan`, `place`, `legalize`, `cts`, `groute`, `route`, `eco` (a change of cell flavour on the
routed database against its extracted wires, `flow/scripts/eco_swap.tcl`), `finish` (GDS) and `views`. Results go to `build/flow/`. Stages rebuild when the content of their inputs
changes.

`make views` writes the hand-off views into `build/views/`: GDS, abstract LEF, Liberty at SS and FF (each
written in a session of its own and without the ports' driving cell), the final netlist with its scan chains,
SPEF for the maximum and minimum RC corners, flat SDC for each mode at SS and FF, the scan chains as a DEF
`SCANCHAINS` section and a table, and the UPF. It then times the netlist with those views in OpenSTA, one session
for each mode and corner, into `build/views/sta_summary.txt`. `doc/integration.rst` describes the views for the
chip's integration.

After a sign-off run, `make excerpt RUN=name` writes `runs/name_signoff.txt`, a short excerpt of its report,
`make irmaps RUN=name` draws the static IR map of each rail into `runs/`, and `make pathgroups RUN=name` reports the worst
slack of each named risk's path group (drain loop, bitmap search, head bypass, heap steps, migration, ports) at
SS and FF into `build/path_groups.txt` and its excerpt into `runs/`.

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

The RTL was frozen at commit ba04c7f until a failing case reopened the heap: a tick whose events all sat in one
subheap issued at 50% of one event a cycle (design review H1). Commits 5a0f745 and 9a79ebf changed the heap, and
the bench's heap_rate run covers the case. The die of 225.288 x 151.2 um follows from the synthesized area at
53.1% and 1.5:1 (`doc/spec.rst`), since at 52% the larger heap would have needed a die over the limit.

Run r4 was the first `make signoff` from a clean clone to pass in one go (commit 1f83bb1, with `--record`,
which wrote `runs/signoff.csv`), and r5 signed off the later main on its database with the outline goal and
the testbench's latency checks. Run r7 repeated r4 from an empty build at the release commit and gave the same
figures at every stage, so the flow repeats at 8 threads. `runs/r7_signoff.txt`, generated from its report by
`scripts/signoff_excerpt.py`, gives the worst paths per mode and corner, the clock items and the IR figures per
rail. `runs/r7_path_groups.txt` gives the slack of each named risk's path group at SS and FF. The heap step from
level 5 to level 6 carries the block's worst setup path (+16.8 ps at SS), the drain loop has +396.2 ps and the
bitmap search +320.1 ps.

The closing steps were these. The flavour-swap stage (`make eco`, run e2) swaps, against the extracted wires of
the routed database, the slowest RVT or LVT stage of each setup path under a 10 ps margin and the driver of each
pin over 300 ps of slew to the SLVT cell of the same footprint, keeping no swap that costs hold. It writes its
swaps as a script and applies them to the routed database loaded afresh, since a database written after
extraction loses the router's wire patches. The clock tree of r3 uses leaf clusters of 30 flops within 40 um,
moves lone flops and macro clock buffers next to the median arrival or gives them a delay buffer, and splits leaf
nets that run across a macro before global routing. It took the skew at SS from 83.8 ps (r2) to 39.9 ps and the
worst clock slew at TT from 67.2 to 46.56 ps. The records in `runs/` give each run's figures.

The `lock` check compares the locked limits with a copy beside the checkout, so a clone without one reads N/A
there (r3). Figures that rest on the SRAM macros' typical-only timing and power views are estimates.
