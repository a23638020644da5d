=======================
tws integration notes
=======================

``tws`` is one of the 32 event schedulers of the gate-level simulation accelerator. It sits between its evaluation
tile on the west edge and the chip's time controller to the south, with a small register port on the north edge.
The block is flat, in ASAP7, and runs its core clock at 850 MHz. Its die is 225.288 x 151.2 um and holds 77,825
placed cells and 14 SRAM macros. The overflow heap and four of the macros sit in a fenced region at the east end on
the switched supply ``VDD_SW``, and the rest of the block is on ``VDD``. Signals use M1 to M7, and M8 and M9
carry power only.

Every figure here comes from run r8. It took a clean clone with the flow inputs of commit 9a79ebf through the flow
to GDS and the views, then ran ``make signoff SIGNOFF_ARGS=--record`` at commit 5b79946, which has the same RTL and
flow inputs. Sign-off gave SIGNOFF PASS with 28 checks passed. How the block works and what is seen at its pins are given in *tws specification* and
*tws ports and registers*, and these notes give only what the chip needs from them.

Views
=====

``make views`` writes the views into ``build/views/``, and ``make irmaps RUN=name`` draws the IR maps of the
last sign-off run into ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``tws.gds``
     - Layout, with the macros as the kit's abstracts
   * - ``tws.lef``
     - Abstract, pins and obstructions on M1 to M9, supplies as M9 straps
   * - ``tws_slow.lib``, ``tws_fast.lib``
     - Timing models at SS and FF, each written in a session of its own and without a driving cell on the ports
   * - ``tws.v``
     - Final netlist with the scan flops and the stitched chains
   * - ``tws_max_rc.spef``, ``tws_min_rc.spef``
     - Parasitics for SS (maximum RC) and FF (minimum RC). The kit has one set of extraction rules, so both
       files are the same extraction, made with the rules and via resistances that sign-off takes.
   * - ``tws_MODE_CORNER.sdc``
     - Constraints of ``func``, ``heapoff`` and ``shift`` at ``ss`` and ``ff``, flat and in ps. Each holds the
       clocks, uncertainty, derates, exceptions, case analysis and port delays that sign-off reads, with every
       port delay given against the ``-reference_pin`` of the register at the clock's mean arrival.
   * - ``tws_scan.def``, ``tws_scan_chains.csv``
     - The eight chains as a DEF ``SCANCHAINS`` section traced on the final database, and a table of each
       chain's ports, length, clock, edge, domain and control levels
   * - ``scan_chains.txt``
     - Every chain's flops in shift order, as stitched
   * - ``tws.upf``
     - Power intent, two domains
   * - ``sta_summary.txt``
     - Worst slack of ``tws.v`` in OpenSTA with these constraints and parasitics, one session for each mode and
       corner
   * - ``runs/RUN_ir_VDD.png``, ``runs/RUN_ir_VDD_SW.png``, ``runs/RUN_ir_VSS.png``
     - Static IR maps of each rail with its bumps, the fence and the worst point

The timing sessions of the views read the kit's sequential Liberty with one change, made in a copy at build time
(``scripts/views_liberty.py``). The kit's clock-gate cells carry the condition ``(ENA) + (!ENA * SE)`` on their
CLK to GCLK arcs, and with ``scan_en`` held high OpenSTA then lets no edge through the gates, so the heap flops go
untimed in ``shift``. The copies drop that condition from those arcs alone, as sign-off does. A chip that times
the block with the kit's files as they are sees the same ``func`` and ``heapoff`` timing, but in ``shift`` it
leaves the gated flops out.

On r8's database the views' timing agrees with sign-off's in every mode and corner to within 1 fs, the last digit
that both print. The only difference is the FF setup slack of ``func`` and ``heapoff``, 319.414 ps in the views and
319.413 ps in sign-off.

.. list-table:: Worst slack of the final netlist, views in OpenSTA and sign-off (run r8, ps)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``func``
     - SS
     - +14.6
     - +14.6
     - +25.1
     - +25.1
   * - ``func``
     - FF
     - +319.4
     - +319.4
     - +0.8
     - +0.8
   * - ``heapoff``
     - SS
     - +14.6
     - +14.6
     - +25.1
     - +25.1
   * - ``heapoff``
     - FF
     - +319.4
     - +319.4
     - +0.8
     - +0.8
   * - ``shift``
     - SS
     - +125.2
     - +125.2
     - +25.1
     - +25.1
   * - ``shift``
     - FF
     - +610.6
     - +610.6
     - +0.8
     - +0.8

