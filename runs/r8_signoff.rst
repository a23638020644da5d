=====================
r8 sign-off of main
=====================

Run r8 lays out the heap with forced sinks and measures the workload window that loads the wheel. It is a clean
clone whose flow inputs are those of commit 9a79ebf (RTL with forced sinks, core at 53.1%), built with ``make
signoff SIGNOFF_ARGS=--record`` on 8 threads from an empty build. The flow and the views ran first. The sign-off
step then ran at commit 5b79946, which changes only the testbench, specification and records, so that the bench
and its power window are main's. Every flow stamp matched and nothing was rebuilt.

Sign-off gave **SIGNOFF PASS** with 28 checks passed and ``record`` renewing ``runs/signoff.csv``. Five own checks
passed in the same ``make``. ``power_cycle`` failed before its first power sequence, at the reset release, with
``scan_out[0]`` unknown. The new chain order ends chain 0 on ``u_drain/buffer[1][26]``, a data flop that no reset
loads, and the bench checked ``scan_out`` from the reset release, before it gives such flops a value. The bench
now checks ``scan_out`` together with the always-on flops, and the rerun on r8's final netlist passed (``POWER
CYCLE PASS``, seed 1, 106 s).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 8
     - 75,472 cells (sign-off count), die 225.288 x 151.2 um
   * - global placement, repair, detailed placement
     - 29
     - +37.5 ps at placement
   * - clock tree and its repair
     - 22
     - 1,942 hold buffers, setup +25.9 ps, hold met
   * - global routing and its repair
     - 48
     - no overflow, +24.2 ps, 352 hold buffers
   * - detailed routing, fill cells
     - 71
     - 0 violations, 567,614 um of wire
   * - flavour swap
     - 5
     - 6 drivers swapped to SLVT for slew, setup +14.6 ps extracted
   * - finish
     - 9
     - GDS at 3 h 13 min
   * - views
     - 9
     - every slack equal to sign-off's
   * - sign-off run
     - 148
     - SIGNOFF PASS, ``rtl`` last at 8,866 s
   * - own checks
     - 16
     - five pass, ``power_cycle`` as above

Detailed routing and sign-off's ``rtl`` check took most of the time. The ``rtl`` proof of the larger heap took
8,866 s, against 1,626 s for release 1.0, so a full run now takes about six hours on this machine.

The flow's own extraction after the flavour swap gave a fast-corner hold of -3.3 ps, while sign-off, with its own
extraction and constraints, measured +0.8 ps on the same path (``u_insert/heap_entry[17]`` to the scan input of
``u_insert/event_data[35]``). The margin is thin, and the next layout should leave more.

Sign-off
========

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 8866 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r7
     - r8
   * - setup, ``func`` and ``heapoff``, SS
     - +16.8 ps
     - +14.6 ps
   * - hold, SS / TT / FF
     - +17.5 / +10.4 / +4.0 ps
     - +25.1 / +11.1 / +0.8 ps
   * - setup, ``shift``, SS
     - +148.1 ps
     - +125.2 ps
   * - clock slew at flop clock pins, TT
     - 46.56 ps
     - 57.51 ps (limit 60)
   * - port skew of ``clk``, SS
     - 24.3 ps
     - 37.9 ps (limit 58.8)
   * - data slew, SS
     - 0.2982 ns
     - 0.3146 ns (limit 0.32)
   * - power of the workload window, TT (estimate)
     - 89.1 mW
     - 90.8 mW
   * - static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS`` (estimate)
     - 1.34 / 1.64 / 1.69%
     - 1.34 / 1.65 / 1.70%
   * - cells placed, area with macros
     - 74,550, 18,048 um2
     - 77,825, 18,426 um2
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.75%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The power window is the third burst of ``workload``, 2,768.89 to 3,052.31 ns, in which the drain issues from the
pool, a heap event moves into the wheel and a long-delay insert goes into the heap every cycle. r7's window moved
no event into the wheel. The power rose by 1.7 mW against it, and the 14 macros take 64.5 mW of the 90.8. The worst setup path is inside heap level 4
(``record_key_valid_q`` to ``node_key[9]``), and the heap steps' groups are at +21.0 to +91.0 ps
(`r8_path_groups.txt <r8_path_groups.txt>`_). The excerpt is `r8_signoff.txt <r8_signoff.txt>`_ and the maps
are ``r8_ir_VDD.png``, ``r8_ir_VDD_SW.png`` and ``r8_ir_VSS.png``.

Own checks
==========

.. code-block:: text

   clock_tree: SS      13381         20     256.4     319.9     319.9      63.6  pass
   clock_tree: FF      13381         20     177.0     229.6     229.6      52.7  pass
   slvt_share: SLVT SHARE PASS: 4.2% of cells, limit 25%
   floorplan: PASS     utilization    56.6% of the 222.0 x 148.0 um core (11524 um2 cells, 7069 um2 macros)
   floorplan: PASS     fence_util     62.5% of the 12096 um2 that the heap macros leave (at most 75%)
   scan_shift: SCAN SHIFT PASS
   reset_sim: 4863 output checks, none unknown
   power_cycle: POWER CYCLE PASS (rerun with the corrected bench)

Not run
=======

The DRC deck ran on 74 of the die's 368 windows, and its 91,283 markers in 16 rules that stock blocks break too
were not judged. Timing and power at the macros rest on their typical-only views. The heap unit bench's directed
cases of the forced sinks, added after this run, fail on this RTL (design review H2 to H4), so r8 signs off a
heap that meets the bench's rate goals but not those cases.
