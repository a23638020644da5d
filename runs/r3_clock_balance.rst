==========================================
e2 flavour swap and r3 balanced clock tree
==========================================

Two runs answer the misses of r2. Run e2 takes r2's routed database through the new flavour-swap stage
(``flow/scripts/eco_swap.tcl``) to a sign-off run: it closes the setup and data slew misses. Run r3 builds a new
clock tree with the changes that the tree of r2 called for, from a clean clone. Both used 8 threads.

e2: flavour swap on r2's routed database
========================================

A clean clone at 7f012a0 (the flow of r2) was built with ``make route``. Every stage from synthesis to global
routing gave r2's figures to the last digit (global route before repair -115.7 ps, TNS -14.7 ns; after repair
+25.1 ps), so its routed database stands for r2's. The flavour swap then ran on it, and after it the finish
stage, the views and ``signoff run``. The clone's Makefile predates the stage, so the swap ran through ORFS's
``run`` target with the scripts as committed, and the finish stage and views through ``make`` with the Makefile and
``flow/`` of 7f012a0, whose content stamps the build held.

The stage extracts the routed wires, reads them into both corners and reads the constraints again with the tree
marked built. A first version read the constraints only as the route stage wrote them. Those carry the port
budgets without the tree's mean arrival, from which ``flow/constraints/ports.sdc`` counts them, and read
-38.4 ps of setup and -250.9 ps of hold at the ports, figures that sign-off never sees; its swaps were
discarded. Read again, the stage's own figures matched sign-off's to 0.03 ps:

.. code-block:: text

   Timing of the routed database, extracted
     corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)
     slow         -0.6       -0.6       -5.5       -5.5
     fast        317.4        0.0       -6.0      -13.0
   ECO setup: 1 cells swapped; endpoints still under the margin with no stage left to swap: 0
   ECO slew round 1: 6 pins over 300 ps
   ECO slew: 4 drivers swapped; pins still over the limit: 0
   ECO: 5 cells swapped to SLVT, 0 kept for hold
     u_pool/_14991_   INVx1_ASAP7_75t_L   -> INVx1_ASAP7_75t_SL    setup at u_pool/queue_count[2][1]$_SDFF_PN0_/D
     u_drain/_1736_   AO22x1_ASAP7_75t_R  -> AO22x1_ASAP7_75t_SL   slew at u_drain/_1736_/Y
     u_drain/_1938_   AO22x1_ASAP7_75t_R  -> AO22x1_ASAP7_75t_SL   slew at u_drain/_1941_/B
     u_drain/_2095_   AO22x1_ASAP7_75t_R  -> AO22x1_ASAP7_75t_SL   slew at u_drain/_2095_/Y
     u_pool/_15138_   AO21x1_ASAP7_75t_R  -> AO21x1_ASAP7_75t_SL   slew at u_pool/_15138_/Y
     slow         19.3        0.0       -5.5       -5.5
     fast        317.4        0.0       -6.0      -13.0

The hold figures here include the flow's own 10 ps at the input ports (``flow/scripts/port_hold.tcl``), which
sign-off does not read. The stage took 6 minutes. ``signoff run --only slack,electrical`` on the final database:

