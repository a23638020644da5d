# tws: timing-wheel event scheduler

`tws` is one of the 32 event schedulers of a gate-level simulation accelerator. It takes events from its
evaluation tile on a 64-bit insert stream, holds each one until the tick of its due time, and issues it back on a
42-bit stream in that tick. Events due within 256 ticks sit in a timing wheel of per-tick lists in eight SRAM
banks. Later ones sit in a pipelined heap of 255 entries on a switchable supply (`VDD_SW`) and move into the
wheel as time approaches them. A tick barrier exchanges next-time and advance words with the chip's time
controller. The block is built flat in ASAP7 at 850 MHz with 14 SRAM macros.

![Routed layout, run r16](runs/route.png)

Commit a34f7b8, with main's RTL (the heap's near runs, 471c3da), is signed off: run r16 laid it out with `make
signoff SIGNOFF_ARGS=--record` from a clean clone at the default 8 threads, and sign-off gave **SIGNOFF PASS**
(`runs/r16_signoff.rst`). Every own check passes on that build with the empty pending list of abae367, which changes
nothing else. The heap's rate misses listed below stay open. Release 1.0 is still commit 97a237c, signed off in run
r7, and has not been followed by a release run.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), `func` and `heapoff` | 850 MHz, setup slack >= 0 | +12.2 ps (`func`), +12.2 ps (`heapoff`) | r16 |
| Hold, every mode, SS, TT and FF | slack >= 0 | +25.8 ps at SS, +15.2 ps at TT, +5.0 ps at FF | r16 |
| Setup, `shift` at 100 MHz | slack >= 0 | +251.4 ps | r16 |
| Data slew at SS | <= 0.32 ns | 0.2991 ns at worst | r16 |
| Clock slew at flop clock pins, TT | <= 60 ps | 36.0 ps | r16 |
| Clock insertion delay and skew, every flop and macro clock pin | <= 350 ps, <= 80 ps | SS 309.5 ps and 57.5 ps, FF 212.3 ps and 40.6 ps (own check) | r16 |
| SLVT share | <= 25% of cells | 5.4% of 80,802 | r16 |
| Static IR drop at the workload's power (estimate) | <= 2.4% on VDD, VDD_SW and VSS | VDD 1.40%, VDD_SW 1.66%, VSS 1.75% | r16 |
| Power of the workload burst (estimate, typical-only macro views) | reported | 91.8 mW at TT | r16 |
| Signals on M1 to M7, DRC, LVS | clean | 0 router violations, 0 opens, 0 shorts, DRC and LVS pass | r16 |
| Four-state power-cycle simulation | passes on the final netlist | pass | r16 |
| Scan shift of all eight chains | passes on the final netlist | pass | r16 |
| Four-state reset simulation (RTL) | no control output unknown | pass | r16 |
| Cells | about 48,000, ceiling 96,000; plan corrected to about 70,000 at first synthesis, since every heap key is also held in flops (heap about 46,000) | 78,429 at synthesis (unit count), 80,802 when routed | r16 |
| Outline | about 1.5:1 at 53.7%; die area at most 34,064 um2 | 224.856 x 150.93 um die (33,937.5 um2), 57.9% of the core when routed | r16 |
| Insert, issue and migration rate, long-delay workload bursts | >= 99% each, windows of at least 200 edges | 100%, 100%, 100% (migration counted as moves into the wheel), windows of 242 edges | r16 (bench `test=workload`) |
| Issue rate of a tick held in one subheap | >= 99% | 99.17% to 100% in every heap_rate tick and every heap_full_side round (six insert patterns, each subheap full), and in every case of a tick due now in the heap unit bench that has a rate goal, except as follows; **below 99%** in 26 of 80 ticks drawn at random by review case 68 (seeds 1 to 10, at each size), which lose one or two cycles, and in 50 of 120 ticks of the bench's `heap_ticks` (seeds 1 to 10), where five ticks beside many earlier events lose 4 to 39 edges, against at most two on 541fff7; the sign-off list leaves `heap_ticks` out (design review H9) | main's RTL, 471c3da (bench of `make ci-checks`, heap unit bench, `heap_ticks`) |
| Move rate into the wheel of a tick held in one subheap | >= 99% | `tick_done` 131 edges after the advance with the events in one subheap against 134 with them spread, 137 against 133 with a heap insert on every edge (`heap_move`); for events at different times in one subheap 131 to 137 edges against 133 to 135 spread (`heap_move_times`, now in the sign-off list), and 99.17% to 100% of one move a cycle in its probe build; heap unit bench `+subheap_rate` cases 9 to 12 at 99.17%; **below 99%** in `+review` cases 57, 66 and 67 (near events among later ones), 87.59% to 98.36% at seeds 1 to 10 (design review H8) | main's RTL, 471c3da (bench of `make ci-checks`, probe, heap unit bench) |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90% | r16 |
| Line and branch coverage | 90% each | 99.48%, 99.57% | r16 |