Pins and supplies
=================

Pins
----

Every signal pin is a 0.024 x 0.24 um rectangle on the die edge. The east edge has none. The abstract obstructs
M1 to M9 over the whole block except a 1.62 um strip along the east edge, where the layout has no metal. Positions
below are pin centres along the edge, in x on the south and north edges and in y on the west edge. In every bus the
lowest bit lies at the lower position.

.. list-table:: Signal pins by edge (run r8, abstract LEF)
   :header-rows: 1
   :widths: 10 28 12 8 8 17 17

   * - Edge
     - Pins
     - Direction
     - Bits
     - Layer
     - From (um)
     - To (um)
   * - west
     - ``iss_data[41:0]``
     - output
     - 42
     - M4
     - 18.732
     - 66.636
   * - west
     - ``iss_ready``
     - input
     - 1
     - M4
     - 67.788
     - 67.788
   * - west
     - ``iss_valid``
     - output
     - 1
     - M4
     - 68.988
     - 68.988
   * - west
     - ``ins_data[63:0]``
     - input
     - 64
     - M4
     - 76.044
     - 133.788
   * - west
     - ``ins_ready``
     - output
     - 1
     - M4
     - 134.700
     - 134.700
   * - west
     - ``ins_valid``
     - input
     - 1
     - M4
     - 135.612
     - 135.612
   * - south
     - ``tick_advance``
     - input
     - 1
     - M5
     - 11.580
     - 11.580
   * - south
     - ``tick_advance_to[31:0]``
     - input
     - 32
     - M5
     - 13.116
     - 60.156
   * - south
     - ``clk``
     - input
     - 1
     - M5
     - 64.428
     - 64.428
   * - south
     - ``rst_n``
     - input
     - 1
     - M5
     - 65.436
     - 65.436
   * - south
     - ``tick_done``
     - output
     - 1
     - M5
     - 69.852
     - 69.852
   * - south
     - ``tick_next_time[31:0]``
     - output
     - 32
     - M5
     - 71.628
     - 127.644
   * - north
     - ``reg_ack``
     - output
     - 1
     - M5
     - 11.388
     - 11.388
   * - north
     - ``reg_addr[7:0]``
     - input
     - 8
     - M5
     - 12.444
     - 20.076
   * - north
     - ``reg_clk``
     - input
     - 1
     - M5
     - 21.180
     - 21.180
   * - north
     - ``reg_rdata[31:0]``
     - output
     - 32
     - M5
     - 22.284
     - 56.028
   * - north
     - ``reg_req``
     - input
     - 1
     - M5
     - 57.132
     - 57.132
   * - north
     - ``reg_rst_n``
     - input
     - 1
     - M5
     - 58.188
     - 58.188
   * - north
     - ``reg_wdata[31:0]``
     - input
     - 32
     - M5
     - 59.292
     - 93.084
   * - north
     - ``reg_we``
     - input
     - 1
     - M5
     - 94.140
     - 94.140
   * - north
     - ``scan_en``
     - input
     - 1
     - M5
     - 98.268
     - 98.268
   * - north
     - ``scan_in[7:0]``
     - input
     - 8
     - M5
     - 99.996
     - 112.092
   * - north
     - ``scan_mode``
     - input
     - 1
     - M5
     - 113.820
     - 113.820
   * - north
     - ``scan_out[7:0]``
     - output
     - 8
     - M5
     - 115.548
     - 127.644

That is 273 signal pins: 110 on the west edge, 68 on the south edge and 95 on the north edge. ``reg_addr[1:0]``
and ``reg_wdata[31:7]`` reach no register (*tws ports and registers*, section Registers), so the timing views give
them no arc.

Bumps and feed points
---------------------