.. code-block:: text

   pass setup/func/SS: 0.019293 ns (at least 0), u_pool/first_select[0]$_SDFF_PN1_/QN to
        u_pool/queue_head[2][4]$_DFFE_PP_/D
   pass hold/func/SS: 0.004362 ns (at least 0), scan_in[3] to u_pool/free_entries[5][185]$_SDFF_PN1_/SI
   pass hold/func/FF: 0.001105 ns (at least 0), u_heap/root_key_q[7]$_DFF_P_/QN to
        u_heads/u_insert_copy/u_macro/raddr_in[5]
   pass slew/func/SS 0 pins over; worst u_drain/_1743_/D 0.2986 ns (at most 0.32)
   pass capacitance/func/SS 0 pins over; worst u_pool/g_free[6].u_first_free/_0708_/Y 20.15 fF (at most 23.04)
   fail pending/*: nothing fails under the pending row tws:slack: remove the row
   fail pending/*: nothing fails under the pending row tws:electrical: remove the row

Every item of both checks passed in every mode and corner; each failed only on its pending row, which commit
fc24ab5 removed. The full ``signoff run`` on the same database then showed what the first version of the stage
had broken:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 992 s
         fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 16.317 um, ...
   FAIL  drc          2 of 9 items passed, 2043 s
         fail rule/M3.S.6: 1880 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
         fail rule/V1.M2.EN.2: 19482 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  routing      5 of 23 items passed, 2558 s
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage wrote its database after ``extract_parasitics``, which drops the router's wire patches. Commit 54880c7
splits it in two sessions: ``flow/scripts/eco_swap.tcl`` finds the swaps on the extracted wires and writes them
as a script (``5_4_eco_swaps.tcl``), and ``flow/scripts/eco_apply.tcl`` applies them to the routed database
loaded afresh, checking that each cell is still the one that was timed and that the new cell shares its
footprint. The whole of e2 was then taken again from the routed database with the two sessions (5 cells swapped,
the same five), through the finish stage and the views, and the checks that had failed ran on the new final
database with those of the swap:

.. code-block:: text

   $ signoff run signoff/tws.toml --only lvs,drc,routing,slack,electrical
   PASS  lvs          7 of 7 items passed, 378 s
   PASS  electrical   19 of 19 items passed, 834 s
   PASS  slack        54 of 54 items passed, 841 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  routing      6 of 6 items passed, 1287 s
   pass setup/func/SS 0.019293 ns (at least 0), u_pool/first_select[0]$_SDFF_PN1_/QN to u_pool/queue_head[2][4]$_DFFE_PP_/D
   pass hold/func/FF 0.001105 ns (at least 0), u_heap/root_key_q[7]$_DFF_P_/QN to u_heads/u_insert_copy/u_macro/raddr_in[5]
   pass slew/func/SS 0 pins over; worst u_drain/_1743_/D 0.2986 ns (at most 0.32)
   pass drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   pass routing opens 0 of 75156 signal nets open

The other checks of the first full run passed (placement, size, design, structure, bench, equiv, coverage, grid,
macros, gatesim, crossings, mutants, electrical, parasitics, slack, corners, power, ir, exceptions, constrained,
sdc), and clocks stayed open on the clock slew of r2's tree. They were not run again on the second database, whose
netlist differs from the first only in the cells' flavour and whose wires are the router's; the SLVT share is
3.8% of the cells (``scripts/slvt_share.py``). The scan shift and power-cycle simulations were not run on e2. Setup at SS went from -0.57 ps to +19.3 ps and hold stayed where it was (+4.4 ps SS, +7.1 ps TT,
+1.1 ps FF). The clock tree is r2's: the clock slew at TT (67.2 ps at ``u_pool/free_entries[3][60]``, read again
in a TT session of our own on the final database and its SPEF) and the skew of 83.8 ps at SS
(``scripts/clock_report.sh``) are unchanged.

r3: balanced clock tree
=======================

What r2's tree called for
-------------------------

The clock report of r2's tree at the tree stage (placement estimates, slow corner, no derates) showed where the
skew came from: the flops' clocks arrived between 265 and 297 ps, but two heap flops that the tree builder had
left alone on trunk nets (``epoch_clear`` of levels 3 and 4) at 247 and 250 ps, the heap register files' clock
buffers at 257 to 263 ps and the head tables' at 303 and 306 ps. The own check gave 58.5 ps of skew at that
stage, which became 83.8 ps after routing. The leaf of r2's clock slew miss (``clknet_leaf_36_clk_regs``, 24
flops in 30.8 x 8.1 um) had flops on both sides of the drain head table, and global routing estimated it at only
46.5 ps at the slow corner, against 67.2 ps at TT after extraction, so no limit on global-route slews would have
found it. r3 carries three changes:

- leaf clusters back to 30 flops within 40 um (``flow/backend.mk``), those of r1, whose skew was 71.9 ps;
- after the tree, every flop alone on its net and every macro clock buffer more than 12 ps from the median flop
  moves to the clock net near it (within 40 um) that brings it nearest the median, or gets a delay buffer ahead
  of it; a flop only takes a net behind the same clock gates, a macro buffer only an ungated one, and an
  always-on sink never a net driven from the heap domain (``balance_clock_sinks`` in ``flow/scripts/cts.tcl``);
- before global routing, every leaf net whose flops lie on both sides of a macro is split across the macro, with
  a copy of its driver at the centre of each part (``flow/scripts/groute.tcl``).

On r2's tree, the balance moved the two lone flops, four macro buffers and added three delay buffers: all sinks
then lay between 277.4 and 309.6 ps instead of 259.6 to 321.0 ps (with derates). The split found four leaves,
among them the leaf of r2's miss.

How it ran
----------

The clone was made at af6afff and built with ``make cts``; the tree stage was stopped while it ran, and the clone
went on at 050171a, which adds the balance. Global routing stopped twice:

1. At 8dd856d the split came after global routing, with a second split of any leaf over 50 ps at the slow
   corner. The incremental route's legalization after it crashed:

   .. code-block:: text

      Signal 11 received
       2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
       3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
       4# odb::dbInst::setOrigin(int, int) in /usr/local/bin/openroad.bin

   The router's net table did not hold the nets that the split had made in the database. Commit 4916d3c moves
   the split before global routing, where it needs no routes, and drops the slew-driven split, which on r2's tree
   had found no leaf that the geometric test missed.
2. At 4916d3c the repair after global routing stopped: ``[ERROR EST-0104] inconsistent parasitics state``.
   The split had made its cells in the database after the hook's placement estimates; commit 003623c takes the
   estimates again after the split's legalization, and global routing then passed.

The flow therefore rebuilt from global routing twice; the stages before it are those of af6afff (to
legalization) and 050171a (the tree).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - clock tree, before repair
     - -2.6
     - -46.0 / -46.0
     - balance (median flop 293.3 ps): the clock buffer of the level-6 heap register file moved to another net,
       the drain head table's moved and went back, delay buffers ahead of those of levels 4, 5 and 7
   * - clock tree, after repair
     - +25.5
     - +19.6 / +9.8
     - 1,508 hold endpoints, 1,915 hold buffers (1,878 in r2)
   * - global routing, before repair
     - -69.0 (TNS -9.1 ns)
     - +0.5 / -7.1
     - 8 leaves split across a macro (pool banks 0, 1, 3, 4 and the drain head table); slowest clock pin
       48.8 ps at the slow corner; no overflow, 656,457 um
   * - global routing, after repair
     - +25.3
     - +18.6 / +9.8
     - slew repair 216 misses, 403 buffers, 41 cells resized; setup repair 444 endpoints, 19 buffers, 40 cells
       resized (32 to a faster threshold); hold repair 265 endpoints, 246 buffers; 44 minutes

The own clock check on the database after the tree (placement estimates, clock wires on M5):

.. code-block:: text

   corner  flops macro pins  min (ps)  max (ps) insertion      skew  result latest sink
   SS      13369         20     267.8     297.9     297.9      30.0  pass   u_drain/buffer[1][20]$_DFFE_PP_/CLK
   FF      13369         20     180.3     204.9     204.9      24.6  pass   u_heap/next_payload_q[39]$_DFFE_PP_/CLK

The same check on r2's tree at the same stage read 247.2 to 305.7 ps at SS (58.5 ps) and 37.8 ps at FF.

Detailed routing ended with 0 violations (522,732 um of wire) after 95 minutes, most of them beside another run.
The flavour swap then read, on the flow's extraction of the routed database:

.. code-block:: text

   Timing of the routed database, extracted
     corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)
     slow         16.8        0.0        5.4        0.0
     fast        318.4        0.0       -4.2       -5.2
   ECO setup: 0 cells swapped; endpoints still under the margin with no stage left to swap: 0
   ECO slew round 1: 7 pins over 300 ps
   ECO slew: 3 drivers swapped; pins still over the limit: 0

The hold figures include the flow's own 10 ps at the input ports. On the same routed database and SPEF, our own
clock check and a TT session of our own (Liberty at TT, the same SPEF; on e2's final database it gave sign-off's
67.2 ps at the same pin) read:

.. code-block:: text

   corner  flops macro pins  min (ps)  max (ps) insertion      skew  result latest sink
   SS      13369         20     261.8     301.7     301.7      39.9  pass   u_heads/written_word[1]$_DFFE_PP_/CLK
   FF      13369         20     178.8     206.4     206.4      27.6  pass   u_heads/written_word[1]$_DFFE_PP_/CLK

   worst clock pin slew at TT: 46.6 ps at u_insert/event_data[0]$_DFF_P_/CLK (r2: 67.2 ps)

The skew fell from 83.8 ps (r2) to 39.9 ps at SS and the worst clock slew at TT from 67.2 to 46.6 ps. The two
clock rows of ``signoff/pending`` were removed on these figures before r3's sign-off run.

Sign-off
--------

In the next session the finish stage (fill, final report, GDS), the two Liberty views and the rest of the views
ran by hand in the same clone at commit 1f83bb1, whose finish and view steps are those of 54880c7; ``make`` was
not used there, since r3's stamps were written by the flows of three commits and ``make`` would have rebuilt it
from legalization. ``signoff run signoff/tws.toml --record`` and ``scripts/own_checks.sh`` then ran side by side
(62 minutes; the ``rtl`` check ended last, at 3,679 s):

.. code-block:: text

   SIGNOFF PASS tws: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` reads N/A because the clone has no copy of the locked limits beside it. The worst paths and the other
items are in `r3_signoff.txt <r3_signoff.txt>`_ (generated from the run's report). The main ones:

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
     - 46.56 ps (u_insert/event_data[0])
     -
   * - port skew of ``clk``
     - 24.3 ps (limit 58.8)
     - 18.7 ps
     - 15.4 ps

IR drop: VDD 1.34%, VDD_SW 1.64%, VSS 1.69% (limit 2.4%). Power of the workload burst 89.1 mW at TT (an
estimate: the macros have typical-only views). DRC, LVS and routing pass with 0 opens and 0 shorts. The own
checks all passed: clock insertion and skew as above (SS 301.7 and 39.9 ps, FF 206.4 and 27.6 ps), SLVT 3.8%,
floorplan, scan shift of all eight chains, the four-state reset and power-cycle simulations.

r3 is the first run whose every sign-off check passes. It is not one uninterrupted ``make signoff`` of one
commit: its stages came from three commits' flows, and its finish ran by hand.
