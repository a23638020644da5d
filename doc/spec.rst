=================
tws specification
=================

The block is one of the 32 event schedulers of the gate-level simulation accelerator. Its evaluation tile sends it
events, each with a delay in ticks, and takes them back in the tick in which they fall due. Events due within the
next 256 ticks sit in a timing wheel of 256 slots, one linked list per tick, whose entries live in eight SRAM
banks. Events further out sit in a pipelined heap of 255 entries on a switchable supply, and move into the wheel as
time approaches them. Time moves only when the chip's time controller sends an advance across the tick barrier.

The block is built in ASAP7 at 850 MHz, placed flat, with the heap in a fenced region on ``VDD_SW`` at the east
end. It sustains one insert and one issue every cycle. The ports, registers and every outcome that the testbench
checks are given in *tws ports and registers*, and this document does not repeat them.

Data flow
=========

An event enters on the west edge and is registered in the insert unit, which adds its delay to the current time.
A delay below 256 sends it to the wheel. The insert unit reads the old head of the event's slot, writes the event
with a link to that head into a pool bank, writes the new head and sets the slot's occupancy bit. A longer delay
sends it to the heap.

The drain walks the list of the current slot one event a cycle and passes each event to the issue buffer, which
feeds the ``iss_`` port. The heap's root holds the next event to leave the heap. A root event due now goes to the
issue buffer, and a root event due within the window goes into the wheel through the wheel's insert port in a cycle
that the evaluator leaves free. The time unit holds the current time, answers the barrier and checks each advance.
The register block and its crossing sit at the north edge.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 17 55 28

   * - Unit
     - Job
     - Storage
   * - ``tws_insert``
     - Registers inserts, computes the due time, checks the drop rules, sends delays below 256 to the wheel and
       the rest to the heap, and gives the wheel's insert port to heap migration in cycles with no evaluator
       wheel insert
     - flops
   * - ``tws_heads``
     - Slot head table in two copies with the same contents, so that insert and drain each have a read port
     - 2 x ``fakeregfile_64x64``
   * - ``tws_pool``
     - Event and link store, free-entry bitmaps and bank choice
     - 8 x ``fakeram_256x64``, 2,048 free-entry flops
   * - ``tws_bitmap``
     - 256-bit occupancy and the one-cycle search for the next occupied slot
     - flops
   * - ``tws_drain``
     - Walks the current slot's list and merges it with heap events due now into the issue buffer
     - flops
   * - ``tws_time``
     - Current time, tick barrier, next time, advance checks
     - flops
   * - ``tws_heap``
     - Heap of 255 entries, a root over two subheaps of 127
     - levels 0 to 4 in flops, levels 5, 6 and 7 in 2 x ``fakeregfile_64x64`` and 1 x ``fakeregfile_128x64``,
       every key in flops
   * - ``tws_clamp``
     - AND and OR clamps on every heap output, in the always-on region
     - cells
   * - ``tws_regs``, ``tws_reg_cdc``
     - Register file in the core domain and the four-phase crossing to ``reg_clk``
     - flops
   * - wrappers
     - ``tws_pool_ram``, ``tws_rf64``, ``tws_rf128``, ``tws_clock_gate``, ``tws_sync``, ``tws_reset_sync``
     -

The top ``tws`` instantiates each unit once. The heap instance is ``u_heap`` and the clamp instance ``u_clamp``,
since the fence and the power intent find them by those names. ``u_heap`` and everything inside it is the
``VDD_SW`` domain, and nothing else is.

Main sizes and margins
======================

Figures that rest on the typical-only views of the SRAM macros are marked as estimates. The kit gives the macros a
single typical view (0.7 V, 25 C), so we take their timing at SS as the typical figure plus 10%.

Cells and area
--------------