The supplies enter through bumps at a 40 um pitch, in a checkerboard of power and ground. The abstract gives each
supply as its M9 straps, 1.8 um wide and running from y = 1.611 to 149.589 um: 24 straps of ``VDD`` between x =
4.37 and 131.878 um, 16 of ``VDD_SW`` between x = 135.799 and 223.309 um, and 38 of ``VSS`` across the die. Each
bump feeds the grid at nine points on each of the two M9 straps of its net under a 16 um pad, each point a 1.8 um
square, as signoff/power_sources.toml gives them to the drop analysis. The package has not fixed the pad size, and
a small pad errs towards more drop. The currents below are those entering at each bump's feed points at the
workload, whose window is described under Power and IR drop.

.. list-table:: Bumps and their feed points on M9 (run r8)
   :header-rows: 1
   :widths: 12 11 11 24 22 20

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Strap x (um)
     - Feed y (um)
     - Current (mA)
   * - ``VDD``
     - 35.27
     - 55.60
     - 33.840, 39.554
     - 48.500 to 62.700
     - 13.21
   * - ``VDD``
     - 35.27
     - 135.60
     - 33.840, 39.554
     - 128.500 to 142.700
     - 8.22
   * - ``VDD``
     - 75.27
     - 15.60
     - 73.838, 79.552
     - 8.500 to 22.700
     - 10.95
   * - ``VDD``
     - 75.27
     - 95.60
     - 73.838, 79.552
     - 88.500 to 102.700
     - 20.33
   * - ``VDD``
     - 115.27
     - 55.60
     - 113.836, 119.550
     - 48.500 to 62.700
     - 11.29
   * - ``VDD``
     - 115.27
     - 135.60
     - 113.836, 119.550
     - 128.500 to 142.700
     - 6.37
   * - ``VDD_SW``
     - 155.27
     - 15.60
     - 153.841, 159.555
     - 8.500 to 22.700
     - 10.76
   * - ``VDD_SW``
     - 155.27
     - 95.60
     - 153.841, 159.555
     - 88.500 to 102.700
     - 8.80
   * - ``VDD_SW``
     - 195.27
     - 55.60
     - 193.839, 199.553
     - 48.500 to 62.700
     - 25.34
   * - ``VDD_SW``
     - 195.27
     - 135.60
     - 193.839, 199.553
     - 128.500 to 142.700
     - 14.48
   * - ``VSS``
     - 35.27
     - 15.60
     - 30.983, 36.697
     - 8.500 to 22.700
     - 7.44
   * - ``VSS``
     - 35.27
     - 95.60
     - 30.983, 36.697
     - 88.500 to 102.700
     - 12.70
   * - ``VSS``
     - 75.27
     - 55.60
     - 70.981, 76.695
     - 48.500 to 62.700
     - 19.40
   * - ``VSS``
     - 75.27
     - 135.60
     - 70.981, 76.695
     - 128.500 to 142.700
     - 10.83
   * - ``VSS``
     - 115.27
     - 15.60
     - 110.979, 116.693
     - 8.500 to 22.700
     - 8.50
   * - ``VSS``
     - 115.27
     - 95.60
     - 110.979, 116.693
     - 88.500 to 102.700
     - 11.17
   * - ``VSS``
     - 155.27
     - 55.60
     - 150.984, 156.698
     - 48.500 to 62.700
     - 10.78
   * - ``VSS``
     - 155.27
     - 135.60
     - 150.984, 156.698
     - 128.500 to 142.700
     - 6.98
   * - ``VSS``
     - 195.27
     - 15.60
     - 190.982, 196.696
     - 8.500 to 22.700
     - 18.39
   * - ``VSS``
     - 195.27
     - 95.60
     - 190.982, 196.696
     - 88.500 to 102.700
     - 23.53

Switched region
---------------

The heap's fence is the rectangle from (135.27, 1.62) to (223.668, 149.58) um, the full height of the core from
its west edge at x = 135.27 um to the core's east edge. ``VDD_SW`` has its own grid over exactly this region and
is fed only from the two bump columns above it, at x = 155.27 and 195.27 um. Those columns also carry four of the
``VSS`` bumps. The clamp cells stand in a column from (130.41, 1.62) to (134.73, 149.58) um on the ``VDD`` side.
The block has no power switch of its own, so ``VDD_SW`` is switched off the block, on the board.

Clocks
======

