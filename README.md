# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r8](runs/route.png)

Main is signed off in run r8 (**SIGNOFF PASS**, every own check passed, `runs/r8_signoff.rst`). r8 laid out the
RTL and flow inputs of commit 9a79ebf, in which the heap lets events due now leave one subheap every cycle (forced
sinks, `doc/spec.rst`, Heap, Operations), and its sign-off ran the testbench of commit 5b79946, whose workload
window loads the wheel. Later commits change only documents, run records and the project's own benches. Release
1.0 is still commit 97a237c, signed off in run r7. The heap unit bench's directed cases of a full subheap fail on
this RTL (design review H2 to H4), and those faults are open.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +14.6 ps | r8 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +25.1 ps at SS, +11.1 ps at TT, +0.8 ps at FF | r8 |
| Setup, `shift` at 100 MHz | slack >= 0 | +125.2 ps | r8 |
| Data slew at SS | <= 0.32 ns | 0.3146 ns at worst | r8 |
| Clock slew at flop clock pins, TT | <= 60 ps | 57.51 ps at worst (r2: 67.2 ps) | r8 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 319.9 ps and 63.6 ps, FF 229.6 ps and 52.7 ps (own check; r2: 83.8 ps skew at SS) | r8 |
| SLVT share | <= 25% of cells | 4.2% of 77,825 | r8 |
| Static IR drop at the workload's power (estimate) | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.34%, VDD_SW 1.65%, VSS 1.70% | r8 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 90.8 mW at TT | r8 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts, DRC and LVS pass | r8 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r8 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,438 flops | r8 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r8 |
| Cells | about 48,000, ceiling 96,000; plan corrected to about 70,000 at first synthesis, since every heap key is also held in flops (heap about 46,000) | 75,472 at synthesis, 77,825 placed | r8 |
| Outline | about 1.5:1 at 53.1%; die area at most 34,064 um2 | 225.288 x 151.2 um die (34,063.5 um2), 56.6% of the core when routed | r8 |
| Insert, issue and migration rate, long-delay workload bursts | >= 99% each, windows of at least 200 edges | 100%, 100%, 100% (migration counted as moves into the wheel), windows of 242 edges | r8 (bench `test=workload`) |
| Issue rate of a tick held in one subheap | >= 99% | 99.17% to 100% in every heap_rate tick; not met with the other subheap full (heap unit bench `+directed`: 96.0% to 97.6%, and a due top held back up to 103 cycles) | r8 (bench `test=heap_jump,heap_rate`); heap unit bench on the RTL of main |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | r8 |
| Line and branch coverage | 90% each | 100%, 99.75% | r8 |

Runs are listed in `runs/README.rst`, each with its record.

## Sign-off of main and release 1.0

Run r8 signs off main (`runs/r8_signoff.rst`). The clean clone went to GDS in 3 h 13 min on 8 threads, and its
sign-off run took 2 h 28 min, most of it in the `rtl` check (8,866 s), so a full `make signoff` now takes about
six hours on this machine. It ran with `--record` and renewed `runs/signoff.csv`, and the views' timing in
OpenSTA equals sign-off's in every mode and corner. The power-cycle check first failed on r8 at the reset
release, because chain 0 now ends on a data flop that no reset loads and the bench checked `scan_out` before it
gives such flops a value. The bench now checks `scan_out` with the always-on flops, and it passes on r8's netlist.

Release 1.0 is commit 97a237c, and run r7 is its release run (`runs/r7_release.rst`), with the heap before the
forced sinks. It has not been followed by a release run of main.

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

The per-rail IR maps are `runs/r8_ir_VDD.png`, `runs/r8_ir_VDD_SW.png` and `runs/r8_ir_VSS.png`, and
`doc/integration.rst` gives pins, bumps, clock insertion, port timing, resets, the `VDD_SW` sequence, scan, power
and what the notes cannot vouch for.

Closed in r8: every target of the table above but the rate of a tick held in one subheap while the other is
full, in every mode, with the three rails inside their drop limit on the workload burst and the power-cycle
simulation passing. Open, or resting on estimates:

- With one subheap full, heap inserts on every edge hold back the other subheap's due top, by up to 103 cycles
  with 4 events due, and a tick of 120 among later events issues at 96.0% to 97.6%. Two inserts one cycle apart
  can also take the same side, with a tick then at 97.56%. The heap unit bench's directed cases
  (`tests/cases/run_heap_directed.sh`) fail on main's RTL for these three (design review H2 to H4), and they
  are listed misses until the heap is mended and laid out again.
- A heap_rate tick of 60 events in a full heap with a far root (a variant not in the bench) loses one edge on most
  seeds, 60 over 61 edges (98.4%). A tick smaller than a subheap can end a run with one side empty.
- Reading the heap's start logic shows that an insert, a hole in one subheap and a trade wanted in the other in
  the same cycle would fill the hole while the queue and the forced flags follow the trade's subheap. No run has
  hit this case.
- The fast-corner hold margin is +0.8 ps in sign-off (the flow's own extraction gave -3.3 ps on the same scan
  path), and the clock slew is 57.51 ps against 60 ps.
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
`signoff run signoff/tws.toml` and `scripts/own_checks.sh`. It took about six hours on 8 threads in r8 (the flow
3 h 13 min, sign-off 2 h 28 min), against 1 h 58 min in r7 before the heap grew. `make signoff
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
subheap issued at 50% of one event a cycle (design review H1). Commits 5a0f745 and 9a79ebf changed the heap
(forced sinks), and the bench's heap_rate run covers the case. The review of the forced sinks then showed that
heap inserts on every edge into one subheap, with the other full, could hold a due top back for up to 103 cycles
(H2 to H4). Commits 2499e0b and 0c6666e mend that: a forced sink may follow a plain insert on the other side, a
due top behind an insert leaves without an operation, and plain inserts pass under a hole (`doc/spec.rst`, Heap,
Operations). The heap unit bench's directed cases cover them. The die follows from the
synthesized area at 53.7% and 1.5:1 (`doc/spec.rst`), 224.856 x 150.93 um in r9. The comment in `flow/config.mk`
still gives the 225.288 x 151.2 um die of an earlier state of the change, and stays so that main's flow inputs
equal those that r9 laid out.

Run r4 was the first `make signoff` from a clean clone to pass in one go (commit 1f83bb1, with `--record`,
which wrote `runs/signoff.csv`), and r5 signed off the later main on its database with the outline goal and
the testbench's latency checks. Run r7 repeated r4 from an empty build at the release commit and gave the same
figures at every stage, so the flow repeats at 8 threads. Run r8 laid out the heap with forced sinks and signed
off main with `--record`. `runs/r8_signoff.txt`, generated from its report by `scripts/signoff_excerpt.py`, gives
the worst paths per mode and corner, the clock items and the IR figures per rail. `runs/r8_path_groups.txt` gives
the slack of each named risk's path group at SS and FF. A path inside heap level 4 carries the block's worst setup
slack (+14.6 ps at SS), the heap steps' groups have +21.0 to +91.0 ps, the drain loop +352.3 ps and the bitmap
search +337.9 ps.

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
