=========================
r4 make signoff, one pass
=========================

Run r4 is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean clone at commit 1f83bb1, on
8 threads, with the locked limits beside the clone. Its stage inputs are those of the later commits too: they
change only documents, the ``excerpt`` target of the Makefile and its script, and remove the unused
``flow/scripts/eco.tcl``. The run went from an empty ``build/`` to GDS in 2 h 32 min and ended with
**SIGNOFF PASS** and every own check passing, 4 h 04 min after it began.

Flow
====

Every stage gave r3's figures exactly, so the flow repeats at a fixed thread count across the commits that r3's
stages came from.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 8
     - 71,846 cells
   * - global placement, repair, detailed placement
     - 27
     - 52.5% of the 32,854 um2 core (cells, taps and macros), fence 56.4%
   * - clock tree and its repair
     - 19
     - 1,508 hold endpoints, 1,915 hold buffers
   * - global routing and its repair
     - 36
     - -69.0 ps before repair, +25.3 ps after, hold +18.6 / +9.8 ps, no overflow, 8 leaves split
   * - detailed routing, fill cells
     - 51
     - 0 violations
   * - flavour swap
     - 4
     - setup +16.8 ps extracted, 3 drivers swapped for slew
   * - finish, views
     - 11
     - GDS, LEF, Liberty at SS and FF

Sign-off
========

.. code-block:: text

   SIGNOFF PASS tws: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed here, since the clone had the locked limits beside it. The run took 59 minutes, and the ``rtl``
check ended last at 3,434 s. Its excerpt, `r4_signoff.txt <r4_signoff.txt>`_, differs from r3's only in ``lock``
and in one simulation time. The main items:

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
   * - data slew
     - 0.2982 ns
     - 0.2059 ns
     - 0.1904 ns
   * - clock slew at flop clock pins
     -
     - 46.56 ps
     -
   * - port skew of ``clk``
     - 24.3 ps (limit 58.8)
     - 18.7 ps
     - 15.4 ps

IR drop is 1.34% on VDD, 1.64% on VDD_SW and 1.69% on VSS (limit 2.4%). The workload burst takes 89.1 mW at TT,
an estimate because the macros have typical-only views. DRC, LVS and routing pass with 0 opens and 0 shorts.

Own checks
==========

``scripts/own_checks.sh`` ran on the final database after the sign-off run:

.. code-block:: text

   corner  flops macro pins  min (ps)  max (ps) insertion      skew  result latest sink
   SS      13369         20     261.8     301.7     301.7      39.9  pass   u_heads/written_word[1]$_DFFE_PP_/CLK
   FF      13369         20     178.8     206.4     206.4      27.6  pass   u_heads/written_word[1]$_DFFE_PP_/CLK

The other own checks passed too. SLVT is 3.8% of 74,550 standard cells. The floorplan check finds the core 55.4%
full and the fence 59.6%. All eight chains (13,426 flops) shift a random pattern with no wrong or unknown bit, the
four-state reset simulation makes 4,863 output checks with none unknown, and the four-state power cycle of the
final netlist passes. ``make`` ended with status 0 at 4 h 04 min.

Area and outline
================

The outline follows from the synthesized netlist of the frozen RTL (ba04c7f), as the specification derives it:
9,019 um2 of cells, 990 um2 of scan growth and 7,069 um2 of macros need 17,079 / 0.52 = 32,844 um2 of core, so the
core is 222.048 x 147.96 um at 1.5:1 and the die 225.288 x 151.2 um. At legalization r4 measures 52.5% of that
core (cells, taps and macros). Routed, with the tree, the hold buffers and the repairs, the core is 55.4% full
(11,146 um2 of cells and 7,069 um2 of macros).

Not run
=======

The DRC deck ran on 74 of the die's 368 windows, as sign-off draws them. Timing and power at the macros rest on
their typical-only views.