``clk`` has one tree from the south-edge pin to every flop and the 20 macro clock pins. ``reg_clk`` clocks only the
57 flops on its side of the register crossing. The figures below are the late arrival of the rising edge at each
pin, without the OCV derates, on the final database with sign-off's extraction, in the functional mode and with the
constraints' BUFx4 driving each clock pin. The port registers are those that the interface inputs reach and those
that launch onto the outputs (261 for ``clk``, 49 for ``reg_clk``). SS is 0.63 V and 100 C, FF 0.77 V and 0 C, and
TT takes the kit's typical libraries. The macros have a typical view only, at every corner.

.. list-table:: Insertion delay (run r8, ps)
   :header-rows: 1
   :widths: 12 26 8 13 13 13 15

   * - Clock
     - Pins
     - Corner
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - ``clk``
     - 261 port registers
     - SS
     - 269.0
     - 284.5
     - 319.2
     - 50.3
   * - ``clk``
     - 261 port registers
     - TT
     - 213.3
     - 227.2
     - 259.9
     - 46.6
   * - ``clk``
     - 261 port registers
     - FF
     - 184.0
     - 197.2
     - 229.0
     - 45.0
   * - ``clk``
     - 13,401 sinks (13,381 flops, 20 macro pins)
     - SS
     - 256.4
     - 282.1
     - 319.9
     - 63.6
   * - ``clk``
     - 13,401 sinks
     - TT
     - 204.0
     - 225.6
     - 260.5
     - 56.6
   * - ``clk``
     - 13,401 sinks
     - FF
     - 177.0
     - 196.5
     - 229.6
     - 52.7
   * - ``reg_clk``
     - 49 port registers
     - SS
     - 112.0
     - 112.8
     - 114.1
     - 2.2
   * - ``reg_clk``
     - 49 port registers
     - TT
     - 84.3
     - 85.3
     - 86.7
     - 2.3
   * - ``reg_clk``
     - 49 port registers
     - FF
     - 71.4
     - 72.4
     - 73.9
     - 2.5
   * - ``reg_clk``
     - 57 sinks (all flops)
     - SS
     - 112.0
     - 112.9
     - 114.1
     - 2.2
   * - ``reg_clk``
     - 57 sinks
     - TT
     - 84.3
     - 85.3
     - 86.7
     - 2.3
   * - ``reg_clk``
     - 57 sinks
     - FF
     - 71.4
     - 72.4
     - 73.9
     - 2.5

The evaluator and time-controller tiles balance their own trees to the same figure. With the chip's tree reaching
each tile's clock pin at the same time, their port registers then see ``clk`` as the block's do, at a mean of
284.5 ps after the pin at SS, 227.2 ps at TT and 197.2 ps at FF. The block keeps its insertion
delay within 350 ps and its skew within 80 ps at every sink, and r8 has 319.9 ps and 63.6 ps at SS. The port
budgets below count from the mean arrival at the flops, which sign-off also uses as its reference. ``reg_clk`` is
asynchronous to ``clk`` and needs no balancing against it.

Port timing
===========

The outside's budget of each interface is the specification's, in the functional modes: 590 ps each way for the
insert stream, 470 ps for the issue stream and 640 ps for the tick barrier, all on the 1,176.5 ps core clock, and
4.5 ns for the register port on the 10 ns ``reg_clk``. The scan ports are held to 20% of the period of their
clock. The block's share is the period less that budget. The Liberty views give setup and hold against the clock
pin, and clock-to-output from it, here at the ports' 10 fF load.

