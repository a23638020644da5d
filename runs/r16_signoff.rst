====================
r16 sign-off of main
====================

Run r16 lays out main's RTL (the heap's near runs, 471c3da) again and closes the clock skew that r15 left open.
It is commit a34f7b8 at the default ``NUM_CORES=8``, run as ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
with an empty build. Synthesis to the clock tree ran there at a29c87c, whose inputs to those stages are the same
files, and the run went on from global routing at e93d894 (r16a) and then at a34f7b8, each time from the stage whose
inputs had changed. Sign-off and the views ran in that clone once the GDS was written.

Sign-off gave **SIGNOFF PASS** with 28 checks passed, ``lock`` among them, and renewed ``runs/signoff.csv``. It
took 1 h 46 min, of which the ``rtl`` check took 6,354 s. Every own check passes on the same build (below), so the
clock skew that r15 left open is closed: 57.5 ps at SS and 40.6 ps at FF against 80 ps.

Clock skew
==========

In r15 the clock's skew was 96.9 ps at SS against 80 ps. Sign-off's timing of r15 puts the 30 flops of
``clknet_leaf_78_clk_regs`` at 336 to 340 ps and one flop of ``clknet_leaf_76_clk_regs_split1`` at 326 ps, where
every other sink arrives by 320 ps. Both leaf drivers hung on trunk net ``clknet_4_6_0_clk_regs``, whose buffer the
tree builder had placed 53 and 46 um (x plus y) from them, beyond pool bank 5. The global-route stage split that
trunk net for its width at the median, and the copy that took the far part stood between five near leaf buffers
and those two.

A first mend (a29c87c) cut such a trunk net where its parts' loads lie closest to their centres, which put a copy
among the two far leaf buffers. At global route on r15's tree, in a clone of its own, that copy lengthened the net
above it, ``clknet_2_1_0_clk_regs``, from 106 to 222 um of routing guides, and the clock report on that database read
120 ps of skew at SS, so that change went no further.

The global-route stage now moves a leaf driver that stands more than 30 um from its trunk buffer to the last-level
trunk net of ``clk`` whose buffer stands nearest it, when that buffer is at least 15 um nearer, and it splits trunk
nets at the median as in r15 (e93d894). Only nets that ``clk`` reaches through buffers alone take part, and a
driver keeps its power domain. The tree of the clock tree stage is the same as r15's, and on it ten leaf drivers
moved, the two late ones to ``clknet_4_13_0_clk_regs``:

.. code-block:: text

   Clock leaf clkbuf_leaf_78_clk_regs moved from clknet_4_6_0_clk_regs (52.5 um) to clknet_4_13_0_clk_regs (23.1 um)
   Clock leaf clkbuf_leaf_76_clk_regs_split1 moved from clknet_4_6_0_clk_regs (46.3 um) to clknet_4_13_0_clk_regs (29.3 um)
   Clock leaf clkbuf_leaf_29_clk_regs_split1 moved from clknet_4_3_0_clk_regs (45.8 um) to clknet_4_13_0_clk_regs (13.6 um)
   Clock leaves moved to a nearer trunk net: 10

.. list-table:: Clock insertion delay and skew, own check (``scripts/clock_report.sh``, ps)
   :header-rows: 1

   * - Database
     - SS latest
     - SS skew
     - FF latest
     - FF skew
   * - r15, global route (estimate)
     - 338.3
     - 76.9
     - n/a
     - n/a
   * - r15, final
     - 344.8
     - 96.9
     - 249.1
     - 80.2
   * - r16a, global route (estimate)
     - 315.7
     - 48.8
     - 219.9
     - 40.7
   * - r16a, routed, flow extraction
     - 309.8
     - 58.3
     - 212.7
     - 40.8
   * - r16, final
     - 309.5
     - 57.5
     - 212.3
     - 40.6

The latest sinks of r16 are the drain head table's clock pins, and the earliest are flops of heap level 3 at
252.0 ps at SS.

Hold at FF
==========

Run r16a (e93d894) routed and went through the flavour swap with two shift paths from scan inputs under the swap's
5 ps target at FF. The flow's extraction read -5.3 ps at ``u_pool/free_entries[4][173]/SI`` and +2.2 ps at
``u_pool/free_entries[1][19]/SI``. The first comes from ``scan_in[3]`` through its input buffer and a wire repeater,
and read +14.6 ps on the global-route estimate and -4.6 ps on the extracted wires in a session of its own (sign-off's
constraints, no flow margin). Of the 19.2 ps lost, 12.7 ps were in the repeater's wire. No stage of that path was
left to swap, so the run stopped there.

