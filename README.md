# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r9](runs/route.png)

Main is not signed off. Run r9 laid out its RTL and flow inputs (commit 0c6666e, the heap mended for design
review H2 to H4) and gave **SIGNOFF FAIL**: 27 checks pass, and `clocks` fails on the clock slew at five flop
clock pins at TT (96.7 ps against 60 ps). The project's own clock check also fails, on 89.6 ps of skew at SS
against 80 ps. Both stand in `signoff/pending` (`runs/r9_signoff.rst`). Later commits change only documents, run
records, the pending list and the project's own benches. The last signed-off layout is r8, of commit 9a79ebf, whose heap fails the
heap unit bench's directed cases of a full subheap. Release 1.0 is still commit 97a237c, signed off in run r7.
The heap unit bench's review cases 4 and 8 fail on main's RTL (design review H5, open).

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +17.5 ps (`func`), +21.4 ps (`heapoff`) | r9 |
| Hold, every mode, SS, TT and FF | slack >= 0 | met: +23.2 ps at SS, +15.0 ps at TT, +2.8 ps at FF | r9 |
| Setup, `shift` at 100 MHz | slack >= 0 | +185.0 ps | r9 |
| Data slew at SS | <= 0.32 ns | 0.3094 ns at worst | r9 |
| Clock slew at flop clock pins, TT | <= 60 ps | **not met**: 96.7 ps at 5 of 13,466 pins, the far end of one leaf (r8: 57.51 ps) | r9 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 347.2 ps and **89.6 ps, not met**; FF 254.3 ps and 79.0 ps (own check; r8: 63.6 ps at SS) | r9 |
| SLVT share | <= 25% of cells | 4.7% of 79,208 | r9 |
| Static IR drop at the workload's power (estimate) | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.40%, VDD_SW 1.65%, VSS 1.73% | r9 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 91.0 mW at TT | r9 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts, DRC and LVS pass | r9 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r9 |
| Scan shift of all eight chains | passes on the final netlist | pass, 13,466 flops | r9 |
| Four-state reset simulation (RTL) | no control output unknown | pass, 4,863 output checks | r9 |
| Cells | about 48,000, ceiling 96,000; plan corrected to about 70,000 at first synthesis, since every heap key is also held in flops (heap about 46,000) | 76,702 at synthesis, 79,208 placed | r9 |
| Outline | about 1.5:1 at 53.7%; die area at most 34,064 um2 | 224.856 x 150.93 um die (33,937.5 um2), 57.3% of the core when routed | r9 |
| Insert, issue and migration rate, long-delay workload bursts | >= 99% each, windows of at least 200 edges | 100%, 100%, 100% (migration counted as moves into the wheel), windows of 242 edges | r9 (bench `test=workload`) |
| Issue rate of a tick held in one subheap | >= 99% | 99.17% to 100% in every heap_rate tick and in every directed case of the heap unit bench with the other subheap full; **98.36%** with a heap insert on every other edge (review cases 4 and 8, design review H5) | r9 (bench `test=heap_jump,heap_rate`); heap unit bench on main's RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 80% | r9 |
| Line and branch coverage | 90% each | 98.69%, 98.87% | r9 |

Runs are listed in `runs/README.rst`, each with its record.

## Sign-off of main and release 1.0

Run r9 (`runs/r9_signoff.rst`) is the layout of main. The clean clone went to GDS in 1 h 36 min on 12 threads,
and its sign-off run took 53 min, of which the `rtl` check took 3,162 s (8,866 s in r8). `make views` and the own
checks ran beside sign-off once the GDS was written, so the whole run took 2 h 30 min. It ran with `--record` and
renewed `runs/signoff.csv`, and the views' timing in OpenSTA equals sign-off's in every mode and corner. Sign-off
fails only `clocks`, and the own checks fail only `clock_tree`. Run r8 (`runs/r8_signoff.rst`) signed off commit
9a79ebf, the heap with forced sinks before the mend of H2 to H4.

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

The per-rail IR maps are `runs/r9_ir_VDD.png`, `runs/r9_ir_VDD_SW.png` and `runs/r9_ir_VSS.png`, and
`doc/integration.rst` gives pins, bumps, clock insertion, port timing, resets, the `VDD_SW` sequence, scan, power
and what the notes cannot vouch for.