.. list-table:: Port timing from the Liberty views (run r8, ps)
   :header-rows: 1
   :widths: 32 10 15 15 14 14

   * - Ports
     - Clock
     - SS setup or latest output
     - SS hold or earliest output
     - FF setup or latest output
     - FF hold or earliest output
   * - ``ins_valid``, ``ins_data`` (in)
     - ``clk``
     - 78.6
     - 180.7
     - 7.7
     - 133.0
   * - ``ins_ready`` (out)
     - ``clk``
     - 538.4
     - 537.2
     - 331.4
     - 330.8
   * - ``iss_ready`` (in)
     - ``clk``
     - 148.7
     - 124.2
     - 46.1
     - 110.3
   * - ``iss_valid``, ``iss_data`` (out)
     - ``clk``
     - 510.2
     - 413.8
     - 315.3
     - 267.2
   * - ``tick_advance``, ``tick_advance_to`` (in)
     - ``clk``
     - -59.8
     - 187.8
     - -76.5
     - 144.8
   * - ``tick_done``, ``tick_next_time`` (out)
     - ``clk``
     - 503.6
     - 390.4
     - 298.3
     - 249.3
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - ``reg_clk``
     - 92.1
     - 20.9
     - 34.6
     - 34.1
   * - ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 250.8
     - 199.7
     - 155.1
     - 125.1
   * - ``scan_in[6:0]`` (in)
     - ``clk``
     - -64.4
     - 198.6
     - -87.9
     - 145.3
   * - ``scan_out[6:0]`` (out)
     - ``clk``
     - 734.5
     - 444.7
     - 458.6
     - 306.5
   * - ``scan_in[7]`` (in)
     - ``reg_clk``
     - 29.4
     - -1.9
     - -6.1
     - 25.6
   * - ``scan_out[7]`` (out)
     - ``reg_clk``
     - 191.1
     - 191.1
     - 119.1
     - 117.9
   * - ``scan_en``, ``scan_mode`` (in)
     - ``clk``
     - 520.0
     - 174.4
     - 284.0
     - 144.5

The block's use of its share counts from the mean flop arrival of the table above (282.1 ps at SS, 196.5 ps at
FF for ``clk``, 112.9 and 72.4 ps for ``reg_clk``). For an input it is the setup plus that arrival, and for an
output the latest output less it. The setup margin is the share less the use and the 35 ps setup uncertainty, and
the hold margin is what is left above the 10 ps hold uncertainty with the outside's minimum delay at 0.

.. list-table:: Budgets and what the block uses (run r8, ps)
   :header-rows: 1
   :widths: 30 11 11 11 11 13 13

   * - Ports
     - Outside's budget
     - Block's share
     - Used at SS
     - Used at FF
     - Setup margin at SS
     - Hold margin at FF
   * - insert stream in
     - 590
     - 586.5
     - 360.7
     - 204.2
     - 190.8
     - 53.5
   * - insert stream out
     - 590
     - 586.5
     - 256.3
     - 134.9
     - 295.2
     - 124.3
   * - issue stream in
     - 470
     - 706.5
     - 430.8
     - 242.6
     - 240.7
     - 76.2
   * - issue stream out
     - 470
     - 706.5
     - 228.1
     - 118.8
     - 443.4
     - 60.7
   * - tick barrier in
     - 640
     - 536.5
     - 222.3
     - 120.0
     - 279.2
     - 41.7
   * - tick barrier out
     - 640
     - 536.5
     - 221.5
     - 101.8
     - 280.0
     - 42.8
   * - register port in
     - 4,500
     - 5,500
     - 205.0
     - 107.0
     - 5,260.0
     - 28.3
   * - register port out
     - 4,500
     - 5,500
     - 137.9
     - 82.7
     - 5,327.1
     - 42.7
   * - ``scan_in[6:0]``
     - 235.3
     - 941.2
     - 217.7
     - 108.6
     - 688.5
     - 41.2
   * - ``scan_out[6:0]``
     - 235.3
     - 941.2
     - 452.4
     - 262.1
     - 453.8
     - 100.0
   * - ``scan_in[7]``
     - 2,000
     - 8,000
     - 142.3
     - 66.3
     - 7,822.7
     - 36.8
   * - ``scan_out[7]``
     - 2,000
     - 8,000
     - 78.2
     - 46.7
     - 7,886.8
     - 35.5

These margins are nominal. Sign-off times the same ports with 5% OCV and from the early or late arrival of its
reference flop, and its worst port slacks in r8 are smaller: output setup +258.1 ps at SS (``tick_done``), input
hold +25.1 ps at SS (``scan_in[0]``) and +6.6 ps at FF (``scan_in[3]``), and output hold +45.3 ps at FF
(``tick_next_time[28]``). The chip should therefore keep at least the budgeted minimum delays of 0 on every port.

