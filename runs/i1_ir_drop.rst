===========
i1 IR drop
===========

Sign-off of run r1 found static drop over the 2.4% limit on every rail, with the worst points at the heap's
register files on the east edge and at a head table:

.. code-block:: text

   fail drop/VSS: 5.2819 % (at most 2.4), 37 mV at u_heap/level[5].u_level/macro_payload.rf64.u_payload/u_macro (219.478, 57.12)
   fail drop/VDD: 3.2951 % (at most 2.4), 23.1 mV at u_heads/u_drain_copy/u_macro (70.816, 76.56)
   fail drop/VDD_SW: 5.8294 % (at most 2.4), 40.8 mV at u_heap/level[4].u_level/macro_payload.rf64.u_payload/u_macro (219.478, 24.72)

We rebuilt the grid on a copy of the routed database and ran ``analyze_power_grid`` with r1's instance power
(89.1 mW), sign-off's layer resistances and the same bump feed points. With the grid of r1 this gave exactly
sign-off's 3.30%, 5.83% and 5.28%, so the experiments below compare like with like. They are estimates all the
same, since placement and routing stayed those of r1.

Cause
=====

The M8 and M9 mesh is too sparse to spread a bump's current. It has one 1.6 um strap a net every 20 um. Cells
right at a ``VDD_SW`` bump already see 12 to 17 mV, and the drop grows to 26 mV at the cells beside the heap
macros, 24 um east of the last bump column. About 6.4 mA of ``VSS`` current runs east on a single M8 strap, which
is about 19 mV at 0.4 ohm a square. The macros add about 10 mV of their own, because each heap register file is
crossed by only two M5 straps a net. Taking one layer group's resistance to near zero shows where the drop sits:

.. list-table::
   :header-rows: 1

   * - Layers taken to about 0 ohm
     - VDD (%)
     - VDD_SW (%)
     - VSS (%)
   * - none (r1)
     - 3.30
     - 5.83
     - 5.28
   * - M8 and V7
     - 1.99
     - 1.82
     - 2.04
   * - M9 and V8
     - 2.23
     - 3.99
     - 3.45
   * - M5 and V4
     - 1.81
     - 4.37
     - 3.86
   * - M1 to M4
     - 2.55
     - 2.97
     - 2.91

Joining the ``VSS`` straps across the fence edge changed ``VSS`` by 0.02 points only, so the split there is not a
cause.

Next grid
=========

The change that these runs support, not yet run through the flow:

- M8 and M9 straps of 1.8 um, power and ground alternating, seven pairs to a 40 um bump pitch, so that every
  bump covers two straps of its net (18 feed points instead of 10)
- M5 straps at a 2.7 um pitch instead of 5.4 um, in both grids
- M6 straps at 2.7 um in the fence grid

On the copy this gave VDD 1.34%, VDD_SW 1.64% and VSS 1.69%. Its cost is routing resource on M5 everywhere and on
M6 in the fence. The feed points in ``signoff/power_sources.toml`` must then be generated again from the new
floorplan.

Sign-off takes each macro at the power of its Liberty view plus the 1.2 mW of ``macro_mw``, which puts a register
file at about 5.9 mW and the macros at 64.4 mW of the 89.1 mW. These figures rest on the macros' typical-only
views and are estimates.
