==================
p3 flow settings
==================

Run p1 showed that half of each failing path was chains of BUFx2 fanout buffers, and that the flow ran no setup
repair before the clock tree. We compared synthesis mappings and placement repairs on one RTL snapshot (commit
1199cbb, HEAP_FLOP_LEVELS 4), judged after placement. Rows marked "est." are global placement with the repairs
and placement parasitics, without detailed placement. Every run used the fanout limit of 20.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Placement repair
     - Cells synth / placed
     - SS WNS (ps)
     - SS TNS (ns)
     - Repair time (s)
   * - -noabc
     - slew repair only (old flow, detailed placement)
     - 70,717 / n/a
     - -1363
     - -1379
     - n/a
   * - ABC with the stock adder map
     - slew repair only (old flow)
     - 70,031 / n/a
     - -1533
     - -1630
     - n/a
   * - -noabc, est.
     - BUFx4f and larger, setup repair of 300 iterations
     - n/a / 64,178
     - -246
     - -29.4
     - 134
   * - ABC with the adder map, est.
     - same
     - n/a / 63,164
     - -497
     - -115
     - 285
   * - ABC without the adder map, est.
     - same
     - 69,724 / 62,996
     - -136
     - -12.7
     - 148
   * - ABC without the adder map, est.
     - same, 1,000 iterations
     - n/a / 63,102
     - -69.5
     - -4.6
     - 201
   * - ABC_AREA = 1 without the adder map, est.
     - BUFx4f and larger, 300 iterations
     - 82,614 / 70,261
     - -251
     - -33.1
     - 201
   * - ABC without the adder map, SLVT in synthesis, est.
     - 1,000 iterations, 50 ps margin
     - 69,716 / 62,939
     - +51.2 (SLVT 16.1%)
     - 0
     - 76
   * - ABC without the adder map, SLVT in repair only, est.
     - 1,000 iterations, 50 ps margin
     - n/a / 63,052
     - +40.5 (SLVT 1.8%)
     - 0
     - 150
   * - ABC without the adder map, full flow
     - all of the above, detailed placement
     - 69,724 / 63,045
     - +25.9 (SLVT 1.5%)
     - 0
     - 146

Cause
=====

The stock adder map puts ripple chains of half and full adders into the heap's compares and free counts, and
one of its cells is barred by the platform. ``-noabc`` maps with simple gates, so each path has more levels.
BUFx2 fanout trees cost 80 to 130 ps a stage, and without a setup repair nothing resizes them.

Fix
===

The flow now maps with ABC's default script and no adder map, bars BUFx2 and BUFx3 in the slew repair so fanout
trees start at BUFx4f, runs ``repair_timing -setup`` capped at 1,000 iterations with a 50 ps margin after it, and
allows SLVT only in that repair. The cap bounds the time in practice but not exactly: the logged count went past
it, at 0.1 to 0.9 s an iteration. A repair buffer of the always-on domain that lands inside the fence is moved
just west of it.

Run p3
======

.. image:: place.png
   :width: 600

p3 is the CI flow of a clean clone of commit 78f5684 (RTL of commit ba04c7f) followed by ``make legalize``.
Its CI part passed in 19.5 minutes. Synthesis gave 71,538 cells and 15,944 um2 (s5). After global placement and
the repairs the block held 64,822 standard cells (LVT 20,723, RVT 44,099, SLVT 0), at 50.7% of the core and 54.4%
of the fence.

After ``make legalize`` p3 placed at SS WNS +16.7 ps with TNS 0 (FF +317.5 ps), hold +10.1 ps at SS and -14.4 ps at
FF (the fakeram write-data hold with ideal clocks, left to the clock-tree stage), 69,190 cells of which 366 SLVT
(0.5%), at 52.5% of the core and 56.4% of the fence. These are the flow's figures, whose SDC leaves the scan
controls free.
