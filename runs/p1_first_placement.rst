===================
p1 first placement
===================

The s2 netlist was placed on the designed floorplan: die 223.99 x 150.66 um (core 220.75 x 147.42 um, aspect
1.50), heap fence 80.0 um wide at the east end, clamp column just west of it, banks mirrored in pairs around
18 um channels, and 20 bumps on the 40 um grid (6 VDD, 4 VDD_SW, 10 VSS). Utilization after repair was 50.3% of
the core and 56.7% of the fence.

Placed timing missed by more than a period.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - slow
     - -1477.9
     - -1309.2
     - 17.4
   * - fast
     - -166.9
     - -7.3
     - -14.3

The worst path, from the placed report::

  u_time/now[5]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)                   80.74
  fanout14822/Y (BUFx2_ASAP7_75t_R)                                    628.55
  u_heap/_2987_/Y (NOR3x1_ASAP7_75t_L)                                1046.34
  u_clamp/_145_/Y (AND2x4_ASAP7_75t_L)                                1086.12
  u_insert/_1394_/Y (AND2x2_ASAP7_75t_L)                              1187.75
  u_heap/_2864_/Y (OR2x6_ASAP7_75t_L)                                 1314.75
  u_clamp/_150_/Y (OR2x4_ASAP7_75t_R)                                 1406.63
  fence/u_heap/fanout12366/Y (BUFx2_ASAP7_75t_R)                      1989.88
  u_heap/level[1].u_level/node_key[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 2590.84
  slack (VIOLATED)                                                   -1477.86

Cause
=====

The heap computes whether its root is due or near from ``now`` in the same cycle, the clamp passes that to the
insert unit, which decides to take the root, and the take goes back through the clamp into the heap's start
logic and level 1. That is a same-cycle handshake that crosses the clamps twice, about 1.3 ns of logic. The other
1.3 ns is chains of BUFx2 fanout buffers from slew repair, since no setup repair runs before the clock tree. The
heap step from the root into level 1 alone was at -1004 ps. The drain loop (bank read data to the next bank's
address) had +342 ps, so the floorplan's bank placement is not the limit.

.. list-table:: Worst slack by unit (ps)
   :header-rows: 1

   * - Heap level 1
     - Heap top
     - Registers
     - Insert
     - Drain
     - Heap level 7
     - Time
     - Pool
     - Heads
     - Bitmap
   * - -1478
     - -1264
     - -721
     - -711
     - -592
     - -585
     - -463
     - -214
     - -179
     - -176

A second run with the fence one site wider gave -1215 ps, so about 250 ps of these figures is placement noise.

Fix
===

The handshake is registered in the RTL: every heap output comes from a flop, the due and near flags are computed
a cycle ahead, and the take only feeds a shallow multiplexer inside the heap. The synthesis mapping and a setup
repair at placement are judged in the next runs. Routing, hold and the clock tree were not reached.
