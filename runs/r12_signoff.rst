====================
r12 sign-off of main
====================

Run r12 lays out the heap whose hole fill takes the run's child into the queue (design review H7), with the flow of
run r11. It is a clean clone of commit 541fff7 with an empty build, built with ``make all NUM_CORES=12``. Once the
GDS was written, ``signoff run signoff/tws.toml --record`` and ``scripts/own_checks.sh`` ran side by side on that
database while ``make all`` wrote the views. Heap unit bench simulations shared the machine during the run.

Sign-off gave **SIGNOFF PASS** with 28 checks passed, and every own check passed. ``runs/signoff.csv`` was renewed
by this run.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 4
     - 76,407 cells by ``scripts/unit_cells.py`` (heap 47,707), die 224.856 x 150.93 um
   * - global placement, repair, detailed placement
     - 18
     - placed repair -32.6 ps at ``follow_q`` against its 50 ps margin, every cell legalized
   * - clock tree and its repair
     - 14
     - setup +11.4 ps, hold +22.7 ps at SS and +9.8 ps at FF
   * - global routing and its repair
     - 28
     - 2 trunk nets, 11 leaves across a macro and 1 wide leaf split, no overflow, setup +21.2 ps, 975 hold buffers
   * - detailed routing, fill cells
     - 25
     - 0 violations, 570,872 um of wire
   * - flavour swap
     - 3
     - no cell swapped for setup and 4 drivers for slew, setup +19.4 ps extracted
   * - finish
     - 6
     - GDS at 1 h 39 min

The flow's own extracted timing after the swap reads +0.6 ps of hold at SS and -3.0 ps at FF. It takes one SDC
with ``scan_en`` and ``test_mode`` free, so scan inputs meet capture paths that no mode holds at once. Sign-off
times each mode under its own case analysis and reads +12.8 ps at SS and +2.5 ps at FF, and the views' timing in
OpenSTA gives the same figures (``build/views/sta_summary.txt``).

Clock tree
==========

.. code-block:: text

   pass  slew/func/TT: 39.209 ps (at most 60), u_insert/heap_entry[5]$_DFF_P_/CLK; 0 of 13470 pins over
   pass  port_skew/func/SS/clk: 0.041239 ns (at most 0.058825), u_insert/event_data[38]$_DFF_P_/CLK at 0.3167, mean 0.2754; 0 of 261 port registers over

   clock_tree: corner  flops macro pins  min (ps)  max (ps) insertion      skew  result
   clock_tree: SS      13413         20     261.0     322.8     322.8      61.7  pass
   clock_tree: FF      13413         20     178.0     230.7     230.7      52.7  pass

The latest sinks are pool flops (``u_pool/queue_tail[4][2]`` at 322.8 ps at SS) and the earliest a heap level-4
key flop (261.0 ps).

Sign-off
========

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 5737 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 1 h 36 min, most of it in the ``rtl`` check (3,090 s in r11). ``runs/r12_signoff.txt`` is the
excerpt of its report, and ``runs/r12_path_groups.txt`` gives each named risk's path group. The own checks took
17 min.

.. list-table::
   :header-rows: 1

   * - Item
     - r11
     - r12
   * - setup, ``func`` / ``heapoff``, SS
     - +11.0 / +12.7 ps
     - +19.4 / +25.1 ps
   * - hold at SS / TT / FF
     - +4.5 / +5.2 / +1.0 ps
     - +12.8 / +11.0 / +2.5 ps
   * - setup, ``shift``, SS
     - +196.7 ps
     - +120.4 ps
   * - clock slew at TT
     - 40.2 ps
     - 39.2 ps
   * - clock skew at SS / FF (own check)
     - 56.3 / 45.0 ps
     - 61.7 / 52.7 ps
   * - insertion delay at SS
     - 317.2 ps
     - 322.8 ps
   * - data slew at SS
     - 0.2895 ns
     - 0.2957 ns
   * - power at the workload, TT (estimate)
     - 91.7 mW
     - 91.7 mW
   * - static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS`` (estimate)
     - 1.40 / 1.66 / 1.73%
     - 1.40 / 1.65 / 1.74%
   * - SLVT share
     - 5.2% of 79,072
     - 5.8% of 79,221
   * - utilization when routed / fence fill
     - 57.2% / 63.8%
     - 57.3% / 64.1%
   * - line / branch coverage
     - 99.46% / 99.55%
     - 99.46% / 99.56%
   * - control mutants caught
     - 85% (survivors 96, 107, 109)
     - 90% (survivors 95, 106)

The worst setup path runs from level 2's item key into ``follow_q`` (+19.4 ps). The worst hold paths are scan
shifts, ``scan_in[0]`` into a bitmap flop's ``SI`` at SS and TT (+12.8 and +11.0 ps) and a neighbour's ``SI`` in
``u_cdc/rdata_held`` at FF (+2.5 ps). The surviving control mutants 95 and 106 are r11's 96 and 107 at their new
numbers. r11's 109 stood on the line of ``top_over_root`` that the change rewrote.

After sign-off, ``make picture`` was called without ``NUM_CORES=12``. The stamps include the thread count, so it
started the flow again from synthesis in the same build and was stopped during global placement. It rewrote the
databases up to ``3_2_place_iop.odb``. The records above were taken before, and the later stages' results, the GDS
and the views are those of the run. The picture was drawn by the flow's ``run`` target with the same script.