``rst_n`` and ``reg_rst_n`` are asynchronous (see Resets). They also reach ``ins_ready`` and ``reg_ack`` through
the AND that drops each accept output at once, 433 to 443 ps after ``rst_n`` and 121 to 124 ps after
``reg_rst_n`` at SS. In ``shift`` both clocks run at 10 ns and every port has 2 ns each way. ``scan_mode`` also
reaches ``scan_out[6:4]`` combinationally through the heap chains' clamps.

Resets
======

Each clock domain has its own active-low reset pin and synchronizer, and either may be asserted and released at
any time, alone or together, in any order. The flops reset synchronously, so the domain's clock must run while its
reset is low. *tws ports and registers*, section Resets, gives what each reset does at the ports.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 24 22 22

   * - Pin
     - Shortest low time
     - Flops cleared
     - Flops running
     - Accept output
   * - ``rst_n``
     - 4 ``reg_clk`` periods (40 ns)
     - at the 2nd ``clk`` edge after the pin falls
     - from the 3rd edge after it rises
     - ``ins_ready`` low at once, high by the 10th edge
   * - ``reg_rst_n``
     - 2 ``reg_clk`` periods (20 ns)
     - at the 2nd ``reg_clk`` edge
     - from the 3rd edge
     - ``reg_ack`` low at once

A core reset sets ``CTRL`` to 0x3, so the block always comes out of reset with the heap off and clamped. With
``scan_mode`` high the synchronizers are bypassed and each domain follows its pin from the first edge. At power-up
the issue and barrier outputs carry no meaning until the first core reset has cleared them, and *tws ports and
registers*, section Resets, gives the edge from which the evaluator and the time controller may act on them.

Heap power
==========

The heap and its four macros lose their contents when ``VDD_SW`` is off and come back empty. ``CTRL`` (address
0x00) holds ``HEAP_ISO`` in bit 0, which clamps the heap's outputs and holds the heap empty, and ``HEAP_RESET`` in
bit 1. The sequences are those of *tws ports and registers*, section Heap power:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Power-down
     - Power-up
   * - 1
     - Write ``CTRL`` = 0x1 (``HEAP_ISO``).
     - Switch ``VDD_SW`` on and wait for it to settle.
   * - 2
     - Write ``CTRL`` = 0x3 (``HEAP_RESET`` as well).
     - Write ``CTRL`` = 0x1.
   * - 3
     - Switch ``VDD_SW`` off.
     - Write ``CTRL`` = 0x0.

Each step waits only for the write before it to complete its handshake. A write has taken effect in the core before
``reg_ack`` rises, which takes 6 ``reg_clk`` edges in simulation and at most 9, while the clamps and the registered
heap reset settle within two core cycles. ``reg_ack`` passes a two-flop synchronizer in ``reg_clk`` after the core
has taken the write, so by the time the requester sees it those two core cycles have long passed. No count of core
cycles therefore needs to be added: the board can switch ``VDD_SW`` off once ``reg_ack`` of the 0x3 write has
risen, and the 0x1 write of power-up can follow as soon as ``VDD_SW`` has settled, because the heap is held in
reset from the moment its supply returns until ``HEAP_ISO`` is cleared. The settling time of ``VDD_SW`` is the
board's. Each change of a ``CTRL`` bit holds ``tick_done`` low for at least four ``clk`` edges, so software changes
``CTRL`` while the time controller holds its advances, or checks ``ADV_EARLY`` afterwards.

Events held in the heap at power-down are lost without a count or a flag, so software reads ``HEAP_COUNT`` (0x14)
first if it needs the number. While the heap is off, inserts with a delay of 256 or more are dropped and counted
with ``DROP_HEAP_OFF``, and wheel events are not affected. After power-up ``HEAP_COUNT`` reads 0, and every insert
accepted after ``reg_ack`` of the last write has risen sees the heap on. The four-state power-cycle simulation of
the r8 netlist passes through both sequences in traffic, with the heap's outputs driven unknown while it is
isolated.

The power intent gives two states, ``heap_on`` and ``heap_off``, with both supplies at 0.63 to 0.77 V when on.
Every heap output is clamped in the always-on domain, to 1 for ``full`` and to 0 for the rest, under
``HEAP_ISO`` and not ``scan_mode``. Both domains run at one voltage, so there are no level shifters, and there is
no retention.

