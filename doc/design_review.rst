=============
Design review
=============

Reviewers who had no part in the plan got only the requirements and the plan, worked concrete cases through it step
by step, and reported only the faults that they could show with a failing case. The plan was then fixed. The first
review gave R1 to R16. A second review of the settled specification gave C1 to C4, and the reviews of the heap's
forced sinks and of their rate cases gave H1 to H10. Each row gives the failing case, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Runs are those of the testbench, named as in the
specification, and all twelve pass on the RTL. Sign-off last ran them on both netlists in r16, where they passed.
Rows that only the layout could cover name run r4, whose ``make signoff`` passed sign-off and every own check.

.. list-table::
   :header-rows: 1
   :widths: 6 37 8 29 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An insert's cycle 3 to slot s meets the drain taking s. If the set of the occupancy bit wins, the old list
       is issued twice. If the clear wins, the new event is never issued. Delay-0 inserts, heap events moving into
       the current slot and a head read meeting a write to the same word hit the same case.
     - serious
     - The insert is ordered after the take. It links to an empty link and its set wins, the drain takes the old
       list, and an insert to a slot taken meanwhile treats it as empty. An insert's head read is forwarded from
       the previous insert's write to the same word. The drain's read needs no forwarding, because a write in the
       cycle of the take belongs to an insert ordered after it.
     - ``same_slot`` (delay-0 bursts while the slot drains, a take at every offset against a burst, every order
       of inserts within one head word, with ``iss_ready`` stalls), ``random``
   * - R2
     - Two heap operations one cycle apart on one path. The second reads a key that the first has not settled yet,
       so an event 400 ticks out moves into the wheel early. Forwarding instead would chain seven compares, about
       1.75 ns.
     - serious
     - A root queue over two subheaps whose deletes and replaces alternate, so each operation reads keys settled
       a cycle earlier. Only sinks of keys due now, which need no compare, may follow each other (H1). Each level fetches the keys and free counts of its node's children a level early, and
       marks a key that the step below writes in that cycle as late, so the step takes it from that step's
       write record. The key that a step writes waits a cycle in the record before it lands in the entries, and
       every reader takes the record meanwhile. Three compares side by side per step, and a wrap bit for a plain
       23-bit compare.
     - ``heap_stress`` (replaces on every cycle on shared paths across a 2^22 epoch, equal and descending keys,
       root trades). The heap step's timing is sign-off setup at SS on the routed design: its worst path (level 5
       to level 6 key) has +16.8 ps in r4.
   * - R3
     - A step reads a child's payload from a macro one cycle after the write that changed it. The operation behind
       copies the old word, and one event is issued twice while another is lost.
     - serious
     - The write record holds a step's key for a cycle, so its key and payload land in the level at the same
       edge. Every macro level keeps its last write and forwards it to a read of the same word, and an insert
       also takes the write made in the cycle of its compare.
     - ``heap_stress`` and ``workload``, which check every issued payload against the inserted one and every
       event issued exactly once
   * - R4
     - ``rst_n`` falls between two edges while the registered ``ins_ready`` is still high. The evaluator counts
       the event as delivered, and the reset clears the register that held it.
     - serious
     - ``ins_ready`` and ``reg_ack`` are ANDed with their raw reset pin.
     - ``reset_core`` and ``reset_reg``, which check each accept output low 50 ps after its reset pin falls, in
       mid-traffic, with inserts offered during the core reset
   * - R5
     - With toggle handshakes, a core-only reset clears the core's toggles after a write. The ``reg_clk`` side
       sees a false acknowledge, and the core replays the last write, for example clearing ``HEAP_ISO`` just set by
       the reset.
     - serious
     - A four-phase level handshake. Each side returns to idle in its own reset, and an access still requested
       when the core leaves reset is performed then.
     - ``reset_core`` (a ``CTRL`` write and a read in flight across a core reset, a write raised as it ends),
       ``reset_reg`` (a write in flight, a write held through the reset, a reset while ``reg_ack`` is high, an
       access in the first cycle after each)
   * - R6
     - ``HEAP_ISO`` is a scan flop in chains 0 to 3. While a 1 shifts through it the clamps hold the heap chains'
       outputs low, and a flush pattern comes out wrong.
     - serious
     - The clamps are enabled by ``HEAP_ISO`` only while ``scan_mode`` is low, and ``VDD_SW`` is on in ``shift``.
     - ``power_cycle`` checks the functional half, that ``scan_mode`` keeps the clamps open and the heap out of
       isolation reset with ``HEAP_ISO`` set. The shift is covered by the scan shift simulation of the final
       netlist (r4), which holds ``scan_mode`` high and shifts a random pattern through every chain, so
       ``HEAP_ISO`` takes both values while the heap chains pass the clamps with no wrong bit.
   * - R7
     - Heap off, 2,045 events held, and the 3 free entries all in the bank the drain is reading. An accepted
       insert has no legal bank.
     - serious
     - The pool counts as full unless two banks have a free entry, candidates come from the banks with the most
       free entries, and full stores are dropped and counted.
     - ``pool_full``, which fills the pool past its limit while the drain reads and checks the drop count,
       exactly-once issue and a full pool between 1,792 and 2,047 entries (2,047 in our runs). The exact case,
       free entries only in the bank being drained, is not built on purpose.
   * - R8
     - At ``now`` = 0xFFFF_FF00 a delay of 255 is due at all ones, the code for nothing held, and a delay of 512
       wraps below ``now``.
     - serious
     - Time does not wrap and all ones is never a due time. An insert whose due time reaches it is dropped and
       counted.
     - ``time_end``, with the heap off and on, at 0xFFFF_FE00, 0xFFFF_FF00, the last tick and after time ends
   * - R9
     - About 2,300 entries allow about 9 events a tick at delay 256, so a steady long-delay workload keeps the
       block busy only part of the time, and sign-off's power and IR would rest on about half the peak.
     - serious
     - The workload is built from full-rate bursts of at least 200 cycles, in each of which the drain issues
       from the pool, a heap event moves into the wheel and a long-delay insert goes into the heap every cycle.
       Sign-off's power window is one burst. The specification states the capacity bound.
     - ``workload`` (six bursts at 100% insert, issue and migration rates, with migration counted as moves into
       the wheel, and windows of 242 edges). Sign-off in r11 took power and IR from the third burst: 91.7 mW at
       TT and 1.73% drop at worst (``VSS``), both estimates.
   * - R10
     - After an advance onto a tick with twenty heap events due, migrations hold the wheel's insert port, and an
       evaluator insert becomes visible about 13 cycles after acceptance, past the required five.
     - serious
     - Heap events due now go straight to the issue buffer. Evaluator inserts always have the wheel's insert port,
       and migrations use free cycles.
     - ``heap_jump``, which lands three times on a tick with 40 heap events due while 24 delay-0 inserts arrive,
       and checks that every event is issued once in the landing tick. Visibility within five cycles is not
       seen at the pins, and the run only prints the insert-to-issue latency.
   * - R11
     - The drain loop has about 730 ps for about 550 ps of logic. Five hold buffers on each bank address pin, for
       the macro's 55 ps hold at FF, add about 240 ps.
     - serious
     - Hold padding on the flop-driven branches ahead of each address multiplexer, the multiplexer-to-pin nets kept
       out of hold repair, and the macro clock pins on the register tree.
     - Sign-off setup and hold pass at SS and FF on the routed design (r4: +16.8 ps setup, +4.0 ps hold at
       worst). The flow keeps the 192 multiplexer-to-pin nets out of hold repair and stops on a hold buffer
       found there (``flow/scripts/drain_loop.tcl``).
   * - R12
     - A 55 um fence holds one bump column, about two ``VDD_SW`` bumps. Scaled from the kit's reference case the
       drop is about 5 to 6% against 2.4%.
     - serious
     - The fence is about 80 um wide with two bump columns inside, the bumps feed the M9 straps under them, and
       the heap's flops are clock-gated.
     - Sign-off IR with the bump feed points at the workload burst (r11, estimates): ``VDD`` 1.40%, ``VDD_SW``
       1.66%, ``VSS`` 1.73%, against 2.4%.
   * - R13
     - The key flops bring the heap to about 8,200 flops and 18,000 to 22,000 cells, against the 14,000 of the
       requirements. A 55 um fence would start at about 65% utilization.
     - serious
     - The plan is about 55,000 cells with a heap of about 20,000, settled at first synthesis, and the fence is
       about 80 um wide. First synthesis corrected the plan to about 70,000 cells, since the heap came to about
       42,000 (Cells and area in the specification).
     - The cell count by unit at first synthesis (record of s1) and the fence's utilization in r4: 56.4% of the
       fence with its macros at placement, 59.6% of the area its macros leave once routed.
   * - R14
     - Each register file has a read and a write clock, so the block has 18 macro clock pins, not 13. An insertion
       and skew check over 13 pins misses five.
     - minor
     - Count 18 sinks and tie both register-file clocks to ``clk`` in the wrappers.
     - The insertion and skew script counts 20 macro clock pins on the 14 macros of the final design (r4:
       39.9 ps of skew at SS).
   * - R15
     - The insert rate counted accepted events, so a workload that dropped events at a full heap could still pass.
     - minor
     - Count stored inserts only, and fail the run on any drop.
     - ``workload``, which reads ``DROP_COUNT`` and fails on any drop
   * - R16
     - The kit's register-file models have single-port pins, and its RAM models OR each write into the old word,
       so netlist simulations fail once entries are reused.
     - minor
     - Our own 1R1W and single-port models match the LEF pins, overwrite on write and define read-during-write.
     - Every bench run on the RTL uses those models, and sign-off's gate-level runs of the synthesized and final
       netlists pass all twelve (r4).
   * - C1
     - An insert with delay 2 is accepted one edge before an advance to ``now`` + 5. The registered
       ``tick_done`` and ``tick_next_time`` still show the state before the insert, so time moves past the
       event's due time and the event is never issued in its tick.
     - serious
     - ``tick_done`` falls at the edge that accepts an insert or samples an advance, and rises only after four
       quiet cycles. The barrier rule has every evaluator idle four cycles and ``tick_done`` high two cycles before
       an advance. The scheduler ignores an advance sent while ``tick_done`` was low or with an insert, with
       ``ADV_EARLY``, and clamps one beyond the next due time.
     - ``smoke`` and ``random``, which end with an insert accepted at the edge before an advance and one at the
       advance's edge, an advance while ``tick_done`` is low, one beyond ``tick_next_time`` and one to ``now``,
       each checked in ``NOW`` and ``STATUS``. Model unit tests.
   * - C2
     - Freed entries went back to a free list threaded through the link fields, which needs a write to the bank.
       During a full-rate burst the drain reads one bank every cycle and the insert writes another, so the link
       write finds no free cycle, and freed entries either leak or stop the drain.
     - serious
     - Each bank keeps its free entries in a bitmap of flops with a find-first encoder, which tops up a two-deep
       queue of free addresses. Freeing sets a bit and needs no bank access.
     - ``workload`` (in every burst the drain reads the pool every cycle while 248 heap events move into it
       through the wheel's insert port, with no drop), ``pool_full`` (entries reused after the pool has been
       full), ``random``
   * - C3
     - A heap event moves into the wheel's insert port at a nearly full pool. The two inserts ahead of it take the
       last free entries, and the event, accepted long before, is dropped.
     - serious
     - A heap event enters the insert port only while four banks have a free entry. Otherwise it waits in the root
       until there is room or it falls due, and is then issued directly.
     - ``pool_full``, which fills the pool from reset with 8 and then 3 entries left and checks that a heap
       event due within the window moves in only with room, waits otherwise, and is issued in its tick. Model
       unit tests.
   * - C4
     - With strict turns between the subheaps, an insert in subheap A's turn must go to A. Once A holds 127 the
       insert is dropped, while B is still empty and the heap holds only 128.
     - serious
     - Only deletes and replaces alternate. A plain insert goes to either subheap, to the one with more free
       entries, and is never delayed. The capacity is exactly 255.
     - ``heap_stress``, which fills the heap to exactly 255 several times and keeps it full while time moves, each
       refill checked against ``HEAP_COUNT`` and ``DROP_COUNT``. Model unit tests.
   * - H1
     - A tick of 120 events that all sit in one subheap, as when inserts of delay 600 and of 5,000 to 6,000
       alternate and the plain inserts alternate between A and B. Its refills start only every other cycle, so
       the tick issues at 50% of one event a cycle, 48.8% with a heap insert on every edge, and at 78.8% to 100%
       when the two delays come in random order.
     - serious
     - Forced sinks (specification, Heap, Operations). A sink whose top has a child due now moves it up without
       compares, and the next sink in the subheap may start a cycle later on the other side, so runs alternate
       between the two sides of level 2. Inserts spread equal keys over both sides, sink sides alternate, and a
       run that cannot go on ends with a take of the last child moved up and a hole that the next sink fills.
     - ``heap_rate`` (the case above with and without a heap insert on every edge, and four random orders each
       way, each held to 99%) and the heap unit bench's ten rate cases at both ``HEAP_FLOP_LEVELS`` and three
       seeds, all at 99.17% to 100% on the RTL. ``heap_jump`` (100 events of one tick) and ``workload``.
   * - H2
     - Subheap B is full and A holds a few events of a tick. From the cycle after the advance onto the tick, a later
       event is inserted on every edge. Every insert must go to A, and a plain insert in A bars a delete in A in
       the next cycle, so A's due top leaves only when A is full: 103 cycles after the advance with 4 events due
       and 100 inserts, 70 with 60 and 150, 10 with 120 and 120.
     - serious
     - A forced sink may follow a plain insert one cycle behind, on the side that the insert does not take, since
       an insert never displaces a due top. The insert's side is fixed at its start. A due top that waits behind
       a plain insert leaves without an operation (specification, Heap, Operations).
     - Heap unit bench ``+directed`` (``tests/cases/run_heap_directed.sh``) at both ``HEAP_FLOP_LEVELS``: the
       first due take 3 cycles after the advance in every case, and 100% for 120 events. The bench checks that
       a sink follows an insert only on the other side and that the insert keeps its side.
   * - H3
     - A tick of 120 among 7 later events in A, with B full and a heap insert on every edge. The take without an
       operation gives way to the plain insert into A, and later a root insert holds takes back, so the tick
       issues at 96.0% to 97.6%.
     - serious
     - A take without an operation no longer gives way to a plain insert, which passes under the hole. A root
       insert shares an empty queue with such a take, goes behind a held root, and becomes the root when the
       root is taken in its cycle. Hole fills take their turn, and there is at most one hole.
     - Heap unit bench ``+directed``, as H2: 99.17% to 100% in every case
   * - H4
     - With B full, two inserts one cycle apart into A can take the same side, because steering sees an insert at
       level 2 but not one at level 1. A tick of 120 among 7 later events then issues at 97.56% (seed 3,
       ``HEAP_FLOP_LEVELS`` 4).
     - minor
     - Each plain insert keeps the side fixed at its start and the key that it carries, and the next insert's
       steering counts them.
     - Heap unit bench ``+directed``, as H2
   * - H5
     - A tick of 120 among 7 later events in A, with B full and a heap insert on every other edge. The run of
       forced sinks ends when one side of level 2 has no due key left, and the queue takes the last child moved
       up while an insert passes under the new hole. Steering had no rule for this cycle, and the insert went
       down the side that still held a due key. No forced sink could then follow it, the hole waited its turn,
       and the queue was empty for two edges: 120 events over 122 edges (98.36%) at both ``HEAP_FLOP_LEVELS``
       and seeds 1 to 3, and the same with the subheaps swapped.
     - serious
     - An insert in the cycle of the take that ends a run goes down the side that the run has emptied, when that
       side has room, so that a forced sink can follow it on the other side (specification, Heap, Operations).
     - Heap unit bench ``+review`` (``tests/cases/run_heap_review.sh``): all 25 cases pass, cases 4 and 8 at
       99.17%. ``heap_full_side`` (six insert patterns, each subheap full): 99.17% in all twelve rounds.
   * - H6
     - 120 events due at T + 600 in A and 120 far events in B (alternating delays), and an advance to T + 400, so
       that all 120 must move into the wheel before ``tick_done`` rises. A top within the window but not due
       could leave its subheap only every other cycle, so the moves ran at 50.2% (48.8% with a heap insert on
       every edge), and ``tick_done`` rose 248 edges after the advance against 135 with the events spread over
       both subheaps.
     - serious
     - A forced sink moves up any child that holds its top's key, which is a least key of the subheap, so the
       events of one tick within the window form runs as a tick due now does. Levels 1 to 3 compare with the
       tops' keys instead of the time. A run's due flag is a registered compare of the top word, masked for a
       cycle after a time move, since a run may start in the cycle in which the time moves (seen in review case
       24 before the mask).
     - ``heap_move`` (both subheaps, with and without a heap insert on every edge): 99.17% in the probe build
       (``tests/cases/run_move_probe.sh``), ``tick_done`` 131 edges after the advance against 134 spread.
       Heap unit bench ``+subheap_rate`` cases 1 to 8 at both ``HEAP_FLOP_LEVELS``: 99.17% to 100%. The review of
       the change added ``+review`` cases 26 to 36 (random traffic on a few shared due times with moves that land
       up to 255 ticks short of the earliest event, and ticks that cross a multiple of 2^22), which pass at both
       levels over seeds 1 to 60, cases 35 and 36 also over seeds 61 to 360. A copy of the RTL in which a run's
       top is always taken as due failed eight of them with "root_due differs". The review found no functional
       fault. It noted that a take without an operation does not mask its flags in the cycle of a time move,
       which the heap's input rules exclude, since the time moves only after four quiet cycles.
   * - H7
     - A tick of 120 among 7 later events in A, with B full and a heap insert on every cycle from the second cycle
       after the time move, or on every even cycle, through the heap's own ports. The inserts keep A full, so the
       only free entry lies on the run's side when the run ends, and the insert in the cycle of the take goes down
       that side. The hole then waited its turn, its fill moved nothing into the queue, and the queue was empty for
       two cycles: 120 over 122 cycles (98.36%), at both ``HEAP_FLOP_LEVELS`` and with either subheap full. The
       block with the same patterns gave 99.17% (``heap_full_side``), since its takes fall one cycle later.
     - serious
     - When level 1 found at the run's last sink that the child on that sink's side still holds the run's key,
       the hole's fill is forced to that side, and the queue takes the child straight from level 2, as a run
       does, while the top stays a hole (specification, Heap, Operations). The review of the change traced
       case 13 and worked the forecast's timing, count and full with a hole that stays, the flags and the
       queue's order by hand. It added ``+review`` cases 37 to 52 (ticks beside near events with the port
       closed or open half the time, both subheaps full, ticks at and just after a multiple of 2^22, crowded
       traffic, ticks drawn at random) and two bench checks: the next root is a held event with its own key, never
       due behind a root that is not due, and a drain that empties the heap sees ``busy`` fall. Copies of the RTL
       without the rewrite condition, without the free next root, without the forecast, with the child's flags
       from the top, with the hole cleared by the fill, with the wrong side, or with the queue's order taken from
       the top failed them. Two copies passed: one without the condition on a plain insert ahead, which only
       costs rate, and one that keeps the forecast with no hole, a state that no case reaches. It found no
       functional fault.
     - Heap unit bench ``+subheap_rate`` cases 13, 17, 21 and 25, which failed before the change, and case 28:
       120 over 121 cycles at both ``HEAP_FLOP_LEVELS``, seeds 1 to 10. ``+review`` cases 1 to 52 pass at both
       levels, seeds 1 to 20, cases 37 to 52 also seeds 21 to 60. ``heap_full_side``: 99.17% to 100% in all
       twelve rounds (r12).
   * - H8
     - 120 events within the window at 120 different times (T + 401 to T + 655), all in A, with the time at
       T + 400. No two share a key, so no forced sink moved them, and they left A every other cycle: 50.2%
       (48.8% with an insert on every cycle), and at the block ``tick_done`` rose 248 edges after the advance
       against 135 with the events spread.
     - serious
     - Near runs (specification, Heap, Operations). While the top is within the window but not due, a forced sink
       moves up any child within the window. The top may then stand above a smaller child (disorder) until it
       leaves by the next sink of the run or a take without an operation, or until a sink with compares or a
       repair (a replace with the top as its item, when the queue has no place for it) puts the least key back.
       ``busy`` stays high meanwhile, and a subheap in which the time moves during disorder starts no forced sink
       until the disorder ends. Inserts go to the side with more free entries unless they carry the smaller
       child's key, so that the two sides hold even shares of the events at different times. The first form of
       the change failed three cases of the heap unit bench: a repair in the cycle after a crossing of 2^22 sank
       the top with its stale wrap bit (main random test, seed 2, an event overdue), an entry taken straight from
       level 2 in the cycle after a time move had its flags masked (seed 1, "root_near differs"), and forced sinks
       went on in a subheap whose hidden child fell due after a time move in flight (``+review`` case 62). The
       repair now forms its wrap bit from the time, such an entry carries its own flags, and such a subheap is not
       trusted.
     - Heap unit bench ``+subheap_rate`` cases 9 to 12: 99.17% at both ``HEAP_FLOP_LEVELS``, seeds 1 to 3.
       ``+review`` cases 53 to 56, 59, 64 and 65 pass. Cases 57, 66 and 67 (near events among later ones, in
       both subheaps or with B full) still fail at 87.59% to 98.36% at seeds 1 to 10 and both levels, but for 57 and
       67 at seed 6 (50.21% to 60.30% before), since the run's tail sits on one side of level 2 (H9). The testbench's ``heap_move_times``, now in the sign-off
       bench list: ``tick_done`` 131 to 137 edges after the advance against 133 to 135 with the events spread
       (seeds 1 to 3), and the probe build counts 99.17% to 100% of one move a cycle in all 36 rounds.
   * - H9
     - Ticks drawn at random by ``+review`` case 68 (10 to 120 events due in one subheap, beside later and near
       events, with the heap's other settings and insert pattern drawn for each tick and earlier ticks left in the
       heap), with the port taking a root on every cycle. On main's RTL at seeds 1 to 10 and each
       ``HEAP_FLOP_LEVELS``, 47 of 80 ticks leave without a gap, 26 lose one cycle and 7 lose two, so 26 fall below
       99%, since any loss in a tick of fewer than 100 events is below it. A tick that ends its run with one side of
       level 2 empty loses a cycle. A second is lost when the tail of the run sits on one side, since each fill of
       the hole then falls in the cycle in which the step at level 2 rewrites the child, and takes nothing. At the
       block (``heap_ticks``), a tick whose subheap holds many earlier events on one side gets most of its keys on
       the other, and once the run has taken the few on the fuller side, the rest leave at half rate.
     - serious
     - Open. An insert that took the side away from a lone child that a forced sink may move up cut the largest
       losses of ``heap_ticks`` to 17 edges, but cost a cycle in the main random test and in ``+review`` cases 41,
       43 and 44, so it was taken out again. The run itself only alternates the two sides of level 2, so a tick
       spread unevenly over them leaves at half rate once one side is empty. Earlier events can leave one side
       almost full, and no steering of the later inserts then spreads a tick evenly. A mend needs a run that takes
       from one side of level 2 on every cycle: a forced step at level 2 too, alternating between the two children
       on level 3, with the queue taking its entry from level 3 and the start deciding such a follow from level
       2's forecast of the level below. That decision lies on the start logic's paths, which had 23.3 ps of setup
       slack at SS in run r15.
     - Heap unit bench ``+review`` case 68, which fails at every seed from 1 to 10, and case 46, which also draws
       the port and has no rate goal. The block testbench's ``heap_ticks`` (twelve such ticks on one heap without a
       reset between them, each beside a full subheap, with a drawn insert pattern), which the sign-off bench list
       leaves out: at seeds 1 to 10, 60 of 120 ticks leave without a gap, 42 lose one edge, 13 lose two, and one
       each loses 4, 9 and 39 and two lose 27, so 50 fall below 99%. On 541fff7 71 left without a gap and none lost
       more than two. The block testbench's ``heap_tick_beside`` (ticks of 60 beside 62 later events in one
       subheap, the other full) gives 53.57% with no insert after the advance and 48.39% with one on every edge,
       and ``heap_move_beside`` raises ``tick_done`` 134 edges after the advance for 60 near events there, against
       70 alone and 77 allowed. Both fail at both levels and with either subheap full, and the sign-off bench list
       leaves them out.
   * - H10
     - ``+review`` case 62: random traffic on 40 to 80 due times across the window, with subheap B full, ticks
       across 2^22, and time moves both while the heap is idle and while operations are in flight. At seeds 2, 4,
       20, 22 and 36 the root's due or near flag differed from the reference for a cycle after such a move, at
       both ``HEAP_FLOP_LEVELS``.
     - minor
     - An entry that the queue takes straight from level 2 carries its own due flag, a compare of its key with the
       time, and its near flag, without the mask of the cycle after a move (specification, Heap, Operations). The
       heap's input rules never move the time while ``busy`` is high, so the block does not reach this case.
     - Heap unit bench ``+review`` case 62 passes at seeds 2, 4, 20, 22 and 36 at both levels, and case 63 at those
       seeds at ``HEAP_FLOP_LEVELS`` 4. Case 69 moves the time onto the earliest event held while runs, takes,
       fills and repairs are under way, across multiples of 2^22: it passes at seeds 1 to 3 at both levels, and
       fails at each of them on a copy of the RTL whose repair takes the stored wrap bit.