The requirements estimate about 48,000 cells with a heap of 14,000. The heap is larger because every key is also
held in flops. It has about 8,200 flops (entries, keys, wrap and valid bits, free counts) and 6,000 to 11,000
cells of compare and selection, so about 20,000 cells. With about 35,000 in the rest of the block, of which about
3,300 are flops (2,048 free-entry bits, 256 occupancy bits, pipeline, port and register flops), we plan for about
55,000 cells. The first synthesis settles this figure. It is 57% of the locked ceiling of 96,000.

.. list-table:: Macros with ``HEAP_FLOP_LEVELS`` = 5
   :header-rows: 1
   :widths: 25 20 10 20 25

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - 8 x 702.2 = 5,617.9
     - pool banks
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4
     - 4 x 234.1 = 936.3
     - two head tables, heap levels 5 and 6
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - 280.9
     - heap level 7
   * - total
     -
     - 13
     - 6,835
     -

At an average of 0.155 um2 a cell, 55,000 cells take about 8,500 um2. At 52% utilization the core then needs
(8,500 + 6,835) / 0.52 = 29,490 um2. At 1.5:1 the height is sqrt(29,490 / 1.5) = 140 um and the width 210 um. The
outline is fixed at RTL freeze from the measured area.

``HEAP_FLOP_LEVELS`` sets how many heap levels keep their payload in flops. We plan 5, and 4 is accepted. At 4,
level 4 moves into a fourth ``fakeregfile_64x64`` of the heap, which adds 234 um2 of macro and removes about 670
payload flops, so the outline stays the same. The block then has 14 macros and 20 macro clock pins.

Drain loop
----------

The drain reads one pool bank a cycle. The link in the word it reads selects the next bank through the eight-bank
multiplexer and must reach that bank's address pins in the same cycle. The budget for this loop, from one bank's
clock pin to another's, is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left (ps)
   * - Period
     - 1,176.5
     - 1,176.5
   * - Setup uncertainty
     - 35
     - 1,141.5
   * - Skew between bank clock pins (target)
     - 80
     - 1,061.5
   * - Macro clock to output, 218 + 10% (estimate)
     - 240
     - 821.7
   * - Macro address setup, 50 + 10% (estimate)
     - 55
     - 766.7
   * - 5% derate on the loop logic, 766.7 / 1.05
     - 36.5
     - 730

The loop logic is the 64-bit read multiplexer, the bank decode of the link, the late choice between the insert's
two candidate banks and the address multiplexer of each bank, with about 100 um of wire. The design review put it at
about 550 ps, which leaves about 180 ps. Five hold buffers on an address pin would cost about 240 ps, so hold
padding for the bank and head-table inputs goes on the flop-driven branches ahead of each address multiplexer, and
the multiplexer-to-pin nets are kept out of hold repair.

Heap step
---------

A heap step compares the incoming key with both children's keys (three 23-bit compares side by side), picks the
smallest and moves one entry down or up a level. It runs from key flops to key flops. The kit's SS flop has a
clock-to-output of about 110 ps and a setup of about 20 ps at ordinary slews, so the logic has
(1,141.5 - 80 - 110 - 20) / 1.05 = 887 ps. One step is about 250 ps of compare and pick plus about 150 ps of 64-bit
multiplexer with its buffered select, about 400 ps in all (estimate). At the macro levels the payload of the
child that moves up comes out of the macro and passes one forwarding multiplexer into the parent level, with
(1,141.5 - 80 - 240 - 55) / 1.05 = 730 ps available (estimate). For comparison, forwarding results between
operations would have chained up to seven compares, about 1.75 ns.

Supply and bumps
----------------

Bumps sit on a 40 um grid. The 210 x 140 um block has room for 5 columns of 3 bumps. The fence is 80 um wide and the
full height, so two columns fall inside it. Its 6 bumps alternate ``VDD_SW`` and ``VSS``, which gives 3 ``VDD_SW``
bumps, and ``VDD_SW`` is fed only from them. The other 9 bumps carry ``VDD`` and ``VSS``. A 55 um fence would hold
one column and about two ``VDD_SW`` bumps, which is too few (see the design review). The fence width is set by the
bumps, not by area: the heap's roughly 3,100 um2 of cells and 749 um2 of macros fill the 11,200 um2 fence to about
35%, which leaves room for the fourth macro at ``HEAP_FLOP_LEVELS`` = 4.