Scan
====

Full scan uses eight chains, stitched in the layout. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, every
flop shifts on the rising edge of its clock, and ``scan_en`` and ``scan_mode`` are both active high. The views
give the chains as a DEF ``SCANCHAINS`` section (``tws_scan.def``) and as a table (``tws_scan_chains.csv``), both
traced on the final database, and the chain list gives each chain's flops in shift order from ``scan_in``. Each
flop passes on its inverted output, so a chain of odd length returns its input inverted.

.. list-table:: Scan chains (run r8)
   :header-rows: 1
   :widths: 14 16 40 30

   * - Chain
     - Clock
     - Domain
     - Flops
   * - 0 to 2
     - ``clk``
     - always on
     - 880 each
   * - 3
     - ``clk``
     - always on
     - 879
   * - 4
     - ``clk``
     - heap, ``VDD_SW``
     - 3,288
   * - 5 and 6
     - ``clk``
     - heap, ``VDD_SW``
     - 3,287 each
   * - 7
     - ``reg_clk``
     - always on
     - 57
   * - all
     -
     -
     - 13,438

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``scan_mode`` high and ``VDD_SW`` on. ``scan_en``
turns every clock gate on. ``scan_mode`` bypasses both reset synchronizers, opens the clamps, including the AND
clamps through which chains 4 to 6 leave the heap, and stops ``HEAP_ISO`` from holding the heap in reset. In the
functional modes both are held low. In r8 the ``shift`` mode closes with +125.2 ps of setup and +25.1 ps of hold
at SS, and a random pattern shifted through all eight chains of the final netlist comes out intact.

Power and IR drop
=================

The workload is one burst of the testbench's ``workload`` run, a tick in which the drain issues an event from the
pool, a heap event moves into the wheel and a long-delay insert goes into the heap every cycle. Its window is the
third burst, 242 edges from 2,768.9 to 3,052.3 ns (bench ``test=workload`` on the RTL), and r8's sign-off
counted the activity over that window. Power is taken at TT and 0.7 V. It is an estimate, because the SRAM macros
have typical-only views and each is taken at its view's power plus the 1.2 mW at full rate that the specification
sets. The activity comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power at the workload by rail (run r8, estimate)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Current (mA)
     - Power (mW)
     - Bumps
   * - ``VDD``
     - 70.4
     - 49.26
     - 6, from 6.37 to 20.33 mA each
   * - ``VDD_SW``
     - 59.4
     - 41.56
     - 4, from 8.80 to 25.34 mA each
   * - ``VSS``
     - 129.7
     - 90.81
     - 10, from 6.98 to 23.53 mA each

.. list-table:: Power at the workload by group (run r8, estimate)
   :header-rows: 1
   :widths: 40 20

   * - Group
     - Power (mW)
   * - macros
     - 64.47
   * - clock tree
     - 13.59
   * - sequential
     - 8.57
   * - combinational
     - 4.19
   * - total
     - 90.81

Of the macros' 64.47 mW, 47.67 mW is what their typical views give at the workload's activity and 16.80 mW is the
1.2 mW added for each of the 14.

The drop is static, with ideal supplies at the feed points. It is linear in current, so the drop at 1.25 times the
workload's power is 1.25 times the drop at the workload, and the specification's limit there is 3% of the supply
(21 mV).

.. list-table:: Static IR drop (run r8, estimate)
   :header-rows: 1
   :widths: 12 15 13 15 13 32

   * - Rail
     - Workload (mV)
     - Workload (%)
     - 1.25 times (mV)
     - 1.25 times (%)
     - Worst node
   * - ``VDD``
     - 9.40
     - 1.34
     - 11.75
     - 1.68
     - ``u_heads/u_drain_copy/u_macro`` (70.82, 76.56)
   * - ``VDD_SW``
     - 11.57
     - 1.65
     - 14.46
     - 2.07
     - ``u_heap/level[4]`` payload macro (219.48, 24.72)
   * - ``VSS``
     - 11.91
     - 1.70
     - 14.88
     - 2.13
     - ``u_heap/level[5]`` payload macro (219.48, 57.12)

