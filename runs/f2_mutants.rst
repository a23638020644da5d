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