The global-route stage's repair now keeps 25 ps of hold on the seven scan inputs of ``clk``, in place of the 10 ps
that ``flow/scripts/port_hold.tcl`` gives the core clock's inputs (a34f7b8). It added seven hold buffers, 802 in
all at that stage, and the same path reads +7.9 ps on r16's final extraction, with ``hold22030`` ahead of the
input buffer.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis, floorplan
     - 6
     - 78,429 cells by ``scripts/unit_cells.py``, die 224.856 x 150.93 um
   * - global placement, repair, detailed placement
     - 24
     - every cell legalized
   * - clock tree and its repair
     - 18
     - the tree of r15: 7 sinks and 17 port registers moved, setup +26.3 ps, hold +17.9 ps at SS and +9.7 ps at
       FF, 1,657 hold buffers
   * - global routing and its repair
     - 39
     - 11 leaves across a macro and 2 wide leaves split, 10 leaf drivers moved, 2 trunk nets split, no overflow,
       setup +23.4 ps, hold +19.8 ps at SS and +10.0 ps at FF, 802 hold buffers
   * - detailed routing, fill cells
     - 49
     - 0 violations, 596,315 um of wire
   * - flavour swap
     - 4
     - no cell swapped for setup, 5 drivers for slew and 12 swaps for hold
   * - finish
     - 10
     - GDS

The flow's extracted timing after the swap reads +12.2 ps of setup at SS, at
``u_heap/level[1].u_level/op_chosen_right``, and +15.6 / +5.0 ps of hold at SS / FF. The views' timing in OpenSTA
(``build/views/sta_summary.txt``) gives +12.2 ps of setup at SS and +25.8 / +5.0 ps of hold at SS / FF in ``func``
and ``heapoff``, and +251.4 ps of setup in ``shift`` at SS.

Sign-off
========

``runs/r16_signoff.txt`` is the excerpt of its report (``scripts/signoff_excerpt.py``) and
``runs/r16_path_groups.txt`` the slack of each named path group on its extraction.

.. list-table::
   :header-rows: 1

   * - Item
     - r15
     - r16
   * - setup at SS, ``func`` and ``heapoff``
     - +23.3 ps (``u_heap/run_near_q[1]``)
     - +12.2 ps (``u_heap/level[1].u_level/op_chosen_right``)
   * - hold at SS / TT / FF
     - +17.1 / +11.5 / +1.1 ps
     - +25.8 / +15.2 / +5.0 ps
   * - setup of ``shift`` at SS
     - +240.1 ps
     - +251.4 ps
   * - port skew of ``clk`` at SS / TT / FF (at most 58.8 ps)
     - 44.0 / 34.2 / 28.3 ps
     - 27.1 / 22.2 / 19.7 ps
   * - clock slew at TT, data slew at SS
     - 39.0 ps, 0.2993 ns
     - 36.0 ps, 0.2991 ns
   * - static IR drop, VDD / VDD_SW / VSS
     - 1.40 / 1.66 / 1.75%
     - 1.40 / 1.66 / 1.75%
   * - power of the workload at TT (estimate)
     - 91.9 mW
     - 91.8 mW
   * - placed cells, utilization, wire
     - 80,910, 57.9%, 597,393 um
     - 80,802, 57.9%, 596,316 um

The worst hold at FF is the scan shift from ``u_drain/iss_data[15]`` into ``u_drain/iss_data[16]/SI``. The worst
setup path at SS runs from ``u_heap/ahead_key_q[14]`` through the insert steering into level 1's side choice, 11 ps
below r15's worst, which lay in the same start logic.

Own checks
==========

``make signoff`` ran ``scripts/own_checks.sh`` after sign-off at a34f7b8, whose ``signoff/pending`` still listed
``clock_tree``. Its clock report passed there with the figures below, and the script counts a listed check that
passes as a failure. Commit abae367 empties the
pending list and changes nothing else. Its own checks ran on the same build and all six pass:

.. code-block:: text

   clock_tree: SS      13419         20     252.0     309.5     309.5      57.5  pass   u_heads/u_drain_copy/u_macro/wclk
   clock_tree: FF      13419         20     171.7     212.3     212.3      40.6  pass   u_heads/u_drain_copy/u_macro/wclk
   slvt_share: SLVT SHARE PASS: 5.4% of cells, limit 25%
   floorplan: PASS     utilization    57.9% of the 221.6 x 147.7 um core (11868 um2 cells, 7069 um2 macros), allowed 47 to 67%
   OWN CHECKS DONE: every check passes or is listed in signoff/pending

The scan shift of all eight chains, the four-state reset of the RTL and the four-state power cycle of the final
netlist pass there too.
