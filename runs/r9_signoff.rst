=====================
r9 sign-off of main
=====================

Run r9 lays out the heap whose forced sinks may follow a plain insert, whose due tops may leave behind an insert
without an operation, and under whose holes plain inserts pass (design review H2 to H4). It is a clean clone of
the tree of commit 0c6666e, built with ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build.
Once the GDS was written, ``signoff run signoff/tws.toml --record``, ``make views`` and ``scripts/own_checks.sh``
ran side by side on that database rather than one after another, to save time. Two earlier starts of the same
change were stopped.

Sign-off gave **SIGNOFF FAIL**: 27 checks passed and ``clocks`` failed on the clock slew at TT. The own clock
check failed on skew at SS. Every other own check passed. r9 therefore does not sign off main, and both misses
stand in ``signoff/pending``.

Stopped starts
==============

The first start (2499e0b at 53.6%) was stopped at the floorplan. Its placed area of 17,633.7 um2 gave a core of
549 rows and a die of 225.288 x 151.47 um, over the 34,064 um2 limit, so commit 10ca37e set 53.7%.

The second start (10ca37e) was stopped after placement, at -172.7 ps of setup:

.. code-block:: text

   slow       -172.7    -2335.4       11.5
   u_heap/root_near_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1113.51 1286.22 -172.71 (VIOLATED)
   u_heap/level[1].u_level/op_chosen_right$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1113.11 1238.98 -125.87 (VIOLATED)

The path ran from ``now_q`` through the due compare of a level-2 child, which decided whether a sink could follow
the insert, into the choice of the subheap whose top the queue takes, and then through that key's near compare.
Commit 0c6666e registers that decision at the insert's start (``follow_q``) and forms the queue's flags beside
its selects. The heap unit bench gave the same counts before and after, and placement then closed at +21.3 ps.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 5
     - 76,716 cells in Yosys's count, die 224.856 x 150.93 um
   * - global placement, repair, detailed placement
     - 17
     - +21.3 ps at placement (``top_near_q[0]``, the top's near compare)
   * - clock tree and its repair
     - 12
     - 1,891 hold buffers, setup +26.0 ps, hold met
   * - global routing and its repair
     - 27
     - no overflow, +16.6 ps, 1,254 hold buffers
   * - detailed routing, fill cells
     - 26
     - 0 violations, 578,898 um of wire
   * - flavour swap
     - 3
     - 6 drivers swapped to SLVT for slew, setup +17.5 ps and fast-corner hold +0.7 ps extracted
   * - finish
     - 6
     - GDS at 1 h 36 min

Clock tree
==========

Sign-off fails ``clocks`` at TT in every mode: five flop clock pins see 96.7 ps of slew against 60 ps.

.. code-block:: text

   fail slew/func/TT: 96.685 ps (at most 60), u_drain/iss_data[34]$_DFFE_PP_/CLK; 5 of 13466 pins over

They are the far end of ``clknet_leaf_118_clk_regs``, whose 24 flops span 48 um in x (49.95 to 97.96 um) at
y = 32 to 39 um, with the leaf buffer at the east end. The tree builder made the leaf that wide, and the flow
splits a leaf only where its flops lie on both sides of a macro, which this one does not. Its wire holds 20.1 fF
in sign-off's extraction, against 8.4 fF on a leaf of 30 flops nearby.

The own clock check measures 89.6 ps of skew at SS (257.6 to 347.2 ps), over the 80 ps limit, and 79.0 ps at FF.

.. code-block:: text

   SS      13409         20     257.6     347.2     347.2      89.6  FAIL   u_pool/queue_tail[6][7]$_DFFE_PP_/CLK
   FF      13409         20     175.3     254.3     254.3      79.0  pass   u_pool/queue_tail[6][7]$_DFFE_PP_/CLK

The latest sinks are the 30 flops of ``clknet_leaf_77_clk_regs`` (queue pointers of pool bank 6), 78.4 ps behind
the output of the buffer above their leaf buffer at SS, with the net's wire at 8.4 fF. The
earliest are the 7 flops that kept the original buffer of ``clknet_leaf_90_clk_regs`` when global routing split
that leaf across a pool bank (26.6 ps behind it). A dump of every sink's arrival at SS (the own check's session, written out) shows 61 sinks
after 340 ps and none between 337.6 and 340 ps, all of them pool queue pointers of banks 5 to 7, free-entry bits
of bank 7, ``u_regs/status`` and a few like them, and only 15 sinks before 260 ps. The skew therefore comes from one
late group of leaves rather than from the split halves, and speeding those leaves by 10 ps would meet the limit.
r8 had 63.6 ps at SS on the same flow, so the spread comes from
this layout's tree. The 78.4 ps of leaf 77's stage include the wire from ``clkbuf_4_6__f_clk_regs`` to the leaf
buffer, and that net carries 32.4 fF of wire to its 11 leaf buffers in sign-off's extraction, while leaf 77's own
net has 8.4 fF and 3.0 kOhm, as its neighbours 76 and 78 do. Whether every leaf of the late group hangs below that net was not traced. Both misses stand in ``signoff/pending``
with these figures. A fix needs the flow to split leaves wider than the tree builder's 40 um clustering diameter
and to balance the tree after its splits, and then a new layout.

