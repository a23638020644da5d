==================
s1 first synthesis
==================

The first synthesis of the full RTL gave 110,041 cells and 19,226 um2 against the planned 48,000 cells, so the
outline at 52% would have grown to about 270 x 180 um. The heap held three quarters of it.

.. list-table:: Cells by unit (Yosys with SYNTH_ARGS = -noabc, hierarchical statistics)
   :header-rows: 1

   * - Unit
     - s1
     - s2
   * - ``u_heap``
     - 80,877
     - 42,193
   * - ``u_pool``
     - 19,035
     - 19,571
   * - ``u_bitmap``
     - 4,271
     - 3,657
   * - ``u_drain``
     - 1,526
     - 1,777
   * - ``u_time``
     - 1,694
     - 1,641
   * - ``u_insert``
     - 821
     - 940
   * - ``u_heads``
     - 716
     - 773
   * - ``u_cdc``
     - 540
     - 540
   * - ``u_regs``
     - 388
     - 322
   * - ``u_clamp``
     - 138
     - 138
   * - top
     - 35
     - 35
   * - total
     - 110,041
     - 71,587

Cause
=====

ASAP7 has no flip-flop with an enable, so every held key and payload flop of the heap got a feedback multiplexer
to hold its value, and the heap's 9,300 flops brought that logic with them.

Fix
===

Each key entry and each flop-level payload entry got its own clock gate, enabled only when that entry is written,
and each level one more for its shared state (292 gates at HEAP_FLOP_LEVELS 5). s2 is the RTL an hour later with
that change. The heap fell to 42,193 cells and the block to 71,587. The heap's own synthesis with ABC went from
40,800 to 24,400 cells with the same change.

HEAP_FLOP_LEVELS was then set to 4. Level 4's payloads move into a fourth ``fakeregfile_64x64``, which removes 672
payload flops and their gates. The heap engineer's unit synthesis (ABC, RVT, SS) gave 24,401 cells at 5 and 22,767
at 4, so 4 comes nearest the planned size. The block is then about 70,000 cells, and the specification's planned
size is corrected to that figure. The locked ceiling of 96,000 still holds.

The first synthesis at HEAP_FLOP_LEVELS 4 (s3, the CI run of commit c68a654) gave 70,717 cells and 15,874 um2,
with the heap at 41,192 cells. The saving in the flow's mapping is 1,001 cells, smaller than in the heap
engineer's ABC mapping.
