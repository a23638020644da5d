===========================
r5 sign-off of main on r4
===========================

Run r5 is one ``signoff run signoff/tws.toml`` and one ``scripts/own_checks.sh`` of commit 3e88263 on r4's build,
with the locked limits beside the clone. No stage input had changed since r4's commit 1f83bb1 (RTL, design.json,
constraints, flow settings and hook scripts are equal), so r4's database stands for that commit's. What changed
is what sign-off reads besides the layout:

* the locked limits, which now carry the outline as the goal ``die_area_um2`` of at most 34,064 um2
* the testbench, which checks the advance-to-issue latency of *tws ports and registers* (Issue stream) in every
  run and lands on it on purpose in ``heap_jump`` and ``pool_full`` (run f7)
* documents and the hand-off scripts, which sign-off does not read

Sign-off
========

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tws: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 73 minutes beside other work. ``record`` applies here, since the run renews nothing, and every one
of its 22 figures lies within 2% of ``runs/signoff.csv``. Its excerpt is `r5_signoff.txt <r5_signoff.txt>`_.

.. list-table::
   :header-rows: 1

   * - Item
     - r4
     - r5
   * - ``lock``
     - pass
     - pass, with the new goal
   * - ``goals``
     - 2 goals pass
     - 3 pass, die area 34,063.5 um2 (at most 34,064)
   * - ``record``
     - n/a (renewed by ``--record``)
     - 22 of 22 figures within 2%
   * - ``bench``, 12 runs on the RTL
     - pass
     - pass, with the latency checks
   * - ``gatesim``, 24 runs on the synthesized and final netlists
     - pass
     - pass, with the latency checks, from seeds 1 to 3 and all ones
   * - ``mutants``
     - 30 of 30, 18 of 20 in control
     - the same, same two survivors
   * - ``coverage``
     - 100% lines, 99.7% branches
     - the same (810 of 810, 352 of 353)
   * - setup at SS, hold at SS / TT / FF
     - +16.8 ps, +17.5 / +10.4 / +4.0 ps
     - the same
   * - IR drop, ``VDD`` / ``VDD_SW`` / ``VSS``
     - 1.34% / 1.64% / 1.69%
     - the same

Every other figure equals r4's, as it must on the same database.

Own checks
==========

``scripts/own_checks.sh`` passed every check in 35 minutes, with r4's figures:

.. code-block:: text

   clock_tree: SS      13369         20     261.8     301.7     301.7      39.9  pass
   clock_tree: FF      13369         20     178.8     206.4     206.4      27.6  pass
   slvt_share: SLVT SHARE PASS: 3.8% of cells, limit 25%
   floorplan: PASS     utilization    55.4% of the 222.0 x 148.0 um core (11146 um2 cells, 7069 um2 macros)
   scan_shift_sim: SCAN SHIFT PASS, 13426 flops on 8 chains
   reset_sim: 4863 output checks, none unknown
   OWN CHECKS DONE: every check passes or is listed in signoff/pending

Path groups
===========

``scripts/path_groups.sh`` on r5's database and extraction gives the worst setup and hold slack of each named
risk's path group at SS and FF. This is a record for the hand-off, not a check. The excerpt is
`r5_path_groups.txt <r5_path_groups.txt>`_.

.. list-table:: Worst slack of the named risks' path groups, ``func`` (run r5, ps)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - drain loop, bank read data to the next bank address
     - +396.2
     - +250.8
     - +601.2
     - +187.8
   * - bitmap next-occupied search
     - +320.1
     - +150.8
     - +714.8
     - +67.5
   * - head read-to-write loop through the bypass flop
     - +644.6
     - +61.1
     - +746.8
     - +6.4
   * - heap step, worst of levels 1 to 7 (level 5 to 6)
     - +16.8
     - +55.5
     - +552.9
     - +12.3
   * - heap migration across the clamps
     - +579.3
     - +99.8
     - +843.5
     - +34.0
   * - insert stream in / out
     - +126.1 / +256.0
     - +24.3 / +239.5
     - +318.1 / +410.4
     - +14.1 / +115.1
   * - issue stream in / out
     - +132.2 / +390.0
     - +128.3 / +119.2
     - +375.2 / +515.0
     - +61.0 / +59.8
   * - tick barrier in / out
     - +246.7 / +266.2
     - +19.0 / +107.4
     - +359.7 / +397.3
     - +5.4 / +49.3
   * - register port in / out
     - +5,290.9 / +5,202.2
     - +42.0 / +118.3
     - +5,371.0 / +5,327.7
     - +12.0 / +60.4

Each session's worst path over all groups equals sign-off's for that mode and corner to 0.001 ps, apart from two
that the groups do not cover. At FF the worst hold path (+4.0 ps) runs from the insert's queue head register
through the bank address multiplexer to ``g_bank[4]``'s address pin, which is no named risk, and the named groups'
worst there is +5.4 ps (``tick_advance_to[0]``). In ``heapoff`` the heap steps and migration are not reported,
since the heap is off and clamped, although sign-off still times its flops (the same +16.8 ps). The tables of
r4's database gave the same figures.
