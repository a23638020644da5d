=====================
c1 first clock tree
=====================

Run c1 took the placed database of p3 (RTL ba04c7f) through scan stitching, the clock tree and global routing
with the hooks of commit fcb41d2, except that the chains were stitched in a plain serpentine over location and
that cells joining the heap domain were renamed with a ``fence/`` prefix. It stopped in global routing.

Stitching put 880, 880, 880 and 879 flops on chains 0 to 3, 3,284, 3,283 and 3,283 on the heap chains and 57 on
chain 7. The tree met setup, and hold repair then had to pad 7,304 endpoints:

.. code-block:: text

   Timing after the tree, before repair
     corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)
     slow         -5.0      -34.8      -44.9    -4325.3
     fast        287.6        0.0      -55.5   -12000.7
   [INFO RSZ-0046] Found 7304 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8376 hold buffers.
   Hold buffers: 8376, 14 of them ahead of a pool bank address multiplexer, 49 at macro inputs
   Heap domain: 665 new cells on VDD, 7711 on VDD_SW
   Timing after repair
     slow          2.5        0.0       12.8        0.0
     fast        287.6        0.0        6.6        0.0

Nearly all of the padding sat on scan links in the heap (the worst endpoints were ``SI`` pins of level-6 key
flops). The flow leaves ``scan_en`` free, so a link from one flop's ``QN`` to the next flop's ``SI`` is a hold path
at the core clock, and a serpentine over location alternates between flops of different heap entries. Each entry
has its own clock gate, and so its own branch of the tree. Two neighbours on a chain then differ by up to the
tree's whole skew. We now stitch the flops of one clock gate together and take the gates in a serpentine over
their centres (commit 0718257), so that most links stay within one branch.

The own clock check on the database after the tree (placement parasitics, clock wires on M5) gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 249.7 to 343.1
     - 93.5, over the 80 ps target
   * - FF
     - 170.2 to 249.2
     - 79.0

The latest sinks were heap level-6 flops behind a delay buffer that the tree builder added
(``u_heap/level[6].u_level/delaybuf_1_clk``). The builder counts the 407 clock gates as macro sinks, builds them a
tree of their own and balances it against the 3,637 ungated registers with eleven delay buffers. It names each
after the module of its loads, so three of them carried a ``u_heap/`` name. Our hook that settles new tree cells
skipped every cell with such a name when it chose the cells that join the fence, and the next step took the
three for always-on cells and moved them just west of the fence, about 70 um from their gates. Each then took
about 51 ps where one beside its gates takes 27 ps. The hook now decides by group membership (commit f55b77c). A
run of the tree alone on the same database, with no repair, then gave:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - as run in c1
     - 249.7 to 343.1
     - 93.5
     - 170.2 to 249.2
     - 79.0
   * - delay buffers kept in the fence
     - 249.7 to 302.9
     - 53.3
     - 170.2 to 210.6
     - 40.4
   * - the same, leaf clusters of 20 um instead of 40 um
     - 244.2 to 302.9
     - 58.7
     - 167.5 to 210.6
     - 43.1

The smaller leaf clusters were worse, and after a plain global route (our own session, not the flow's
settings) their skew read 107 ps against 79.1 ps, so the clusters stay at 40 um. On that global route the
always-on register tree grew by about 41 ps, 28 ps of it on one leaf net that clocks a flop 39 um from its
buffer, which leaves little margin to the 80 ps target.

Global routing stopped after its repair:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR DRT-0297] inst load_slew23735 not found in db

The repair's new buffer had joined the heap domain and been renamed before the incremental route ended. The
renames in that stage now wait until the route is done. A SPEF written from the same database and read back also
left every net of a ``fence/`` cell without parasitics, because the prefix names no module instance. Such cells
are now marked by ``fence_`` on the last part of their name.