The static drop limit is 3% of each of ``VDD``, ``VDD_SW`` and ``VSS`` at 1.25 times the power of the peak
workload. Static drop is linear in current, so the limit at the workload's power is 3% / 1.25 = 2.4%. Each macro
is taken at 1.2 mW at full rate, so every IR figure is an estimate.

Long-delay capacity
-------------------

The block holds 2,048 + 255, about 2,300 events. An event with delay d is held for d ticks, so a simulation that
inserts r events a tick at delay d holds r x d of them. At d = 256 that allows about 2,300 / 256 = 9 events a tick,
a few cycles of work per tick. A long-delay simulation therefore cannot keep the block busy every cycle, and the
gap at each barrier halves the activity again.

The workload reaches full rate in bursts. A burst is one tick in which, every cycle, the block issues an event due
now, one event leaves the heap and one long-delay insert is accepted, for at least 200 cycles and with no drop.
The heap's count stays level because one event enters and one leaves each cycle. Sign-off's power window is one
burst in steady state, so the IR check sees the peak power.

Wheel
=====

Insert pipeline
---------------

Inserts take three cycles. Cycle 1 is the port register. Cycle 2 computes the due time and slot, checks the drop
rules and reads the old head from the insert copy of the head table. Cycle 3 picks a bank, writes the event with
the old head as its link, writes the new head into both table copies and sets the occupancy bit. An accepted insert
is visible to the drain from the cycle after cycle 3, within the required five. Evaluator inserts always have the
wheel's insert port. Heap events use it in cycles with no evaluator wheel insert, so they never delay an insert.

A head word holds four 16-bit heads, and a head write writes the whole word with its three neighbours from the
cycle-2 read. Every head read, the drain's too, is therefore forwarded from a write to the same word in the same
cycle. Back-to-back inserts to one slot take the old head from this forwarding path, so the head read-to-write loop
passes through one flop.

Occupancy and drain
-------------------

A slot's occupancy bit is the valid bit of its head. A slot whose bit is clear has no list, whatever the table
holds. The drain takes the current slot by clearing its bit, reads the head from its own copy of the table, and then
reads one event a cycle, each read's link giving the next bank and address. An empty link ends the list. The drain
never writes the head table.

When the drain takes a slot in the same cycle as an insert's cycle 3 to that slot, the insert is ordered after the
take. It links to an empty link, its set of the occupancy bit wins over the clear, and the drain takes the list as
it stood before the write. An insert in cycle 2 or 3 to a slot taken meanwhile treats the slot as empty. The drain
comes back to the slot after its current list ends. Inserts land at the head of a list, so events of one tick are
issued in an order other than the insert order.

The bitmap search finds the first occupied slot from the current one in one cycle. It gives the wheel's part of
``tick_next_time`` as ``now + ((slot - now) mod 256)``.

Banks and free entries
----------------------

Each single-port bank does one access a cycle. The drain has priority on every bank and reads one of them. The one
wheel insert a cycle writes to a bank that the drain is not reading. The insert unit picks a first and a second
candidate bank a cycle early, from the banks with the most free entries, and the drain's bank chooses between them
late, which adds one multiplexer to the drain loop.

Each bank keeps its free entries as a 256-bit bitmap in flops with a find-first encoder. Freeing an entry sets its
bit, and no link write is ever needed, so a drain that reads one bank every cycle never loses or delays a free
entry. A core reset sets every bit in one cycle, so the insert port is ready a few cycles after reset.

The pool counts as full unless two banks have a free entry, so an accepted insert always finds a bank that the
drain is not reading. A heap event enters the insert port only while four banks have a free entry. Up to two
inserts can be ahead of it in the pipeline, and it still finds room after them. Otherwise it waits in the heap
until there is room or until it falls due.

Heap
====

Structure
---------