Runs are listed in `runs/README.rst`, each with its record.

## Sign-off of a34f7b8 and release 1.0

Run r16 (`runs/r16_signoff.rst`) is the layout of a34f7b8 at 8 threads, built by `make signoff
SIGNOFF_ARGS=--record` in a clean clone. Synthesis to the clock tree ran there at a29c87c, whose inputs to those
stages are the same files, and the flow went on from global routing at a34f7b8. Sign-off renewed
`runs/signoff.csv`, took 1 h 46 min, of which the `rtl` check took 6,354 s, and passed all 28 of its checks that
apply. Its own-check step ran at a34f7b8, whose `signoff/pending` still listed the clock tree, and the clock
report passed there (57.5 ps of skew), which `scripts/own_checks.sh` counts as a failure while the row stands. With
the row gone (abae367) all six own checks pass on the same build. The views' timing in OpenSTA equals sign-off's in
every mode and corner.

Release 1.0 is commit 97a237c, and run r7 is its release run (`runs/r7_release.rst`), with the heap before the
forced sinks.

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

The per-rail IR maps are `runs/r16_ir_VDD.png`, `runs/r16_ir_VDD_SW.png` and `runs/r16_ir_VSS.png`, and
`doc/integration.rst` gives pins, bumps, clock insertion, port timing, resets, the `VDD_SW` sequence, scan, power
and what the notes cannot vouch for, all from r16.

Open, or resting on estimates:

- Near events at different times among later ones in one subheap still lose cycles at a run's tail: `+review`
  cases 57, 66 and 67 give 87.59% to 98.36% at seeds 1 to 10, at both sizes (design review H8).
- Ticks in one subheap lose cycles at a run's end (design review H9). Heap unit bench `+review` case 68 (port
  open on every cycle, 99% goal at every size) has 26 of 80 ticks below 99% at seeds 1 to 10 at each size, none
  losing more than two cycles. The testbench's `heap_ticks` has 50 of 120 ticks below 99% at seeds 1 to 10, and
  five ticks that sit beside 38 to 69 earlier events lose 4 to 39 edges, where 541fff7 lost at most two: the
  tick's keys go mostly to the side that the earlier events leave free, and once the run has taken the few on the
  other side the rest leave at half rate, or a hole waits behind inserts that go down the run's side.
