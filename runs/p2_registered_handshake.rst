=========================
p2 registered handshake
=========================

Run p2 placed commit ba04c7f, in which every heap output comes from a flop, the root is a two-entry queue that a
take only shifts, and the wheel's take decision starts from flops (record p1 gives the cause). The run is the CI
flow of a clean clone followed by ``make legalize``, with the same floorplan as p1: die 223.99 x 150.39 um,
utilization 51.9% of the core and 56.1% of the fence. Synthesis gave 72,609 cells (heap 43,547, pool 19,867).


.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - slow, p1
     - -1477.9
     - -1309.2
     - 17.4
   * - slow, p2
     - -494.8
     - -170.9
     - 27.8
   * - fast, p2
     - +215.6
     - 0
     - -13.5

These are the flow's figures, whose SDC leaves ``scan_en`` and ``scan_mode`` free. Its worst path starts at the
``scan_mode`` port and runs through the clamp enable into the heap, a path that the functional mode does not have.
Timed with ``SIGNOFF_MODE=func`` (both held at 0) on the same database and placement parasitics, the worst slack is
-461.5 ps and TNS -90.8 ns. The worst functional path is a heap step::

  u_heap/level[4].u_level/pick[1]$_DFF_P_/QN                    52.5
  fence/u_heap/level[4].u_level/fanout13888/Y (BUFx2)          239.3
  u_heap/level[4].u_level/_4482_/Y (OA222x2)                   657.7
  fence/u_heap/fanout11056/Y (BUFx2)                          1104.8
  u_heap/level[5].u_level/_07248_/Y (AND5x1)                  1220.0
  fence/u_heap/level[5].u_level/fanout10971/Y (BUFx2)         1458.5
  u_heap/level[5].u_level/node_key[4]$_DFF_P_/D               1579.7
  slack (VIOLATED)                                            -461.5

Cause
=====

The step from level 4 into level 5 is about 700 ps of logic and about 700 ps of BUFx2 fanout chains that the slew
repair built, since no setup repair runs before the clock tree. The heap's own standalone placement with ABC
mapping had this step at +142 ps, so the flow's -noabc mapping and the missing setup repair cost most of the gap.

Next
====

Judge ABC mapping and a bounded setup repair at placement, and replace the fanout chains of the level selects
with larger buffers. The scan controls stay free in the flow for hold repair, so the flow's report keeps the
``scan_mode`` path, and the functional figure is read with the functional case analysis.
