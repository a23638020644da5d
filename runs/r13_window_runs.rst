===============================================
r13 runs on the window, to global routing
===============================================

Run r13 laid out a candidate heap that is not in main: forced sinks that move any child within the window while
the top is within the window but not due, near flags of the level-2 children registered a cycle ahead, a repair
sink that restores order, and inserts steered by free counts (design review H8). In the heap unit bench it takes
``+subheap_rate`` cases 9 to 12 at 120 over 121 cycles (99.17%) at both ``HEAP_FLOP_LEVELS``, seeds 1 to 3. Its
review had not ended when the run stopped. The run is a clean clone with an empty build, ``make groute
NUM_CORES=12``, with main's flow of commit 541fff7.

.. list-table::
   :header-rows: 1

   * - Stage
     - r12 (main)
     - r13 (candidate)
   * - cells at synthesis (unit count), heap
     - 76,407, 47,707
     - 79,225, 50,622
   * - cells, scan growth and macros to place
     - 17,589.6 um2
     - 17,915.2 um2
   * - die at 53.7% and 1.5:1
     - 224.856 x 150.93 um (33,937.5 um2)
     - 227.016 x 152.28 um (34,570.0 um2), **over** the 34,064 um2 limit
   * - placed repair at ``follow_q``, against its 50 ps margin
     - -32.6 ps
     - -17.3 ps
   * - clock tree and its repair: setup, hold SS / FF
     - +11.4 ps, +22.7 / +9.8 ps
     - +17.8 ps, +18.0 / +9.9 ps
   * - global routing and its repair: setup, hold SS / FF
     - +21.2 ps, +15.0 / +10.0 ps, no overflow
     - +23.4 ps, +23.4 / +10.0 ps, no overflow, 976 hold buffers

The candidate meets timing as far as global routing, with more setup margin than r12 at every stage. Its 2,915 more heap
cells need 325.6 um2 more, and at the planned 53.7% the outline grows past the die area that the limit allows. It
would fit at about 55% utilization (17,915.2 / 0.55 = 32,573 um2 of core), which the floorplan check allows (47% to
67%) but the specification's outline plan does not give. The run was stopped after global routing, so it has no
detailed route and no sign-off.
