===============
r1 first route
===============

Run r1 is the first pass to GDS. It placed the RTL of ba04c7f again with the chains stitched by clock gate
(commit 0718257), built the tree with the fence fix of f55b77c, routed, and finished with the final hook of
02eb0ff. It then ran the whole of ``signoff run signoff/tws.toml`` and ``scripts/own_checks.sh`` on the result.
From the placed database to GDS took 68 minutes on 8 threads.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - detailed placement
     - +10.4
     - -1.2 / -14.2 (ideal clocks)
     - 52.5% of the core, fence 52.9%
   * - clock tree, before repair
     - -26.0
     - -34.9 / -45.3
     - 1,423 hold endpoints, against 7,304 in c1
   * - clock tree, after repair
     - +3.2
     - +25.0 / +9.6
     - 1,652 hold buffers (8,376 in c1), 12 ahead of a bank address multiplexer, none on the drain loop
   * - global routing
     - +1.0
     - +14.4 / +8.8
     - no overflow on M2 to M7, 659,255 um of wire
   * - detailed routing
     - n/a
     - n/a
     - 26,306 violations after the first pass, none after the last
   * - sign-off, extracted
     - -14.1
     - -7.3 / -0.45
     - see below

Ordering the chains by clock gate cut the hold padding by a factor of five, and the heap's scan links no longer
dominate it. The own clock check on the final database with its SPEF gave 241.3 to 313.2 ps at SS (skew 71.9 ps)
and 167.6 to 222.9 ps at FF (skew 55.2 ps), so both targets hold at every flop and macro clock pin. 3.8% of the
74,006 standard cells are SLVT. Cell area is 11,090 um2 with 7,069 um2 of macros, 55.3% of the core.

Sign-off
========

Nineteen checks passed, among them equiv, crossings, grid, lvs, drc, routing, parasitics, corners, power,
constrained, sdc, exceptions, macros, bench, coverage and mutants. These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -14.1 ps at SS in ``func`` and ``heapoff``, 13 endpoints, -84 ps in all; hold -7.3 ps at SS and
       -1.6 ps at TT from ``scan_in[0]``, -0.45 ps at FF from ``tick_advance_to[5]``
     - The setup misses run from a bank's free bitmap through its find-first encoder back into the bitmap
       (``u_pool/free_entries[3][25]`` to ``[3][73]``). The flow closed them against global-route estimates with
       1 ps to spare. ``scan_in[0]`` meets the first flop of chain 0 with no buffer.
   * - electrical
     - slew over 0.32 ns at 131 pins at SS, worst 0.469 ns at ``u_drain/_2064_/A``; 5 scan ports meet logic
       with no buffer
     - The extracted wires are slower than the flow's estimates, most on the drain's long nets. The stitch joins
       ``scan_in[0]`` and ``scan_in[4]`` straight to a flop and ``scan_out[4]`` to ``[6]`` straight to a clamp.
   * - clocks
     - clock slew 60.6 ps at 4 flop clock pins at TT, limit 60 ps
     - one leaf net of the drain buffer
   * - ir
     - static drop VSS 5.28%, VDD 3.30%, VDD_SW 5.83%, limit 2.4%
     - Worst at the heap register files on the east edge and at a head table. Not analysed yet.
   * - structure
     - 27 unread inputs
     - ``reg_addr[1:0]`` and ``reg_wdata[31:7]``, which no register takes by the interface. Listed with their
       reason in commit 21e79ed; ``--only structure`` then passed.
   * - gatesim
     - 0 of 24
     - From random and all-ones starts the issue port showed an event at edge 2 of the power-up reset, which the
       interface allows. The bench now ignores it (commit ecdfe0d), and ``--only bench,gatesim`` passed 24 of
       24.

.. code-block:: text

   FAIL  slack        43 of 54 items passed, 341 s
           fail setup/func/SS: -0.014088 ns (at least 0), u_pool/free_entries[3][25]$_SDFF_PN1_/QN to
                u_pool/free_entries[3][73]$_SDFF_PN1_/D; 13 of 28143 endpoints miss, by 0.08423 ns in all
   FAIL  ir           0 of 3 items passed, 746 s
           fail drop/VSS: 5.2819 % (at most 2.4), 37 mV at u_heap/level[5].u_level/macro_payload.rf64.u_payload/u_macro
           fail drop/VDD: 3.2951 % (at most 2.4), 23.1 mV at u_heads/u_drain_copy/u_macro (70.816, 76.56)
           fail drop/VDD_SW: 5.8294 % (at most 2.4), 40.8 mV at u_heap/level[4].u_level/macro_payload.rf64.u_payload/u_macro

Own checks
==========

The clock check, the SLVT share, the scan shift simulation of the final netlist (all 13,426 flops in order on
eight chains), the four-state reset simulation and the power-cycle simulation of the final netlist passed. The
floorplan check failed on utilization (96.2%) because it counted filler cells, which it now leaves out; it then
passed on the same database.

Second sign-off run
===================

With the bench fix and the listed register bits, and with the four misses above in ``signoff/pending``, a second
full run on the same database (``signoff run --record``, commit 074831e) ended:

.. code-block:: text

   SIGNOFF OPEN tws (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``, against which later runs are compared. The ``rtl`` check took 41 minutes of the
58, and compares the outputs with ``scan_en`` and ``scan_mode`` at 0 only.
