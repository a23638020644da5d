============================
r14 near runs, to placement
============================

Run r14 placed the heap with near runs (design review H8) in the fixed die of the flow, to see what the change costs
in timing before a full layout. It has two parts, each a clean clone with an empty build.

- r14a, commit 05b7364, ``make all NUM_CORES=12``, stopped after detailed placement. This RTL had ``near_run`` connected to the level instances before its
  declaration, which slang reads as a one-bit net, so the synthesized netlist had no near run in subheap B at levels
  1 to 3 (fixed in 8d49edc). Its start decisions also took the due compare of the child that a run moves up.
- r14b, commit 129d93a (RTL of 471c3da, the RTL on main): the placement of ``.ci/run`` on a clean clone with an
  empty HOME, ``make legalize`` at ``NUM_CORES=8`` without the placement reports.
- r14c, commit b2f62f0 (the same RTL), ``make groute NUM_CORES=12`` on a clean clone, stopped in the clock tree
  stage when the session ended.

.. list-table::
   :header-rows: 1

   * - Stage
     - r12 (541fff7)
     - r14a (05b7364)
     - r14b (471c3da)
   * - cells at synthesis (unit count), heap
     - 76,407, 47,707
     - 78,524, 49,780
     - 78,429, 49,676
   * - utilization of the core at synthesis
     - 53.7%
     - 54.5%
     - 54.4%
   * - placed repair, worst slack against its 50 ps margin
     - -32.6 ps at ``follow_q``
     - -120.6 ps at ``root_key_q[9]``
     - -23.6 ps at ``follow_q``
   * - detailed placement, worst setup slack at SS
     - n/a
     - -128.5 ps
     - not reported

In r14a the worst path ran from the level-2 write record's position through the mux of the level-2 child keys and a
22-bit equal compare with the time (the due flag of the child that a run moves up), then through the refill and
trade decisions into the queue's selects at ``root_key_q``:

.. code-block:: text

   u_heap/level[2].u_level/write_address_q[1]/QN     71.9
   ... record position match, fanout buffers          241.4
   u_heap/_07154_ (OA222, child key mux)             382.8
   u_heap/_07155_ (XNOR) .. _07463_ (AND4)           542.9
   ... refill and trade, sink_subheap                 838.4
   ... queue select                                   947.1 (of the path to root_key_q[9])

Commit 904287e moved that compare out of the decisions: they take the run's due flag from its flop again, and only
the entry that moves into the queue carries the child's flag, into the root's flag flops.

r14c repeats r14b's placed repair exactly at 12 threads (-23.6 ps at ``follow_q``). Its detailed placement reads
-43.5 ps of setup at SS (TNS -56.2 ps) and -14.0 ps of hold at FF with ideal clocks. With the clock tree built and
before its repair, setup is -65.9 ps at SS and hold -27.2 ps at SS and -49.7 ps at FF. The clock tree stage's own
repair then ended with no setup endpoint below its 25 ps margin (its table's last line reads +26.4 ps) and hold at
its 10 ps margin after 1,659 buffers. The stage report after that repair, global routing and everything later were
not reached. r12 read +11.4 ps of setup and +22.7 / +9.8 ps of hold after the same stage.

With that, r14b's worst path after the placed repair is the registered follow decision again, as in r12, and it
falls 23.6 ps short of the repair's 50 ps margin, where r12 fell 32.6 ps short. The run used 8 threads and r12 12,
so the two placements differ in more than the RTL.

No part of the run reached global routing, so routing, extracted timing and sign-off are not measured. Main's RTL needs its
timing closed before a layout.
