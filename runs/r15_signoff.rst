====================
r15 sign-off of main
====================

Run r15 lays out main's RTL (the heap's near runs, 471c3da) and closes the two failures that sign-off found on the
layout of f6d8a5a: the port skew of ``clk`` at every corner and hold at FF. It is commit 303f64e at the default
``NUM_CORES=8``. Synthesis, floorplan and placement to the legalized database ran in a clean clone of f6d8a5a with an
empty build, whose inputs to those stages are the same files as 303f64e's, and the clock tree stage onwards ran in a
clone of 303f64e on that build. Once the GDS was written, ``signoff run signoff/tws.toml --record`` and
``scripts/own_checks.sh`` ran side by side while ``make all`` wrote the views.

Sign-off gave **SIGNOFF PASS** with 27 checks passed. ``lock`` read N/A there, since that checkout had no copy of
the locked limits beside it, and passed in a run of its own on the same checkout once one was there. The own checks
passed but for ``clock_tree``, whose skew is 96.9 ps at SS against 80 ps and stays open in ``signoff/pending``
(below). ``runs/signoff.csv`` was renewed by this run.

Failures on f6d8a5a
===================

Sign-off of f6d8a5a's layout failed on these items, and on the records of cell count, wire length and excepted
endpoints, which the new RTL moved:

.. code-block:: text

   hold/func/FF: -0.002007 ns (at least 0), u_pool/queue_count[6][1]$_SDFF_PN0_/QN to u_pool/queue_head[6][7]$_DFFE_PP_/D; 7 of 28241 endpoints miss
   port_skew/func/SS/clk: 0.069633 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.3472, mean 0.2776; 4 of 261 port registers over
   port_skew/func/TT/clk: 0.063593 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.286, mean 0.2224; 4 of 261 port registers over
   port_skew/func/FF/clk: 0.059803 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.2537, mean 0.1939; 4 of 261 port registers over

and the same in ``heapoff`` (hold also in ``shift``). Run r15a repeated that layout with the first form of the hold pass described
below (a712a4c) and ran sign-off's timing group on it. The port skew items came out exactly as above, and hold
passed at +6.1 ps.

Port skew
---------

The four late registers are ``u_insert/event_data[44]``, ``[53]``, ``[56]`` and ``[59]`` at 347 ps at SS, where the
port registers' mean is 277.6 ps. They stood 38 to 44 um from their leaf buffer, on the far side of pool bank 5, and
the global-route stage split that leaf across the macro. The placement estimate of the clock tree stage put them 9 ps
after the mean (299.1 ps against 289.7 ps), so the balance of the tree did not see them.

The clock tree stage now balances the port registers once the tree is built (``balance_port_registers`` in
``flow/scripts/cts.tcl``). A port register more than 20 um from its leaf buffer moves to the net whose driver stands
nearest it, among those that arrive within 30 ps of the port registers' mean, and one more than 30 ps from that mean
moves to a nearer net that brings it closer. On this tree 17 registers moved, among them the four above and six of
the issue stream's ``iss_data`` registers, which stood 27 to 42 um from their buffer.

.. code-block:: text

   Port registers: 263, mean clock arrival 289.7 ps, furthest 19.2 ps from it
     u_insert/event_data\[44\]$_DFF_P_   299.1 ps,  44.4 um from its driver, to clknet_leaf_77_clk_regs (about 292.8 ps)
   Port registers: 17 moved, mean clock arrival 289.5 ps, furthest 20.7 ps from it

Hold at FF
----------

The flavour-swap stage (``flow/scripts/eco_swap.tcl``) now has a hold pass. Each endpoint under 5 ps at FF on the
extracted wires gets the stages of its worst path swapped one flavour slower (SLVT to LVT, LVT to RVT), gates first
and the launching register last. A swap stays only if the endpoint's hold rises, the setup paths through the stage
keep 10 ps at SS, and no corner's worst hold falls below its floor. The swaps keep footprint and wires. On r15a
it took f6d8a5a's worst path from -2.0 to +2.8 ps on the flow's extraction by making ``u_pool/queue_count[6][1]``
RVT.

On r15's routed database the first form of the pass (a712a4c) left the scan shift from
``u_pool/free_entries[7][28]`` into the ``SI`` pin of ``u_pool/queue_head[5][7]`` at -4.7 ps. Sign-off read the same
-4.7 ps. That path has two hold buffers, both RVT already, and its launching register had just become RVT. The
capture register's clock arrives 81 ps after the launching one's at FF (flow extraction), because its leaf sits at
the end of a trunk net that the global-route stage split for its width. Commit 303f64e lets an endpoint with no data
stage left swap the clock buffer of its launching register's leaf, up to RVT, under the same hold floors, with the
fast corner's hold TNS not growing and the worst setup keeping its 10 ps margin.

