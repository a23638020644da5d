==========
f2 mutants
==========

The first mutant run that could start (f2) caught 23 of 30 mutants over all modules, short of the 26 needed, and
19 of 20 in control logic. The bench was then sharpened, never the design (f3).

.. list-table::
   :header-rows: 1

   * - Survivor of f2
     - Fate in f3
   * - ``tws.sv``: ``~scan_mode`` in the clamp enable
     - caught by ``power_cycle``, which now ends with a functional phase under ``scan_mode``
   * - ``tws_reset_sync.sv``: the ``scan_mode`` bypass of the synchronizer
     - caught by ``power_cycle``, which checks that ``ins_ready`` rises two edges sooner under ``scan_mode``
   * - ``tws_heap.sv``: bit 10 of the root's offset stuck at 0
     - caught by ``heap_stress``; the root event moved into the wheel early and was issued about 1,000 ticks early
   * - ``tws_heap_level.sv``: a level-5 free count read from the wrong entry
     - caught by ``heap_stress`` through ``DROP_COUNT`` and ``HEAP_COUNT``; the catch rests on the run's random
       stream (30 of 30 random starts), so a later bench change can lose it
   * - ``tws_heap.sv``: ``!root_due`` stuck in the trade condition
     - survives; it only steers one heap insert to the other subheap, which changes the issue order within a tick,
       and that order is free
   * - ``tws_pool.sv``: bit 5 of a bank's free count stuck at 0
     - survives; it shows only with exactly four banks holding free entries and that bank holding exactly 32, a
       state the ports cannot set up, since the specification does not say which bank an insert takes
   * - ``tws_pool.sv``: bit 0 of the count of banks with free entries
     - survives; the room rule for migration then errs at exactly four banks, and the specification gives no
       bound on how unevenly banks fill, so no port check can tell

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - f2
     - 23 of 30
     - 19 of 20
     - 98.6%
     - 97.1%
   * - f3
     - 27 of 30
     - 19 of 20
     - 100%
     - 98.7%
   * - f4 (HEAP_FLOP_LEVELS 4)
     - 27 of 30
     - 19 of 20
     - pass
     - pass

In f3 and f4 a control mutant also survives: a level-6 child free bit inverted. It only changes where an entry
sits in the heap, and so again only the order within a tick. The three uncovered branches are two trades at once
with one top due and the other only near, the root's clock running with nothing to do (only the clock gates' test
enable causes it), and the acknowledge still high in the crossing's last state.

After the heap was restructured for timing (f5, commit ba04c7f) the draw moved, and five mutants survive that no
test answers yet. They stay listed here until the bench catches them or their effect is shown to be only the free
order within a tick.

.. list-table::
   :header-rows: 1

   * - Survivor of f5
     - Draw
   * - ``tws_heap_level.sv:196``: ``write_key`` inverted in the level-6 forward from the write record
     - all
   * - ``tws_heap.sv:364``: bit 0 of a constant inverted in ``top_free[0]``, in the insert's subheap choice
     - all
   * - ``tws_heap_level.sv:425``: a constant inverted in the level-7 valid bit of an insert
     - control
   * - ``tws_heap.sv:513``: ``top_due[1]`` stuck at 0 in the choice of a top over the root
     - control
   * - ``tws_heap_level.sv:339``: the clear of a level-7 valid bit stuck
     - control

Run f6 (RTL of ba04c7f, same draw) sharpened the bench again. It catches 30 of 30 mutants over all modules and 18
of 20 in control logic, with 100% of lines and 99.7% of branches (``signoff run --only bench,mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Survivor of f5
     - Fate in f6
   * - ``tws_heap_level.sv:196``, level-6 forward
     - caught by ``heap_jump``: a refill empties a level-6 node and an insert then follows its path, once for each
       of four cycle offsets. The mutant lands the insert on level 7 under an empty node, and it is never issued.
   * - ``tws_heap.sv:364``, subheap choice
     - caught by ``heap_jump``, where 100 heap events due at one tick must issue within 1% of one a cycle (199
       edges against 100), and by ``workload``, whose insert and issue rates are now asserted at 99% (97.9%)
   * - ``tws_heap_level.sv:339``, level-7 valid clear
     - caught by ``power_cycle``, which now fills the heap to 255, cycles the power and fills it again. The
       entry that kept its valid bit through the heap reset swallows an insert.
   * - ``tws_heap_level.sv:425``, level-7 insert valid
     - survives and cannot be caught. The mutated multiplexer output differs only in cycles when level 7 is idle,
       and every reader of that value (the record and entry key valid flops, level 5's grandchild read and level
       6's late pair) takes it only at an edge on which level 7 was active and wrote the clean value.
   * - ``tws_heap.sv:513``, ``top_due[1]`` in the choice of a top over the root
     - survives. It only changes the order of the root queue when subheap B's top is due while the root is near
       but not due. The top then leaves one cycle later in the same tick, with ``tick_done`` low throughout, and
       the issue order within a tick is free.

Both survivors were run by hand in a copy of the RTL against all twelve runs, which pass.

Run f7 (RTL of ba04c7f, bench of b242268, ``signoff run --only bench,mutants,coverage``) adds the advance-to-issue
latency of *tws ports and registers* (Issue stream) to the bench. A monitor in every run checks each advance taken
out of an idle block with ``iss_ready`` high, and ``heap_jump`` lands on purpose on one heap event from far, on 60
together, on a full heap with its earliest event inserted first to fourth, and on wheel events. Every landing
beyond the window took exactly 6 edges (28 landings) and every other one 7, apart from a heap event waiting for
room in ``pool_full``, which took 6. Coverage is unchanged at 810 of 810 lines and 352 of 353 branches. The draw
is the same, and so are the result (30 of 30, 18 of 20 in control logic) and the two survivors.

The ``tws_heap.sv:513`` mutant can only change the issue edge when the exposed root holds a heap event that is
inside the window but waits for room in the pool, and a subheap B top that is earlier than it falls due. The top
then goes behind the root and swaps ahead of it one cycle later, so it is issued at 7 edges instead of 6, which
the interface allows for any event of a tick inside the window. We found no sequence at the ports that reaches
that state, since a top that comes inside the window enters the queue within two cycles unless the queue already
holds two earlier events, but this is reasoning on the RTL and was not proven.