The heap is a root entry (level 0) over two subheaps, A and B, of 127 entries each (levels 1 to 7). An entry is
exactly 64 bits, the 42-bit payload and a 22-bit key, the due time modulo 2^22. Level L of both subheaps sits in one
store, A in the lower half. Levels 0 to ``HEAP_FLOP_LEVELS`` - 1 are in flops. The deeper levels keep their
payloads in 1R1W macros, and every key, the 224 of the macro levels too, is held in flops. A step must read both
children's keys and a 1R1W macro delivers one word a cycle. Each macro level then does at most one read, the payload
of the child that moves up, and one write a cycle, and a read of a word written in the same cycle is forwarded.

Keys are ordered by their offset from the current time, ``(key - now) mod 2^22``. Each key carries a wrap bit, set
when the key is numerically below ``now[21:0]`` and so belongs to the next 2^22 epoch. Every compare is then a plain
23-bit compare of {wrap, key}. When the current time crosses a multiple of 2^22, every wrap bit is cleared. No heap
event is ever overdue, since an advance never moves time past ``tick_next_time``, and every delay is below 2^22. So
at that moment every key held has its wrap bit set and the order is kept. Empty entries count as the largest key.

Operations
----------

An operation moves down one level a cycle. The heap takes three kinds: an insert, which follows per-node free
counts towards an empty entry, a delete, which sinks an empty entry along the smaller child, and a replace, which
does both at once and sinks the incoming entry. The rules are:

* At most one operation starts per cycle.
* A plain insert may go to either subheap in any cycle, and goes to the one with more free entries.
* A delete or replace in subheap s may start only if the operation started in the previous cycle was not in s. So
  two such operations on one path are two cycles apart, and each reads keys that were settled a cycle earlier.
* Inserts are never delayed. When a delete waits for subheap s, the insert of that cycle goes to the other subheap
  if it has room.

The capacity is exactly 255 whatever the order. The heap reports full when 255 entries are held or reserved by
inserts in flight, and ``busy`` while an operation is in flight or about to start.

Leaving the heap
----------------

Events leave through the root. A subheap top moves into the root when the root is empty or leaving and the top is
due within 256 ticks. A root event due now goes to the issue buffer. A root event not yet due goes to the wheel's
insert port in a cycle with no evaluator wheel insert and with room in the pool. A root event waiting for the port
never blocks a subheap top that is due now: the heap swaps them by a replace. The order of migration within the
window does not matter, because the wheel slot orders the issue.

The top computes the heap's part of ``tick_next_time`` from the root key and both subheap top keys as
``now + ((key - now) mod 2^22)``.

Issue buffer
============

The issue buffer merges the drain's events and the heap's events due now, and feeds the ``iss_`` port register. It
has room for the reads in flight when it stops the drain, so a stall of ``iss_ready`` loses nothing. With
``iss_ready`` high it issues one event a cycle, sustained.

Time and barrier
================

The time unit holds the 32-bit ``now``, which starts at 0. It raises ``tick_done`` when no event due now is held in
the wheel slot, the heap root or a subheap top, no insert is in the pipeline or a migration, the issue buffer and
the port register are empty and the heap is not busy. ``tick_next_time`` is the smallest of the wheel's next
occupied slot time, the root and both subheap tops, or all ones when nothing is held. Both outputs are registered.

Time never wraps and all ones is never a due time, so an insert whose due time would reach it is dropped.

The next time passes through registered steps, so the outputs would lag the block by a few cycles, and an insert
accepted just before an advance could be overtaken by it. To avoid this, ``tick_done`` falls at the edge that
accepts an insert and at the edge that samples an advance, and rises again only after the block has been quiet for
three cycles. What the controller sees with ``tick_done`` high is then never out of date. The barrier rule adds
the controller's side. It advances only after every evaluator has been idle for four cycles and only while
``tick_done`` has been high for two. The time unit checks every advance against the ``tick_done`` and
``tick_next_time`` that the controller sampled with it. It ignores an advance sent while ``tick_done`` was low or
at the edge of an accepted insert, ignores one that does not move time forward, and clamps one beyond the next due
time to that time. Each case sets its own sticky flag, and no stored event can become overdue, whatever the
controller does.

