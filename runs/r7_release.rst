==============
r7 release 1.0
==============

Run r7 is the release run of 1.0: one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
97a237c with an empty ``build/``, on 8 threads, with the locked limits beside the clone. It built the flow to GDS,
the hand-off views, ran ``signoff run signoff/tws.toml --release`` and ``scripts/own_checks.sh``, and ended with
status 0 after 1 h 58 min. Sign-off gave **SIGNOFF PASS** under ``--release``, every own check passed, and
``signoff/pending`` is empty.

Its stages took about half of r4's times (placement 12 minutes against 27), with the same thread count on a
different machine. Every figure equals r4's, so the flow repeats at 8 threads from an empty build.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 3
     - 71,846 cells
   * - global placement, repair, detailed placement
     - 12
     - as r4
   * - clock tree and its repair
     - 8
     - 1,915 hold buffers
   * - global routing and its repair
     - 18
     - +25.3 ps, hold +18.6 / +9.8 ps, no overflow
   * - detailed routing, fill cells
     - 28
     - 0 violations, 522,732 um of wire
   * - flavour swap
     - 3
     - setup +16.8 ps extracted, 3 drivers swapped for slew
   * - finish
     - 5
     - GDS at 1 h 17 min
   * - views
     - 4
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan DEF, UPF, OpenSTA timing
   * - sign-off run
     - 27
     - SIGNOFF PASS, ``rtl`` last at 1,626 s
   * - own checks
     - 11
     - every check passes

Sign-off
========

.. code-block:: text

   signoff 1.6d: tws (block, asap7); logs in build/signoff/tws
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report carries ``release: true``. ``record`` judged the run against the committed ``runs/signoff.csv``
(renewed in r4) and found all 22 figures within 2%, so the file was not renewed. The excerpt is
`r7_signoff.txt <r7_signoff.txt>`_, and it differs from r5's only in one simulation time.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup, ``func`` and ``heapoff``
     - +16.8 ps
     - +251.9 ps
     - +318.1 ps
   * - hold, every mode
     - +17.5 ps
     - +10.4 ps
     - +4.0 ps
   * - setup, ``shift``
     - +148.1 ps
     - +440.0 ps
     - +602.7 ps
   * - clock slew at flop clock pins
     -
     - 46.56 ps
     -
   * - port skew of ``clk``
     - 24.3 ps (limit 58.8)
     - 18.7 ps
     - 15.4 ps

IR drop is 1.34% on ``VDD``, 1.64% on ``VDD_SW`` and 1.69% on ``VSS`` (limit 2.4%), and the workload takes
89.1 mW at TT. Both are estimates, because the macros have typical-only views. The maps are
``r7_ir_VDD.png``, ``r7_ir_VDD_SW.png`` and ``r7_ir_VSS.png``.

Views
=====

The views stage timed ``tws.v`` in OpenSTA with the views' flat SDC and SPEF, one session a mode and corner
(``build/views/sta_summary.txt``). Every slack equals sign-off's:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Views setup
     - Views hold
     - Sign-off setup
     - Sign-off hold
   * - ``func``
     - SS
     - +16.825
     - +17.472
     - +16.825
     - +17.472
   * - ``func``
     - FF
     - +318.143
     - +4.005
     - +318.143
     - +4.005
   * - ``heapoff``
     - SS
     - +16.825
     - +17.472
     - +16.825
     - +17.472
   * - ``heapoff``
     - FF
     - +318.143
     - +4.005
     - +318.143
     - +4.005
   * - ``shift``
     - SS
     - +148.115
     - +17.472
     - +148.115
     - +17.472
   * - ``shift``
     - FF
     - +602.734
     - +4.005
     - +602.734
     - +4.005

No register clock pin went unclocked in any session.

Own checks
==========

.. code-block:: text

   clock_tree: SS      13369         20     261.8     301.7     301.7      39.9  pass
   clock_tree: FF      13369         20     178.8     206.4     206.4      27.6  pass
   slvt_share: SLVT SHARE PASS: 3.8% of cells, limit 25%
   floorplan: PASS     utilization    55.4% of the 222.0 x 148.0 um core (11146 um2 cells, 7069 um2 macros)
   floorplan: PASS     fence_util     59.6% of the 12096 um2 that the heap macros leave (at most 75%)
   scan_shift: SCAN SHIFT PASS
   reset_sim: 4863 output checks, none unknown
   power_cycle: POWER CYCLE PASS
   OWN CHECKS DONE: every check passes or is listed in signoff/pending

Path groups
===========

``scripts/path_groups.sh`` on r7's database and sign-off's extraction gave the same slack in every group as in r5
(`r7_path_groups.txt <r7_path_groups.txt>`_). The heap step from level 5 to level 6 holds the worst setup path.

Not run
=======

The DRC deck ran on 74 of the die's 368 windows, as sign-off draws them, and the three SRAM macros without layout
enter it as their LEF pins. Its 90,422 markers in 16 rules that stock blocks break too were not judged. Timing and
power at the macros rest on their typical-only views.
