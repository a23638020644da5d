=====================
r2 make signoff
=====================

Run r2 is the first ``make signoff`` from a clean clone of the repository: synthesis, floorplan, placement,
scan stitching, clock tree, routing, GDS and views, then ``signoff run signoff/tws.toml`` and
``scripts/own_checks.sh``. It carries the changes that run r1 called for: the denser power grid of run i1, the
repair after global routing with the drain loop held only for hold, setup and slew margins over the flow's
estimates, a flow-only hold margin at the input ports, leaf clusters of 24 flops within 30 um, a buffer at every
scan port, and views written without the ports' driving cell. The build used 8 threads.

How it ran
==========

The clone was made at commit 5d39fd8 and stopped twice. Each time the fix was committed, pulled into the same
clone, and ``make signoff`` went on from the first stage whose inputs had changed (the stages rebuild on the
content of their inputs).

1. At 5d39fd8 the clock tree's hold repair had a margin of 15 ps everywhere. It found 6,882 endpoints and added
   7,215 hold buffers, 5,433 of them in the fence, against 1,652 in r1, nearly all on scan-in pins of heap flops
   whose slack lay between 10 and 15 ps. A repair of r1's routed tree at global route with the same margin found
   5,005 such endpoints, so the margin and not the leaf clusters made them. The run was stopped at global route.
   Commit 7d70b3e set the margin back to 10 ps and gave only the core clock's input ports 10 ps more
   (``flow/scripts/port_hold.tcl``), since in r1 the one port path that missed (``tick_advance_to[5]``) lost 9 ps
   between global route and sign-off. The flow rebuilt from legalization, since ``flow/backend.mk`` is among its
   inputs.
2. At 7d70b3e global routing stopped in its first legalization after slew repair:

   .. code-block:: text

      [ERROR DPL-0017] cannot place instance u_heap/level\[1\].u_level/_4548_.

   The named cell was legal and unchanged. On a copy of the database, two new buffers of the fence group stood
   beyond the fence's rows, one in the row gap west of the fence and one over a heap register file, and the
   legalizer gave up on the group. Moved onto their rows inside the fence first, the same legalization passed.
   Commit aa50c1e does this before every legalization (``move_new_cells_into_fence`` in
   ``flow/scripts/fence_cells.tcl``); at the clock tree it moved 30 cells. The flow rebuilt from the clock tree.

Stages 1 to 3 (synthesis to legalization) are therefore those of commit 7d70b3e and the later ones those of
aa50c1e, whose earlier stages have the same inputs.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS (ps)
     - Hold WNS SS / FF (ps)
     - Notes
   * - detailed placement
     - +24.2
     - +10.6 / -15.1 (ideal clocks)
     - 52.5% of the core, fence 56.4%
   * - clock tree, before repair
     - +4.3
     - -54.2 / -51.3
     - 1,632 hold endpoints at a 10 ps margin
   * - clock tree, after repair
     - +22.7
     - +24.1 / +9.8
     - 1,878 hold buffers (1,652 in r1), 22 ahead of a bank address multiplexer, none on the drain loop
   * - global routing, before repair
     - -115.7
     - -6.6 / -10.7
     - no overflow on M2 to M7, 655,977 um of wire
   * - global routing, after repair
     - +25.1
     - +22.5 / +9.4
     - slew repair 401 buffers and 39 resized cells (211 slew misses), setup repair 34 buffers and 45 resized
       cells, hold repair 297 buffers
   * - detailed routing
     - n/a
     - n/a
     - 29,657 violations after the first pass, none after the last; 46 minutes
   * - sign-off, extracted
     - -0.57
     - +4.4 / +1.1 (worst of the three modes)
     - see below

Global routing's own estimate was 116 ps worse than placement's before its repair. Slew repair took most of it
back: the drain's long nets, which r1 held free of any repair here, were among the 211 slew misses. The repair
then held 25 ps of setup margin, and sign-off read 26 ps less on the extracted wires, against 15 ps less in r1.
From the clock tree to GDS took 96 minutes on 8 threads, detailed routing 46 of them (32 in r1).