Clocks and resets
=================

``clk`` runs at 850 MHz and is timed at SS, 0.63 V and 100 C with 35 ps setup and 10 ps hold uncertainty. It has one
tree, which reaches every flop and the 18 macro clock pins (8 bank clocks and the read and write clocks of the five
register files). The target is at most 350 ps of insertion delay with at most 80 ps of skew, at every flop and macro
pin, and the evaluator and time-controller tiles balance to the same figure. The macro clock pins hang on the
register tree, not on a separate macro tree. The heap gates the clocks of its levels by activity with its own clock
gates.

``reg_clk`` runs at 100 MHz, asynchronous to ``clk``, and clocks only the ``reg_clk`` side of the register
crossing. The request level and the acknowledge level each cross through a two-flop synchronizer. The address and
data are held still while the request is high, so they cross without a synchronizer under a maximum-delay
constraint of one core period.

Each domain has its own reset synchronizer of two flops, asserted at the first edge that sees the pin low and
released two edges after the pin rises. ASAP7 scan flops have no asynchronous reset, so every flop uses a
synchronous reset behind the synchronizer. The accept outputs ``ins_ready`` and ``reg_ack`` are ANDed with their
raw reset pin, so no port accepts a transfer while the logic behind it is in reset. A reset of one domain alone
clears that domain and returns its side of the crossing to idle. The ``reg_clk`` side forwards a new request only
once it sees the core's acknowledge low, so neither reset makes the other side count a transfer twice, and an
access still requested when the core leaves reset is performed then.

The block has three modes: ``func`` with the heap on, ``heapoff`` with the heap off and the clamps set, and
``shift`` for scan shift with both clocks at 100 MHz. Setup and hold close in every mode at SS and FF. SLVT cells
are at most 25% of all cells.

Scan
====

Full scan uses eight chains, and no chain crosses a power or clock domain:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Chains
     - Domain
     - Flops (estimate)
   * - 0 to 3
     - ``clk``, always on
     - about 3,300, so about 830 a chain
   * - 4 to 6
     - ``clk``, heap on ``VDD_SW``
     - about 8,200, so about 2,700 a chain
   * - 7
     - ``reg_clk``
     - about 80

``scan_mode`` bypasses the reset synchronizers, turns every clock gate on and opens the clamps. ``VDD_SW`` is on in
the ``shift`` mode. The clamps are enabled by ``HEAP_ISO`` only while ``scan_mode`` is low, because ``HEAP_ISO`` is
itself a scan flop in chains 0 to 3, and a 1 passing through it would otherwise block the heap chains. The RTL ties
``scan_out`` low, and the flow stitches the chains.

Power domains
=============

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Supply
     - Contents
   * - ``VDD``
     - Everything outside the fence, always on
   * - ``VDD_SW``
     - ``u_heap`` with its three macros and clock gates, in the fenced region, switched by the board
   * - ``VSS``
     - Common ground, joined in metal between the regions

The clamps in ``u_clamp`` sit in a column just west of the fence, on the paths into the insert unit, the issue
buffer and the time unit. Valids, data, ``busy`` and ``count`` are ANDed to 0 and ``full`` is ORed to 1, under the
enable ``HEAP_ISO`` and not ``scan_mode``. The heap's reset is the core reset, or ``HEAP_RESET``, or ``HEAP_ISO``
while ``scan_mode`` is low, so isolation always empties the heap. Validity lives in flops, so the macros' contents
are never trusted after power-up, and the heap comes back empty. Both supplies are at the same voltage, so no level
shifters are needed.

Both ``CTRL`` bits are set by a core reset, so the block wakes up in ``heapoff``. The power-down and power-up
sequences are in *tws ports and registers*, section Heap power.

Floorplan
=========