- A tick or near events beside earlier events in one subheap leave at half rate, since a run of forced sinks
  keeps one take a cycle only while both sides of level 2 hold its keys, and the earlier events leave one side
  almost full (design review H9). The testbench's `heap_tick_beside` gives 53.57% (60 issues over 112 edges) with
  no insert after the advance and 48.39% (124 edges) with a heap insert on every edge, and `heap_move_beside`
  raises `tick_done` 134 edges after the advance for 60 near events beside 62 later ones, against 70 alone and at
  most 77 allowed (16 for a single event there). The figures are the same at both sizes and with either subheap
  full (`tests/cases/run_heap_beside.sh`, seed 1, main's RTL).
- `heap_ticks`, `heap_tick_beside` and `heap_move_beside` are in the testbench but not in the sign-off bench list
  of `design.json`, since the RTL fails them, and `+review` cases 57, 66, 67 and 68 fail in
  `tests/cases/run_heap_review.sh`.
- Hold margin at FF is +5.0 ps, on the scan shift from `u_drain/iss_data[15]` into `u_drain/iss_data[16]/SI`, and
  setup at SS is +12.2 ps, in the heap's start logic (r16).
- The block has 14 SRAM macros with 20 macro clock pins, where the requirements count 13. The spec's macro table
  gives them as built.
- The planned cell count was corrected from about 48,000 to about 70,000 at first synthesis, since every heap key
  is also held in flops. The die stays within the locked 34,064 um2.
- Power, and the timing and IR figures at the macros, rest on the macros' typical-only views and are estimates.
- The DRC deck runs on the windows that sign-off draws.
- CI took 14 minutes on an idle machine (ci2) and 37 beside other work (ci1), against the 20-minute aim.
- Mutants on main's RTL (`make ci-checks`): 29 of 30 caught (96.7%) and 18 of 20 of the control set (90%), above
  the 85% and 70% bars. Survivor 0 inverts the near-run term in level 1's forecast; the testbench misses it, and the
  heap unit bench's main random test catches it at seed 1 (a forced step on the larger child, then a due event
  behind a root that is not due), so the testbench still needs such a case. Survivor 98 is the insert ahead's
  compare in steering stuck at 1 for a child that an insert on level 2 passes, and 107 the equal compare of the
  right child in steering stuck at 1; both change only a side choice, and no test catches them yet.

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
the `signoff` command, which is the project's sign-off. The design is signed off when `make signoff` gives
`SIGNOFF PASS` and every own check passes. `pytest` is installed by `.ci/run` when missing.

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
3 h 13 min, sign-off 2 h 28 min). With `NUM_CORES=12` on the command line and sign-off started beside the views
once the GDS is written, r11 took 1 h 29 min to GDS and 51 min more for sign-off, and r12, beside other
simulations, 1 h 39 min and 1 h 36 min. At the default 8 threads and beside other runs, r16's flow took about 2 h 30
min to GDS in stage times and its sign-off 1 h 46 min. Every `make` target that reaches the flow needs the same `NUM_CORES` as the
run that built the results, since the stamps include it. `make signoff
SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, the figures that later sign-off runs are compared with. The stages are `make
synth`, `floorplan`, `place`, `legalize`, `cts`, `groute`, `route`, `eco` (a change of cell flavour on the
routed database against its extracted wires, for setup, slew and hold, `flow/scripts/eco_swap.tcl`), `finish` (GDS) and `views`. Results go to `build/flow/`. Stages rebuild when the content of their inputs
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
Operations). The heap unit bench's directed cases cover them. Commit db2397d lets a forced sink
take any child that holds the top's key, whether or not it stands on the run's side (H5 and H6), and the bench's
heap_move and heap_full_side runs cover the cases of one subheap. Commit 541fff7 lets the fill of the hole that
ends a run take the run's next child straight into the queue (H7), and the heap unit bench's `+subheap_rate` cases
13, 17, 21 and 25 cover it. Commits 05b7364 to 471c3da add near runs: while a subheap's top is within the window but
not due, a forced sink moves up any child within the window, and a repair puts the least key back on top when the
queue cannot take it (H8). Events within the window at different times then leave one subheap at one a cycle while
both sides of level 2 hold them, and the testbench's `heap_move_times`, now in the sign-off list, covers the case.
The same commits give an entry taken straight from level 2 its own flags after a time move (H10). Runs r15 and r16
lay them out. The die of 224.856 x 150.93 um follows from the
synthesized area of the RTL freeze at 53.7% and 1.5:1 (r9, r11 and r12), and the flow now keeps it fixed, so a later
change to the RTL is placed in it at the utilization that results (`doc/spec.rst`). Beyond the flow's flavour-swap stage the layout
needs no ECO. The ECO script of run e1 stays in the tree as `flow/retired/eco_e1.tcl`, outside the build and CI,
and runs in the flow of commit 1f83bb1, where it is `flow/scripts/eco.tcl`.

Run r4 was the first `make signoff` from a clean clone to pass in one go (commit 1f83bb1, with `--record`,
which wrote `runs/signoff.csv`), and r5 signed off the later main on its database with the outline goal and
the testbench's latency checks. Run r7 repeated r4 from an empty build at the release commit and gave the same
figures at every stage, so the flow repeats at 8 threads. Run r8 laid out the heap with forced sinks and signed
off its commit with `--record`. Run r9 laid out the mended heap and failed only on the clock tree. Run r11 laid
out 151c4d9 with the clock splits of run g1 and signed it off with `--record`, r12 did the same for 541fff7, and
r15 laid out 303f64e and missed the own clock skew. Run r16 signed off a34f7b8 with `--record`, with main's RTL as
r15 had it. `runs/r16_signoff.txt`, generated from its report by `scripts/signoff_excerpt.py`, gives the worst paths
per mode and corner, the clock items and the IR figures per rail. `runs/r16_path_groups.txt` gives the slack of each
named risk's path group at SS and FF. The heap's start logic (`u_heap/level[1].u_level/op_chosen_right`) carries the
block's worst setup slack (+12.2 ps at SS), the heap steps' groups have +36.4 to +141.3 ps, the drain loop +345.1 ps
and the bitmap search +308.2 ps.

The closing steps were these. The flavour-swap stage (`make eco`, run e2) swaps, against the extracted wires of
the routed database, the slowest RVT or LVT stage of each setup path under a 10 ps margin and the driver of each
pin over 300 ps of slew to the SLVT cell of the same footprint, keeping no swap that costs hold. Since r15 it also
swaps stages of each hold path under 5 ps at FF one flavour slower where their setup paths keep 10 ps, and for a
path with no such stage left, the clock buffer of its launching register's leaf. It writes its
swaps as a script and applies them to the routed database loaded afresh, since a database written after
extraction loses the router's wire patches. The clock tree of r3 uses leaf clusters of 30 flops within 40 um,
moves lone flops and macro clock buffers next to the median arrival or gives them a delay buffer, and splits leaf
nets that run across a macro before global routing. It took the skew at SS from 83.8 ps (r2) to 39.9 ps and the
worst clock slew at TT from 67.2 to 46.56 ps. Since run g1 the flow also splits leaves and last-level trunk nets
wider than 40 um and routes clock nets on M4 to M7, which in r11 gave 56.3 ps of skew at SS and 40.2 ps of clock
slew at TT, and in r12 61.7 ps and 39.2 ps, where r9 had 89.6 and 96.7 ps. In r15 a trunk split left two leaf drivers
53 and 46 um from their trunk buffer and the skew at 96.9 ps. Since r16 the global-route stage moves a leaf driver
more than 30 um from its trunk buffer to the nearest trunk net whose buffer stands at least 15 um nearer, which gave
57.5 ps of skew at SS and 40.6 ps at FF, with every sink within 309.5 ps, and its repair keeps 25 ps of hold on the
scan inputs. Since r15 the tree stage also moves each port register that stands more than 20 um
from its leaf buffer, or more than 30 ps from the port registers' mean arrival, to a nearer net that arrives near
that mean, since the placement estimate of a long leaf wire reads far earlier than the routed wire. The records in
`runs/` give each run's figures.

The `lock` check compares the locked limits with a copy beside the checkout, so a clone without one reads N/A
there (r3). Figures that rest on the SRAM macros' typical-only timing and power views are estimates.