Sign-off
========

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 767 s
   PASS  rtl          6 of 6 items passed, 3162 s
   SIGNOFF FAIL tws (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 53 min, of which the ``rtl`` check took 3,162 s (8,866 s in r8).

.. list-table::
   :header-rows: 1

   * - Item
     - r8
     - r9
   * - setup, ``func`` / ``heapoff``, SS
     - +14.6 ps
     - +17.5 / +21.4 ps
   * - hold, SS / TT / FF
     - +25.1 / +11.1 / +0.8 ps
     - +23.2 / +15.0 / +2.8 ps
   * - setup, ``shift``, SS
     - +125.2 ps
     - +185.0 ps
   * - clock slew at flop clock pins, TT
     - 57.51 ps
     - 96.7 ps at 5 pins (limit 60), fails
   * - port skew of ``clk``, SS
     - 37.9 ps
     - 34.2 ps (limit 58.8)
   * - data slew, SS
     - 0.3146 ns
     - 0.3094 ns (limit 0.32)
   * - power of the workload window, TT (estimate)
     - 90.8 mW
     - 91.0 mW (macros 64.5 mW)
   * - static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS`` (estimate)
     - 1.34 / 1.65 / 1.70%
     - 1.40 / 1.65 / 1.73%
   * - cells at synthesis, placed
     - 75,472, 77,825
     - 76,702, 79,208
   * - die, cell area with macros
     - 225.288 x 151.2 um, 18,426 um2
     - 224.856 x 150.93 um, 18,580 um2
   * - wire
     - 567,614 um
     - 578,898 um
   * - coverage, lines and branches
     - 100%, 99.75%
     - 98.69%, 98.87%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 100%, 80% of the control set

The worst setup path ends at ``follow_q``, the registered follow decision of the heap's start logic, and the heap
steps' groups have +21.4 to +155.1 ps (`r9_path_groups.txt <r9_path_groups.txt>`_). The coverage fell because the
block bench never puts a root insert behind a held root or beside a take without an operation; the heap unit bench
does (3 and 19 times with seed 1 at ``HEAP_FLOP_LEVELS`` 4). The mutant draw changes with the RTL, and 80% of the
control set is above the 70% that sign-off asks. The excerpt is `r9_signoff.txt <r9_signoff.txt>`_, the IR maps
``r9_ir_VDD.png``, ``r9_ir_VDD_SW.png`` and ``r9_ir_VSS.png``, and ``runs/signoff.csv`` holds r9's figures.

Own checks
==========

.. code-block:: text

   clock_tree: SS      13409         20     257.6     347.2     347.2      89.6  FAIL
   clock_tree: FF      13409         20     175.3     254.3     254.3      79.0  pass
   slvt_share: SLVT SHARE PASS: 4.7% of cells, limit 25%
   floorplan:  PASS  utilization    57.3% of the 221.6 x 147.7 um core (11678 um2 cells, 7069 um2 macros)
   floorplan:  PASS  fence_util     63.8% of the 12072 um2 that the heap macros leave (at most 75%)
   scan_shift: SCAN SHIFT PASS (13,466 flops on 8 chains)
   reset_sim:  4863 output checks, none unknown
   power_cycle: POWER CYCLE PASS

Not run
=======

The DRC deck ran on 74 of the die's 368 windows, and its 91,264 markers in 16 rules that stock blocks break too
were not judged. Timing and power at the macros rest on their typical-only views. The bump feed points in
``signoff/power_sources.toml`` were drawn for r8's die, 0.27 um taller and 0.432 um wider than r9's, and were not
drawn again for this run. No flow or ECO was tried on the clock tree in this run. The heap unit bench's review cases 4
and 8 (design review H5) fail on this RTL.