Closed in r9: every target of the table above but the clock slew at TT, the clock skew at SS and the rate of a
tick in one subheap with a heap insert on every other edge, in every mode, with the three rails inside their
drop limit on the workload burst and the power-cycle simulation passing. Open, or resting on estimates:

- The clock tree of r9 misses two limits. Leaf `clknet_leaf_118_clk_regs` has 24 flops spread over 48 um in x
  with its buffer at the east end, and its far flops see 96.7 ps of slew at TT. The 30 flops of
  `clknet_leaf_77_clk_regs` arrive 78.4 ps after the output of the buffer above their leaf buffer at SS, which sets the latest sink
  (347.2 ps), while the 7 flops left on the original buffer of a leaf split across a pool bank are the earliest
  (257.6 ps). 61 sinks arrive after 340 ps, all in leaves of the pool's queue
  pointers, bank 7's free-entry bits and the status register, and only 15 before 260 ps, so speeding that group
  of leaves by 10 ps meets the skew limit. Leaf 77 hangs below `clknet_4_6__leaf_clk_regs`, a net with 32.4 fF of
  wire to its 11 leaf buffers, and the rest of the group was not traced. The flow splits leaves only across
  macros. Both are pending rows, and the fix needs a new layout.
- With a heap insert on every other edge and the other subheap full, a run of forced sinks can end with the
  passing insert on the side that still holds due keys, and a tick of 120 among 7 later events then leaves over
  122 edges (98.36%). The heap unit bench's review cases 4 and 8 (`tests/cases/run_heap_review.sh`) fail on main
  for it (design review H5). A trial on a copy of the RTL brought both to 99.17%, and it is not in main.
- A heap_rate tick of 60 events in a full heap with a far root (a variant not in the bench) lost one edge on most
  seeds with r8's RTL, 60 over 61 edges (98.4%). It was not run on r9's RTL. A tick smaller than a subheap can end
  a run with one side empty.
- The fast-corner hold margin is +2.8 ps in sign-off.
- The bump feed points in `signoff/power_sources.toml` were generated on r8's die, 0.432 um wider and 0.27 um
  taller than r9's, and were not generated again. r9's IR figures rest on them.
- The block bench reaches no root insert behind a held root, so line coverage is 98.69%. The heap unit bench
  reaches it.
- The block has 14 SRAM macros with 20 macro clock pins, where the requirements count 13. The spec's macro table
  gives them as built.
- The planned cell count was corrected from about 48,000 to about 70,000 at first synthesis, since every heap key
  is also held in flops. The die stays within the locked 34,064 um2.
- Power, and the timing and IR figures at the macros, rest on the macros' typical-only views and are estimates.
- The DRC deck runs on the windows that sign-off draws (74 of the die's 368).
- CI took 14 minutes on an idle machine (ci2) and 37 beside other work (ci1), against the 20-minute aim.
- Four mutants of r9's control set survive, 80% against 70%. Two are those of `runs/f2_mutants.rst` at their new
  lines (107 and 109). The new ones are 96, the insert ahead's compare in steering stuck at 1 for a child that an
  insert on level 2 passes, which changes only a side choice, and 98, `follow_q` without its reset, which the
  first cycle without an insert clears. Neither has a test that catches it yet.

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
3 h 13 min, sign-off 2 h 28 min), and 2 h 30 min in r9 with `NUM_CORES=12` on the command line and sign-off
started beside the views. `make signoff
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
off its commit with `--record`. Run r9 laid out the mended heap and failed only on the clock tree.
`runs/r9_signoff.txt`, generated from its report by `scripts/signoff_excerpt.py`, gives the worst paths per mode
and corner, the clock items and the IR figures per rail. `runs/r9_path_groups.txt` gives the slack of each named
risk's path group at SS and FF. The registered follow decision of the heap's start logic (`follow_q`) carries the
block's worst setup slack (+17.5 ps at SS), the heap steps' groups have +21.4 to +155.1 ps, the drain loop
+323.8 ps and the bitmap search +297.2 ps.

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