.. code-block:: text

   clkbuf_leaf_34_clk_regs  BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L  hold -4.7 -> -2.6 ps, worst setup 23.3 -> 23.3 ps
   clkbuf_leaf_34_clk_regs  BUFx12_ASAP7_75t_L  -> BUFx12_ASAP7_75t_R  hold -2.6 -> 1.1 ps, worst setup 23.3 -> 23.3 ps
   clkbuf_leaf_79_clk_regs  BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L  hold 3.7 -> 6.8 ps, worst setup 23.3 -> 23.3 ps
   clkbuf_leaf_77_clk_regs  BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L  hold 2.0 -> 5.8 ps, worst setup 23.3 -> 23.3 ps
   ECO hold: 26 cells swapped slower; endpoints still under 5 ps: 4

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 6
     - 78,429 cells by ``scripts/unit_cells.py`` (heap 49,676), die 224.856 x 150.93 um
   * - global placement, repair, detailed placement
     - 22
     - every cell legalized
   * - clock tree and its repair
     - 17
     - 17 port registers moved, setup +26.3 ps, hold +17.9 ps at SS and +9.7 ps at FF, 1,657 hold buffers
   * - global routing and its repair
     - 40
     - 11 leaves across a macro, 2 wide leaves and 2 wide trunk nets split, no overflow, setup +24.2 ps, 905 hold
       buffers
   * - detailed routing, fill cells
     - 51
     - 0 violations, 597,392 um of wire
   * - flavour swap
     - 5
     - no cell swapped for setup, 8 drivers for slew and 26 swaps for hold, hold +1.1 ps at FF extracted
   * - finish
     - 9
     - GDS

The stage times are those of one pass at 8 threads beside other runs, the flavour swap and finish those of the
second pass (303f64e). The flow's extracted timing after the swap reads +23.3 ps of setup at SS and +15.4 / +1.1 ps
of hold at SS / FF, and the views' timing in OpenSTA gives the same figures as sign-off in every mode and corner.

Sign-off
========

.. code-block:: text

   pass  hold/func/FF: 0.001141 ns (at least 0), u_pool/free_entries[7][28]$_SDFF_PN1_/QN to u_pool/queue_head[5][7]$_DFFE_PP_/SI
   pass  port_skew/func/SS/clk: 0.044017 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.3138, mean 0.2697; 0 of 261 port registers over
   pass  port_skew/func/TT/clk: 0.034231 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.2491, mean 0.2149; 0 of 261 port registers over
   pass  port_skew/func/FF/clk: 0.028293 ns (at most 0.058825), u_insert/event_data[44]$_DFF_P_/CLK at 0.2149, mean 0.1866; 0 of 261 port registers over
   PASS  rtl          6 of 6 items passed, 4607 s
   SIGNOFF PASS tws: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 1 h 25 min, most of it in the ``rtl`` check. ``runs/r15_signoff.txt`` is the excerpt of its report, and
``runs/r15_path_groups.txt`` gives each named risk's path group.

.. list-table::
   :header-rows: 1

   * - Item
     - r12 (541fff7)
     - r15 (303f64e)
   * - setup, ``func`` / ``heapoff``, SS
     - +19.4 / +25.1 ps
     - +23.3 / +23.3 ps
   * - hold at SS / TT / FF
     - +12.8 / +11.0 / +2.5 ps
     - +17.1 / +11.5 / +1.1 ps
   * - setup, ``shift``, SS
     - +120.4 ps
     - +240.1 ps
   * - port skew of ``clk`` at SS
     - 41.2 ps
     - 44.0 ps
   * - clock slew at TT
     - 39.2 ps
     - 39.0 ps
   * - clock skew at SS / FF (own check)
     - 61.7 / 52.7 ps
     - **96.9 / 80.2 ps** (open)
   * - insertion delay at SS
     - 322.8 ps
     - 344.8 ps
   * - data slew at SS
     - 0.2957 ns
     - 0.2993 ns
   * - power at the workload, TT (estimate)
     - 91.7 mW
     - 91.9 mW
   * - static IR drop, ``VDD`` / ``VDD_SW`` / ``VSS`` (estimate)
     - 1.40 / 1.65 / 1.74%
     - 1.40 / 1.66 / 1.75%
   * - SLVT share
     - 5.8% of 79,221
     - 5.4% of 80,910
   * - utilization when routed
     - 57.3%
     - 57.9%
   * - control mutants caught
     - 90%
     - 90% (survivors 98 and 107)

The worst setup path runs from the heap's time into ``run_near_q`` (+23.3 ps). The worst hold path at FF is the scan
shift above, and at SS and TT scan shifts between neighbours in ``u_pool/free_entries``.

Still open
==========

The own clock check fails on skew: 96.9 ps at SS (247.9 to 344.8 ps) and 80.2 ps at FF, against 80 ps. The 30
``u_pool`` queue flops of leaf ``clknet_leaf_78_clk_regs`` are the only sinks after 328 ps at SS in sign-off's
timing. The global-route stage split trunk ``clknet_4_6_0_clk_regs`` for its width, and the half that took this
leaf has its buffer at (55.8, 92.3) um beside the western leaves, 34 um west of the leaf's own buffer, on the far
side of pool bank 5. The layout of f6d8a5a (r15a) has the same split, with a sink spread of 110.4 ps at SS in
sign-off's timing against 96.5 ps in r15. The split should place its new buffer among the loads that it takes, or
split by side of the macro. That needs the flow from global routing again and was not run. The item stands in
``signoff/pending``, so ``scripts/own_checks.sh`` reports it as OPEN.

The hold margin at FF is +1.1 ps, on the scan shift whose launching leaf was slowed.