The drop of the chip's own grid, the bumps and the package comes on top of these figures, since the two drops
add. The 3% limit belongs to the block alone, so the chip's share must be budgeted separately. The per-rail maps
(``runs/r8_ir_VDD.png``, ``runs/r8_ir_VDD_SW.png`` and ``runs/r8_ir_VSS.png``) show where the drop lies, with the
bumps, the fence and the worst point marked.

Not checked, or resting on estimates
====================================

* The SRAM macros have a single typical view (0.7 V, 25 C). Their timing at SS and FF is that view, with 10% more
  OCV derate than the cells, and their power is that view plus 1.2 mW each, so every power and IR figure is an
  estimate.
* The DRC deck ran on 74 of the die's 368 windows, as sign-off draws them, and the macros enter it as their LEF
  pins alone. Its 91,283 markers in 16 rules that stock blocks break too were not judged.
* Current density was not checked, because the ASAP7 technology LEF has no limits. The largest current in one
  grid segment at r8's workload is 2.31 mA on ``VDD`` (M9), 3.77 mA on ``VDD_SW`` (M8) and 2.42 mA on ``VSS``
  (M8), for the chip's own rules.
* Antennas were not checked, since the kit has no antenna rules, and the layout has no antenna diodes.
* The drop is static only. Dynamic drop and the inrush when ``VDD_SW`` is switched on were not analysed.
* The Liberty views give ``VDD``, ``VDD_SW`` and ``VSS`` as plain input pins without a supply group, so the
  domain of each port comes from the UPF alone. They were written under the flow's functional constraints, which
  leave the scan controls free, and there are none at TT.
* The views' hold figures can be more lenient than sign-off. At ``scan_in[0]`` the slow view gives 198.6 ps,
  while sign-off's path at SS needs about 221 ps at the pin (the flop's clock at 291.9 ps and its 5.3 ps hold, less
  76.3 ps from the pin to its scan input).
* The clock figures take the constraints' BUFx4 as the driver of each clock pin. The chip's own driver and slew at
  the pin shift them.
* Timing includes no crosstalk delay, since OpenSTA does not analyse it, and the on-chip variation is a flat 5%.
* Scan was checked by shifting only. No test patterns or fault coverage exist.

Rebuilding
==========

``make views`` rebuilds the views from a clean checkout into ``build/views/``. It runs the flow to GDS first,
which took 3 h 13 min on 8 threads in r8 (global routing 49 min and detailed routing 1 h 10 min of it), and the
views themselves took 8 minutes. ``make signoff`` also runs sign-off and the project's own checks, 2 h 44 min in
all in r8. Sign-off took 2 h 28 min of that, and its ``rtl`` check alone ran for 8,866 s. The tools are those
installed with this environment:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Tool
     - Version
   * - OpenROAD (``openroad -version``)
     - 26Q2
   * - OpenSTA (``sta -version``)
     - 3.1.0
   * - Yosys (``yosys -V``)
     - 0.69+post (git sha1 v0.69)
   * - OpenROAD-flow-scripts (``$FLOW_HOME``)
     - /opt/orfs/flow, not a git checkout, so its commit is not known
   * - KLayout
     - 0.30.8
   * - Icarus Verilog, Verilator
     - 13.0, 5.046
   * - Sign-off (``signoff --version``)
     - 1.6d

The figures in these notes come from four scripts, run on the build and on sign-off's outputs in
``build/signoff/tws/``:

.. code-block:: text

   python3 scripts/pins_by_edge.py --lef build/views/tws.lef
   bash scripts/clock_insertion.sh --odb build/flow/results/asap7/tws/base/6_final.odb \
       --spef build/signoff/tws/parasitics/SS.spef --out build/clock_insertion.tsv
   python3 scripts/port_timing.py --slow build/views/tws_slow.lib --fast build/views/tws_fast.lib \
       --arrivals build/clock_insertion.tsv
   python3 scripts/rail_power.py --signoff build/signoff/tws

The clock script runs one OpenROAD session a corner. Its figures over every sink at SS and FF equal those of the
project's own clock check in r8. Sign-off's worst port slacks under Port timing and its ``scan_in[0]`` hold path
are read from its own timing reports, ``build/signoff/tws/timing/func/CORNER/sta.tsv`` and ``hold.rpt``.
