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

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` ran the whole of ``signoff run signoff/tws.toml`` on the routed database and
wrote ``runs/signoff.csv``. It took 50 minutes; the ``rtl`` check ended last, at 49 minutes.

.. code-block:: text

   SIGNOFF FAIL tws (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

``ir`` failed only on its pending item (``nothing fails under the pending row tws:ir: remove the row``): all three
rails passed. ``lock`` read N/A since the clone had no copy of the locked limits beside it; from the working copy
at the same commit it passes. The other checks passed, among them equiv, rtl, gatesim (24 of 24), structure,
crossings, grid, lvs, drc, routing, parasitics, corners, power, sdc, constrained, exceptions, macros, bench,
coverage, mutants, placement, size and goals.

.. code-block:: text

   fail setup/func/SS: -0.000572 ns (at least 0), u_pool/first_select[0]$_SDFF_PN1_/QN to
        u_pool/queue_count[2][1]$_SDFF_PN0_/D; 1 of 28143 endpoints miss, by 0.000572 ns in all
   pass hold/func/SS: 0.004362 ns (at least 0), scan_in[3] to u_pool/free_entries[5][185]$_SDFF_PN1_/SI
   pass hold/func/FF: 0.001105 ns (at least 0), u_heap/root_key_q[7]$_DFF_P_/QN to
        u_heads/u_insert_copy/u_macro/raddr_in[5]
   pass setup/shift/SS: 0.17532 ns (at least 0), rst_n to u_heap/busy_q$_SDFF_PN0_/D
   fail slew/func/SS: 1 pins over; worst u_pool/_15138_/Y 0.3253 ns (at most 0.32)
   fail slew/func/TT (clocks): 67.222 ps (at most 60), u_pool/free_entries[3][60]$_SDFF_PN1_/CLK; 1 of 13426 pins over
   pass drop/VSS: 1.7349 % (at most 2.4), 12.1 mV at clkbuf_3_4_0_clk_regs (77.436, 18.36)
   pass drop/VDD: 1.3377 % (at most 2.4), 9.36 mV at u_heads/u_drain_copy/u_macro (70.816, 76.56)
   pass drop/VDD_SW: 1.6374 % (at most 2.4), 11.5 mV at u_heap/level[4].u_level/macro_payload.rf64.u_payload/u_macro (219.478, 24.72)

With ``signoff/pending`` renewed (commit ac6f7b8: the IR row removed, the other rows given r2's figures), the
four checks that had not passed ran again on the same database:

.. code-block:: text

   $ signoff run signoff/tws.toml --only ir,slack,clocks,electrical
   OPEN  electrical   16 of 19 items passed, 399 s
   OPEN  slack        52 of 54 items passed, 402 s
   PASS  ir           3 of 3 items passed, 660 s
   OPEN  clocks       21 of 24 items passed, 849 s
   SIGNOFF PARTIAL tws (not signed off): 1 passed; open: slack, clocks, electrical; not run: ...

Together with the full run, every check of r2 passes or is listed in ``signoff/pending``.

Against r1: setup from -14.1 ps at 13 endpoints to -0.57 ps at one, hold from -7.3 ps to +1.1 ps, data slew from
131 pins to one, IR drop from 5.83% to 1.73% at worst, the last as run i1 estimated on a copy of r1. The clock slew
at TT moved from 60.6 ps at four pins to 67.2 ps at one: the leaf net ``clknet_leaf_36_clk_regs`` has 24 flops
in a box 30.8 x 8.1 um, and its route runs round the head-table macros between them. Power of the workload burst
is 89.4 mW, 64.4 mW of it in the macros (estimate, typical-only macro views). 74,614 standard cells, 3.8% SLVT,
10,990 um2 of cells and 7,069 um2 of macros, 55.5% of the core.

Own checks
==========

``scripts/own_checks.sh`` on the final database: the SLVT share, the floorplan check (55.5% of the core, the
fence's free area 59.5% filled), the scan shift of all eight chains, the four-state reset simulation and the
power-cycle simulation passed. The clock check failed at SS:

.. code-block:: text

   corner  flops macro pins  min (ps)  max (ps) insertion      skew  result latest sink
   SS      13369         20     248.6     332.4     332.4      83.8  FAIL   u_heads/u_insert_copy/u_macro/rclk
   FF      13369         20     173.4     232.2     232.2      58.7  pass   u_heads/u_insert_copy/u_macro/rclk

The latest sinks are the insert head table's two clock pins, 5 ps after the latest flop at FF. The skew was
71.9 ps in r1, whose leaf clusters held up to 30 flops within 40 um. r2 took clusters of at most 24 flops within
30 um to cure the clock slew, which it did not; how much of the wider spread they caused is not separated from
r2's other changes. The check is listed as ``clock_tree`` in ``signoff/pending``. The same script, run by
``make signoff`` once the clone had the renewed rows, ended ``OWN CHECKS DONE: every check passes or is listed in
signoff/pending``. ``make signoff`` itself exited with an error, since the sign-off run had ended ``SIGNOFF FAIL``
on the IR row. Its last leg, from global routing to the end of the own checks, took 155 minutes.

Next
====

- Setup (-0.57 ps, one endpoint) and data slew (one pin): a change of cell flavour on the routed database, as a
  scripted stage between routing and the GDS. LVT, RVT and SLVT cells of ASAP7 share their footprint and pins, so
  it needs no new routing.
- Clock slew and skew: split or re-seat the leaf clusters that run round a macro, and hang the head tables' clock
  pins one buffer earlier or on a nearer leaf.