The signals route on M1 to M7, and M8 and M9 carry only power. The outline is about 210 x 140 um.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West strip
     - Insert registers and issue buffer, next to the ``ins_`` and ``iss_`` pins
   * - Centre
     - The eight banks in two rows of four, mirrored in pairs so that their west-edge pins face a shared vertical
       channel. Two pairs side by side take 4 x 16.72 um plus two channels of about 20 um, about 107 um, and the
       two rows 84 um plus a channel between them. The head tables, bitmap, drain, bank choice and insert pipeline
       sit in the channels and between the rows, so every bank pin lies within about 60 um of the link
       multiplexer.
   * - East, fenced
     - The heap on ``VDD_SW``, about 80 um wide and the full height. Its macros stand on the east edge with pins
       facing west, 28 + 28 + 33.6 = 89.6 um of the 140 um height (117.6 um with a fourth macro), and the flop
       levels lie between them and the fence edge.
   * - Fence boundary
     - Clamp cells in a column just west of the fence
   * - South
     - Time unit, ``tick_`` pins and ``clk``
   * - North
     - Register block, crossing, ``reg_`` and ``scan_`` pins

Verification
============

The reference model (``model/tws_model.py``) works at the level of transactions, with no cycles. It covers the
insert and drop rules with their precedence, the advance checks, issue of everything due at the current time, the
next time, the registers and the loss of heap contents on isolation. It counts the pool's two-bank rule as a
capacity (2,047 for inserts, 4 free entries for a heap event moving in), and it moves heap events into the wheel at
once when they come within the window. Its unit tests run with ``python3 -m pytest -q tests/cases/test_model.py``.

The self-checking testbench is written from *tws ports and registers* by an engineer other than the RTL's author.
It checks that every stored event is issued exactly once in the tick of its due time, that every drop is counted
and flagged, and that the ports behave as stated. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``smoke``
     - Power-up of the heap, a few inserts of each kind, advances of each outcome, register reads
   * - ``same_slot``
     - Delay-0 and back-to-back inserts to one slot while it drains, inserts to neighbouring slots of one head word
   * - ``heap_stress``
     - Inserts, deletes and replaces on shared paths every cycle, alternating and skewed between the subheaps, the
       heap filled to 255
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, with an access in flight, and an insert and an access in the first cycle
       after it
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, with an access in flight, and an access in the first cycle after it
   * - ``pool_full``
     - The pool filled to its limit with skewed bank use, heap events moving in at a nearly full pool
   * - ``time_end``
     - Inserts and advances near the top of the time range
   * - ``heap_jump``
     - An advance onto a tick with many heap events due while the evaluator inserts
   * - ``heapoff``
     - Operation with the heap off, long delays dropped
   * - ``power_cycle``
     - The power-down and power-up sequences in mid-traffic, heap contents lost, block resumes empty
   * - ``workload``
     - Full-rate long-delay bursts, with the figures below
   * - ``random``
     - Random traffic and random barrier-rule violations against the exactly-once check

The ``workload`` run prints these figures over its bursts:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Meaning
     - Goal
   * - ``insert_rate_pct``
     - 100 x stored inserts / cycles with ``ins_valid`` high
     - at least 99
   * - ``issue_rate_pct``
     - 100 x issued events / cycles from each tick's first issue to its last, summed
     - at least 99
   * - ``migrate_rate_pct``
     - 100 x events leaving the heap / cycles of the bursts
     - recorded
   * - ``tick_gap_cycles``
     - mean cycles from a tick's last issue to the next tick's first
     - recorded

The insert rate counts stored inserts only, and the run fails on any drop.

Sign-off covers the bench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing in
every mode, the layout checks and static IR. Our own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the four-state power-cycle simulation of
the final netlist (heap outputs unknown while isolated, no always-on flop or output unknown, heap empty after), the
clock insertion delay and skew, and the SLVT share.

So far only the model's unit tests have been run (30 tests, all passing). The RTL, the testbench and the flow
have not been run against this specification yet.
