=============================================
Batch Coalescing Dispatcher: Specification
=============================================

1 Design
========

The dispatcher feeds the eight compression and dedup engines of the storage
accelerator. It takes 64-byte descriptors from the submission-queue fetch
unit, stamps each with a deadline from a tenant budget table, and joins
descriptors that share a class, algorithm and dictionary into batches of up
to eight. Closed batches are ordered by deadline within four priority
classes, and each batch is streamed to one capable engine that has credits
for it. The block sustains one descriptor in and one descriptor out every
two cycles of a 1.1 GHz clock, at any number of open-batch slots in its
accepted range.

The block is one level, closed flat on ASAP7 under the yield-approved cell
list. The names below are fixed, because the sign-off targets use them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - Level and top module
     - ``dispatcher``
   * - Clocks
     - ``clk`` (1.1 GHz, 0.909 ns), ``ring_clk`` (200 MHz, 5 ns), asynchronous
   * - Resets, active low
     - ``rst_n`` (``clk`` domain), ``ring_rst_n`` (``ring_clk`` domain)
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift at 100 MHz)
   * - Port prefixes
     - ``sq_``, ``iss_``, ``crd_``, ``ring_``, ``scan_``
   * - Sizing parameter
     - ``OPEN_SLOTS``, 64 planned, 16 to 80 accepted
   * - Throughput figures
     - ``ingress_cycles_per_descriptor``, ``issue_cycles_per_descriptor``,
       each at most 2.0

The main fixed sizes follow from the function and are used throughout this
specification.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Value
     - Held in
   * - Descriptors in flight
     - 1,024
     - descriptor store, index ``d[9:0]``
   * - Closed-batch records
     - 256
     - record macro, index 8 bits
   * - Heap entries per class
     - 255
     - four heaps
   * - Head buffer entries per class
     - 4
     - flops
   * - Maximum batch size
     - 8
     - ring register ``max_batch``, 1 to 8
   * - Batch key
     - 22 bits
     - {class 2, algorithm 4, dictionary 16}
   * - Deadline and time
     - 24 bits
     - ticks of 16 ``clk`` cycles (14.54 ns)
   * - Engines
     - 8
     - credits up to 16 each

2 Interfaces
============

Every port is registered at its edge. Every input goes straight into a
flop, and every output comes straight from a flop, except the scan ports,
which the scan insertion connects. The interfaces are summarized below.
The interface specification gives every port, protocol and outcome in full.

.. list-table::
   :header-rows: 1
   :widths: 14 9 47 30

   * - Interface
     - Edge
     - Ports
     - Budget in, out
   * - Ingress
     - west
     - ``sq_valid``, ``sq_ready``, ``sq_data[255:0]``, ``sq_last``
     - 590 ps, 590 ps
   * - Issue
     - east
     - ``iss_valid``, ``iss_engine[2:0]``, ``iss_data[255:0]``,
       ``iss_beat``, ``iss_batch_end``, ``iss_class[1:0]``,
       ``iss_deadline[23:0]``
     - 410 ps, 410 ps
   * - Credit
     - east
     - ``crd_return[7:0]``
     - 410 ps
   * - Ring
     - south
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[63:0]``,
       ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[63:0]``
     - 2.5 ns, 2.5 ns
   * - Clocks and resets
     - south
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - resets at half their clock period
   * - Scan
     - south
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 5 ns in ``shift``

The ingress budget leaves 319 ps inside the block in each direction
(909 ps less 590 ps), before clock uncertainty. For this reason ``sq_ready``
is a flop output, the ingress inputs are captured at the west edge, and a
two-entry skid buffer behind the port flops absorbs the descriptor that is
already in flight when ready falls. The issue and credit ports leave 499 ps
inside the block, and their flops sit in the east strip.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

``clk`` runs every unit. ``ring_clk`` runs only the ring port and one side
of the two ring crossings, which are asynchronous FIFOs of depth 4 with
Gray-coded pointers and two-flop synchronizers. There are no other
crossings, no divided clocks and no multicycle paths. Every crossing and
asynchronous input is bounded by a maximum delay of one ``clk`` period
(0.909 ns), so that a Gray pointer moves one bit at a time at its receiver.

The clock targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``clk``
     - ``func``
     - 0.909 ns
     - 27 ps
     - 8 ps
     - 1:2 clock of the DDR5-4400 memory
   * - ``ring_clk``
     - ``func``
     - 5.0 ns
     - 150 ps
     - 8 ps
     - system, asynchronous
   * - both
     - ``shift``
     - 10.0 ns
     - as above
     - 8 ps
     - tester

Setup is checked at SS, 0.63 V, 100 C with OCV, and hold at SS and FF.

3.2 Resets
----------

Each reset is asynchronous at its pin and enters through a reset
synchronizer in its own domain. The synchronized reset is released on a
clock edge and resets every register of its domain synchronously, because
no ASAP7 scan flop has an asynchronous reset. The clock must run during
reset. The clock-gate wrapper ORs its domain's synchronized reset into the
enable, so a register behind a closed gate is reset too. Each reset is
also carried into the other domain by a second reset synchronizer there,
and either reset clears both halves of both ring FIFOs.

After ``rst_n`` is released inside the block, an initialization sweep runs
for 256 cycles. It writes every budget table word with the default budget
of 1,024 ticks and rebuilds the four free lists in the link RAM. No memory
word is read before it has been written since reset, and no port accepts a
transfer during the sweep.

A reset of ``rst_n`` alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Effect of ``rst_n`` alone
   * - Descriptors, slots, heaps, records
     - Dropped. Nothing accepted before the reset is issued after it.
   * - Ring registers
     - Return to their reset values. The sweep rewrites every budget word.
   * - Status counters and time
     - Cleared. ``now`` and every class time restart at 0.
   * - Credits
     - Every outstanding count restarts at 0. ``crd_return`` is ignored
       during reset and the sweep.
   * - Ports
     - ``sq_ready``, ``iss_valid``, ``ring_in_ready`` and ``ring_out_valid``
       are low until the sweep ends.
   * - Ring FIFOs
     - Both halves of both FIFOs are cleared. Frames in flight are lost.

The engines and the fetch unit share ``rst_n`` at integration. A reset
therefore also empties every engine's input queue and restarts the fetch
unit's stream at a descriptor boundary. A beat held on the ingress port
across the end of reset is accepted in the first cycle that ``sq_ready``
rises. If that beat has ``sq_last`` high, it is dropped by the framing rule
of section 4.1, so the block never takes payload for a header.

A reset of ``ring_rst_n`` alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Effect of ``ring_rst_n`` alone
   * - Ring port and FIFOs
     - Cleared on both sides. Frames in flight are lost and get no response.
   * - Ring registers and budgets
     - Kept. Dispatching goes on with the configuration it has.
   * - Ports
     - ``ring_in_ready`` and ``ring_out_valid`` stay low until both domains
       are out of reset and the ``clk`` side's sweep has ended.
   * - Ingress, issue, credits
     - Unaffected.

3.3 Modes
---------

In ``func`` the block runs at the targets above. In ``shift`` both clocks
run at 100 MHz from the tester, ``scan_en`` is held high, and every clock
gate is opened by its test enable, which is tied to ``scan_en``. Scan
capture uses the functional clocks and is not a separate timing mode.

4 Units and pipeline
====================

The block contains the units below, each in its own RTL files. The
open-batch table, the heaps, the link manager and the ring also have unit
tests.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ingress
     - Port flops, skid buffer, beat count and framing, header fields, store
       write stream with its own pipeline stages
   * - classifier
     - Budget table read at {tenant, class}, deadline = class time + budget
   * - time base
     - ``now`` and the four class times, in ticks of 16 cycles
   * - link manager
     - Four link RAM banks, four free lists, allocation, append, walk, free
   * - descriptor store
     - Eight banks of two 256x128 macros, fixed write and read phases,
       read bank mux
   * - open-batch table
     - ``OPEN_SLOTS`` slots in flops, one-cycle match and update, closing,
       close arbiter
   * - batch order
     - Record macro and record free list, one head buffer and one heap per
       class
   * - issue
     - Class priority, engine choice, credit counters, batch streaming
   * - ring
     - Ring port on ``ring_clk``, two crossings, register nodes on ``clk``,
       status counters

4.1 Ingress and arrival pipeline
--------------------------------

A descriptor is two beats, beat 0 (``sq_last`` low) then beat 1
(``sq_last`` high). Beat 0 carries the header in its low 48 bits, and both
beats are stored whole. A beat with ``sq_last`` high where beat 0 is
expected is accepted and dropped. A beat with ``sq_last`` low where beat 1
is expected replaces the pending beat 0, which is dropped. Each such event
adds one to ``framing_errors``.

The ingress takes a descriptor index from the link manager before it
accepts beat 0. The budget table is read with the {tenant, class} of beat 0.
An arrival then takes the path below. Cycle 0 is the cycle in which beat 1
is held in the port flops.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Beat 1 in the port flops. The budget word is being read.
   * - 1
     - Deadline = class time + budget, with the class time of this cycle.
   * - 2
     - Key and deadline reach the open-batch table.
   * - 3
     - Match and slot update complete (join, open or wait).

The join therefore follows cycle 0 by 3 cycles, against a bound of 5. Every
slot computes its own next state from its own key compare and deadline
compare, so only the choice of a free slot and the hit index are global.
This keeps the match and update within one cycle.

4.2 Open-batch table
--------------------

Each slot is FREE, OPEN or CLOSING and holds a key, the head and tail
descriptor indices, a count of 1 to 8, the batch deadline (the earliest
member deadline) and the tail's own deadline. At most one OPEN slot holds a
given key, and a CLOSING slot never takes a join.

An arriving key is compared with every slot in one cycle. An OPEN hit joins
that slot, which raises its count, makes the arrival its tail and lowers the
batch deadline to the arrival's deadline if that is earlier. The join
writes the link RAM entry of the previous tail as {next = new index,
deadline = previous tail's deadline}. With no hit, the arrival opens the
lowest-index FREE slot. With no hit and no FREE slot, the arrival waits and
the ingress lowers ``sq_ready``.

A slot becomes CLOSING at the end of the cycle that makes it due, for one of
three reasons:

* Size. Its count reaches ``max_batch``.
* Deadline. Its batch deadline less its class time is at most the class's
  ``close_margin``, by signed 24-bit difference.
* Eviction. The reserve rule of section 6.3 selects it.

4.3 Batch order and issue
-------------------------

A granted close takes a record index, writes the record and enters the
ordering structure of its class (section 7). The issue unit takes the front
of the highest-priority class that can go (section 9) and streams the batch.
The issue pipeline is given below, with the decision in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Decision: class, engine, head descriptor and count from the head
       buffer.
   * - 1
     - Store read request for beat 0 of the head leaves the issue unit.
   * - 2
     - Address flop in the bank channel, macro read.
   * - 3
     - Read data captured in the bank channel.
   * - 4
     - Mux of the four banks of a row, registered in the middle band.
   * - 5
     - Mux of the two rows into the east port flops.
   * - 6
     - First beat on the issue port.

The decision to first beat takes 6 cycles, which is the bound. The link
manager walks the batch list ahead of the store reads, and the next
decision is made while the current batch streams, so consecutive batches
leave back to back.

4.4 Descriptor store phases
---------------------------

Descriptor ``d`` lives at word ``d[7:0]`` of bank pair ``d[9:8]``, beat 0 in
the even bank of the pair and beat 1 in the odd bank. Even banks are written
in even cycles and read in odd cycles, and odd banks the reverse. The
ingress and issue streams are aligned to these phases by a one-beat
register, so a write and a read never meet on a bank. Each stream moves one
beat per cycle, which is exactly one descriptor every two cycles.

5 Memories
==========

Every macro sits behind a wrapper module named for its use. The 34 macros
are listed below with their sizes from the kit's LEF files and the power
figures of the statement of work.

.. list-table::
   :header-rows: 1
   :widths: 22 7 20 19 16 8 8

   * - Use
     - Count
     - Kit macro
     - Wrapper
     - Size (um)
     - Ports
     - mW each
   * - Descriptor store
     - 16
     - ``fakeram_256x128``
     - ``sram_store_bank``
     - 16.72 x 84.0
     - 1RW
     - 3.0
   * - Link RAM
     - 4
     - ``fakeram7_256x34``
     - ``sram_link``
     - 8.93 x 42.0
     - 1RW
     - 1.2
   * - Closed-batch records
     - 1
     - ``fakeram_256x64``
     - ``sram_record``
     - 16.72 x 42.0
     - 1RW
     - 2.0
   * - Tenant budget table
     - 1
     - ``fakeram7_256x32``
     - ``sram_budget``
     - 8.36 x 42.0
     - 1RW
     - 1.2
   * - Heap levels 5, 6, 7
     - 12
     - ``fakeregfile_64x64``
     - ``sram_heap_level``
     - 8.36 x 28.0
     - 1R1W
     - 1.5

A store bank is two 256x128 macros side by side, 256 bits wide. The
macros' Liberty files are typical-only abstracts, with read data 218 ps
after the clock and 50 ps setup and hold. Every figure in this
specification that rests on them (macro paths, power and IR drop) is an
estimate, and sign-off derates the macros by 10%. All macro pins are on the
left edge on M4, and the macros obstruct M1 to M4. The kit's model of the
fakeregfile has the wrong ports, so the project writes its own simulation
model with the LEF's ports.

Read data of a 1RW macro is valid only in the cycle after the read and is
captured then. Word use by memory is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Word
   * - Budget table
     - Address {tenant[5:0], class[1:0]}. Bits [21:0] budget in ticks, bits
       [31:22] written and read as zero.
   * - Link RAM
     - Entry of ``d`` in bank ``d[9:8]``, word ``d[7:0]``: [33:24] next
       index, [23:0] the deadline of ``d``.
   * - Record
     - [9:0] head index, [12:10] count less one, [16:13] algorithm, [32:17]
       dictionary, [63:33] zero.
   * - Heap level
     - One sibling pair, two entries of {deadline 24, record 8}.

6 Time base and closing
=======================

6.1 Time and its wrap rule
--------------------------

``now`` is a 24-bit count of ticks of 16 ``clk`` cycles (14.54 ns), from 0
at reset. It wraps after 2^24 ticks (244 ms). Each class ``c`` has its own
24-bit class time ``t_c``, which stamps and closes that class's batches.
At each tick, ``t_c`` advances by 2 while it is behind ``now`` and by 1 when
it equals ``now``. It does not advance while the class holds a batch in its
head buffer or heap and ``t_c - front_c >= 2^22 - 2`` (signed), where
``front_c`` is the earliest deadline the class holds. Budgets are below
2^22 ticks (61 ms), because the budget field has 22 bits.

Deadlines are compared by their signed 24-bit difference, which gives the
true order of two values less than 2^23 ticks (122 ms) apart. The rule
above keeps every deadline held by a class within that distance, as
follows.

* A deadline is stamped as ``t_c + b`` with ``0 <= b < 2^22``, and ``t_c``
  never moves back, so every held deadline is below ``t_c + 2^22``.
* The stop test is made before each advance. ``t_c`` advances only while
  ``t_c - front_c <= 2^22 - 3`` and by at most 2, so
  ``t_c - front_c <= 2^22 - 1``. Every entry of the head buffer and heap
  is at or after ``front_c``, so each lies above ``t_c - 2^22``.
* Two held deadlines therefore differ by less than 2^23, and so does a
  deadline and ``t_c``. Every signed comparison of the heap, the head
  buffer and the close test is exact.

A class that is blocked for longer than 61 ms (by higher classes or by
missing credits) thus keeps its order. New arrivals of that class are
stamped from the stopped class time, and the class time catches up with
``now`` at one tick per tick once the front has left. A batch that is
CLOSING and waits for its grant is covered while it waits less than 2^21
ticks (30 ms). It waits longer only when every record is held by batches
whose engines return no credits for that time.

6.2 Close arbiter
-----------------

Many slots can become due in one tick, while the record port and the heap
take one close every two cycles. Due slots are therefore marked CLOSING and
granted one at a time by a round-robin arbiter over the CLOSING slots, at
most one grant every two cycles. A grant is given only when a record index
is free and the class's heap holds fewer than 255 entries. The grant frees
the slot, writes the tail's link entry {next unused, tail's own deadline},
writes the record and inserts the batch into its class. A close into a
class that cannot take it waits in its slot. Further arrivals then fill
the remaining slots, and the back-pressure reaches ``sq_ready``.

A join and a close cannot meet on one slot. A slot is marked CLOSING at the
end of the cycle that made it due and only CLOSING slots are granted, so an
arrival that matches a slot in the cycle in which it becomes due joins it,
and the batch closes with that member.

6.3 Eviction reserve
--------------------

If eviction waited for an arrival that finds no FREE slot, every new key
would wait for the marking, the grant and the release, and the rate would
fall to one descriptor every four cycles. A batch is therefore evicted
ahead of need. In each cycle in which the count of FREE slots is below the
reserve R and no evicted slot awaits its grant, the lowest-index OPEN slot
is marked CLOSING.

R is sized from the loop below. An arrival with a new key opens a slot in
cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Arrival opens a slot
     - t
   * - Lowered free count registered and seen, slot marked
     - t + 1
   * - Marked slot CLOSING, granted unless a grant was just given
     - t + 2 or t + 3
   * - Released slot FREE for the match
     - t + 4 at the latest

Because grants come every two cycles and the evicted slot is granted in the
cycle after its marking, one eviction completes every two cycles, which is
the arrival rate. Two more arrivals open slots during the loop, and the
free count in steady state settles at R - 1. ``sq_ready`` is a flop, so the
table must keep a FREE slot for the arrival in the match and one for the
arrival being accepted, which needs R - 1 >= 2. Hence R = 3. The RTL's
``EVICT_RESERVE`` parameter is 3, and the value is to be confirmed by the
open-batch table's unit test and the workload run with more groups than
slots. The reserve costs R slots of batching, so at ``OPEN_SLOTS = 16`` up
to 13 groups build at once.

6.4 Close margins
-----------------

The close margin of a class is the time that a due batch needs to leave the
block. It includes the drain of ``OPEN_SLOTS`` closes queued at once, the
way from grant to the last beat on the issue port, and one tick because the
class time can advance by 2.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - 64 slots
     - 80 slots
   * - Drain, one close every two cycles
     - 128 cycles
     - 160 cycles
   * - Record write and head buffer insert
     - 4 cycles
     - 4 cycles
   * - Batch streaming ahead of it, at most
     - 16 cycles
     - 16 cycles
   * - Decision to first beat
     - 6 cycles
     - 6 cycles
   * - First to last beat of eight descriptors
     - 15 cycles
     - 15 cycles
   * - Total
     - 169 cycles, 11 ticks
     - 201 cycles, 13 ticks
   * - With the tick of a double advance
     - 12 ticks
     - 14 ticks

The reset margin of 16 ticks (233 ns) covers every ``OPEN_SLOTS`` in the
accepted range. The margin protects the close itself. A batch that waits
behind higher classes or for credits can still leave after its deadline.

7 Records, heads and heaps
==========================

7.1 Records
-----------

A record is written once, at the close, and read at most once, when its
batch moves from the heap into the head buffer. A batch that enters the
head buffer directly carries its record from the close itself. Record
indices come from a free list of 256 in flops, and an index is freed when
its batch is taken by the issue decision. The record macro alternates write
cycles and read cycles.

The worst case is a stream of one-member batches at the full rate. It gives
one close and one issue every two cycles, so one write and at most one read
every two cycles, which exactly fills the alternating port. The two-tenant
pattern with very different budgets, in which every close displaces the
front, costs no more, because a displaced front keeps its record in the
head buffer.

7.2 Head buffers
----------------

Each class has a sorted head buffer of four entries in flops, ahead of its
heap. An entry holds {deadline, record index, record}. Every buffer entry
is at or before every heap entry. A close enters the buffer when its
deadline is before the buffer's last entry, or when the buffer is not full
and the heap is empty. A full buffer then passes its last entry to the
heap. Any other close goes to the heap. While the buffer is not full and
the heap is not empty, the heap root is popped into the buffer with its
record read from the macro.

The buffers let one-member batches leave at the full rate. Without them the
decision would wait for a heap pop and a record read after every batch,
about four cycles for a batch that streams in two. With them the decision
reads the buffer front in flops. A refill takes at most 4 cycles from the
pop to the entry in the buffer (root in level 0 flops, wait for a read
cycle, macro read, buffer write), during which two entries leave at the
full rate. Three entries cover that, and the fourth absorbs the close that
enters the buffer in the same window.

7.3 Heaps
---------

Each class has a heap of 255 entries of {deadline 24, record index 8}.
Levels 0 to 4 (31 entries) are flops. Levels 5, 6 and 7 are one 64x64 macro
each, and a word holds a sibling pair, so one read returns both children.
The heap operations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Action
   * - Insert
     - Follows the path from the root to position n + 1, given by the
       occupancy count in flops. Each level keeps the earlier of its entry
       and the carried entry and carries the later one down.
   * - Pop
     - Removes the root. The last entry moves to the root and sinks, each
       level swapping with the earlier child.
   * - Replace
     - A waiting insert and a pop in the same start slot. The new entry
       takes the root and sinks, and the count is unchanged.

A heap starts at most one operation every two cycles, and every operation
moves down one level every cycle. An operation started in cycle ``s`` works
on level ``k`` in cycle ``s + k``. The next one works on level ``k`` in
cycle ``s + k + 2``, after the earlier one has written it. Its read of
level ``k + 1`` falls in the same cycle as the earlier operation's write of
that level, and each level forwards its write data to a read of the same
word in that cycle. With starts two cycles apart and two cycles per level,
the later operation would read a level before the earlier one filled it.

Each level compares 24-bit deadlines on macro read data within one cycle.
The estimated budget of that path at SS is given below. It rests on the
typical-only macro model.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path from level clock to next level address
     - ps
   * - Macro read data, 218 ps plus 10%
     - 240
   * - Wire to the heap channel
     - 30
   * - 24-bit compare of the two children and the carried entry
     - 250
   * - Select and next address
     - 120
   * - Macro address setup, 50 ps plus 10%
     - 55
   * - Setup uncertainty
     - 27
   * - Total, against 909
     - 722

A sibling word can hold one entry beyond the occupancy count. The level
ignores it by the count, so unwritten data never reaches a compare.

A close into class ``c`` waits while heap ``c`` holds 255 entries. With the
head buffers holding four, the 256 records run out before one heap can fill,
so in practice the record free list makes the wait. Both waits act through
the close arbiter.

8 Link RAM and descriptor schedule
==================================

8.1 Accesses
------------

The link RAM has four banks, one per bank pair, and bank ``d[9:8]`` holds
the entry of ``d``. Each bank keeps its own free list (head, tail and count
in flops). The macro has no write mask, so each slot keeps its tail's own
deadline and every entry is written once as a whole word. A descriptor
costs the link RAM the four accesses below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Access
     - Kind
     - Bank
   * - Allocation
     - read
     - chosen, outside the walk and write banks of the window
   * - Entry
     - write
     - previous tail's bank at a join, the tail's own bank at a close
   * - Walk
     - read
     - bank of the next member, fixed by the list
   * - Free
     - write
     - bank of the freed descriptor, queued

8.2 Bank windows and worst case
-------------------------------

At one descriptor in and one out every two cycles, a two-cycle window
carries four link accesses, against eight bank cycles. The walk, the entry
write and the free have fixed banks, and the allocation takes a bank that
neither the walk nor the entry write uses. Consecutive members of a batch
therefore lie in different banks. A bank is full in a window only when the
walk and the entry write both fall on it. The allocation never meets that
bank, because it has at least two other banks to choose from.

The free and the append are the accesses that can wait. Appends (entry
writes at a join) wait in a queue of four, and frees in a queue of 16, the
RTL's ``APPEND_DEPTH`` and ``FREE_DEPTH``. On each bank the walk goes
first, then the close's entry write, the append, the free and the
allocation. A queued access is refused in a window only when its bank is
already taken by the walk and the close, or by the walk and an append. A
refused window adds one entry to a queue, and any window with a spare cycle
in the entry's bank removes it, so a queue grows only during a run of
windows in which the walk and the entry writes share the bank of every
queued entry. Such a run needs batches of one in one bank and joins to
tails in the same bank, and it must last 16 windows to fill the free
queue. Only then does the walk wait. The sustained workload includes that
pattern.

Allocation can also wait when both banks that are free to it have empty
free lists. That needs more than 512 descriptors in flight in those two
banks, so it occurs only when the store is more than half full.

9 Issue, engines and credits
============================

Class 0 has the highest priority. At a decision, class ``c`` can go when
its head buffer's front batch (count ``n``, algorithm ``a``) has an
eligible engine. The capable engines are the bits of ``cap_mask[a]``. When
``cap_mask[a]`` is zero, the batch goes to ``default_engine`` and
``no_engine_batches`` counts it. Engine ``e`` is eligible when
``outstanding[e] + n <= credit_limit[e]`` or when ``outstanding[e]`` is
zero. The decision takes the highest-priority class that can go, and among
its eligible engines the first after the engine of the previous decision.
A class that cannot go does not block the others.

The credit count ``outstanding[e]`` rises by ``n`` at the decision and
falls by one for each cycle with ``crd_return[e]`` high. At integration
each engine's input queue holds at least eight descriptors, so a batch
always fits an empty queue, and at least as many as its credit limit (16
at reset). A batch therefore never hangs on a lowered limit or a limit
below ``max_batch``, and the masks and limits can be changed at any time.

A batch leaves as contiguous descriptors, two beats each, on consecutive
cycles. ``iss_engine`` and ``iss_class`` are constant over the batch,
``iss_deadline`` carries each descriptor's own deadline from the link RAM,
and ``iss_batch_end`` marks the last beat.

10 Register ring
================

The ring loads the budget table, capability masks, default engine, credit
limits, close margins and maximum batch size, and reads the status
counters. A frame of 64 bits (write flag, served flag, 16-bit address,
32-bit data) enters on ``ring_in`` and crosses into ``clk``. It passes
every register node in order, and the node that owns the address serves
it. It then returns on ``ring_out`` through the second crossing. Frames
therefore return in order, and a frame that no node owns returns
unchanged. The interface specification gives the frame format and the
register map with its reset values, sections 5.1 and 5.2. The register
groups are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Addresses
     - Group
   * - 0x0000-0x00FF
     - Budget table, one word per {tenant, class}, in the budget macro
   * - 0x0100-0x0124
     - Configuration flops: capability masks, default engine, credit
       limits, close margins, maximum batch size
   * - 0x0200-0x0207
     - Status counters and ``now``, read only

Budget table accesses use the classifier's idle cycles. The classifier
reads the table at most once every two cycles, so a ring access waits at
most one cycle. Loading all 256 budget words takes about 1,410 ``clk``
cycles, so the sweep's default budget is what the first descriptors after
reset see.

11 Scan
=======

Sixteen balanced scan chains cover the ``clk`` domain and one covers the
``ring_clk`` domain, so no chain crosses a clock. An estimated 20,000
``clk`` flops (the open-batch slots hold about 6,100 of them, the heap flop
levels about 4,000) give chains of about 1,250 flops, which shift in
12.5 us at 100 MHz. The ``ring_clk`` chain is much shorter. Flops are
swapped for scan flops after the floorplan and stitched by location after
the first global placement.

No chain ends on a synchronizer's first stage, because the last flop of a
chain drives ``scan_out`` and a first stage samples an asynchronous signal.
Every clock gate takes ``scan_en`` on its test enable, so every flop shifts
in ``shift`` mode. A scan shift simulation passes a pattern through every
chain.

12 Floorplan
============

12.1 Size
---------

Utilization is the area of standard cells and macros over the core area,
taken from the scan-inserted netlist. The macro area follows from the LEF
sizes, and the cell area is an estimate until synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - 16 store macros, 16.72 x 84.0
     - 22,472
   * - 4 link macros, 8.93 x 42.0
     - 1,500
   * - Record macro, 16.72 x 42.0
     - 702
   * - Budget macro, 8.36 x 42.0
     - 351
   * - 12 heap level macros, 8.36 x 28.0
     - 2,809
   * - Macros
     - 27,834
   * - Standard cells, about 82,000, estimate
     - 12,400
   * - Total
     - 40,234
   * - Core at 62%
     - 64,900

At 4:3 the core is then 294 by 221 um. The rows of macros set the final
size. Two macro rows of 84 um and a middle band of 54 um give a height of
222 um, and 4:3 gives 296 um. The core is 296 by 222 um (65,712 um2, 61%
at the estimated cell area). The outline is fixed from the measured area at
RTL freeze.

12.2 Regions
------------

The floorplan follows the data flow from west to east. Its regions are
listed below. Coordinates are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Place (x, y in um)
     - Contents
   * - West zone
     - x 0 to 43, full height
     - Ingress flops at the edge, skid buffer, classifier, budget macro
   * - South macro row
     - x 43 to 273, y 0 to 84
     - Four store banks, then the heap column pair of classes 2 and 3
   * - North macro row
     - x 43 to 273, y 138 to 222
     - Four store banks, then the heap column pair of classes 0 and 1
   * - Middle band
     - full width, y 84 to 138
     - Open-batch table (west), link macros and link manager (centre),
       record macro, batch order and issue logic (east), store write and
       read buses
   * - East strip
     - x 273 to 296, full height
     - Issue and credit port flops

A store bank is its two 256x128 macros mirrored to face a 16 um channel,
which holds the bank's address, write data and read capture flops. A bank
is 49.44 um wide (2 x 16.72 + 16), and the four banks of a row take
197.8 um. Adjacent banks abut back to back, where neither has pins. A heap
column is the three level macros of one class stacked to 84 um, and two
columns face a 15 um channel, 31.7 um wide in all. Each heap's level logic
sits in that channel beside its macros.

In the middle band the four link macros form two facing pairs, each 32.9 um
wide with a 15 um channel. The 42 um macros of the band leave 6 um above
and below, which is a placement keep-out. Channels and strips beside macros
that hold cells are at least 15 um wide, because ASAP7 rows under 14 um get
no taps. Macros keep their LEF orientation or its mirror about the
vertical axis, so their pins stay on M4.

12.3 Pins
---------

Pins are placed by edge as listed below. West and east pins use the
horizontal layers M4 and M6, and south pins the vertical layers M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Spacing
   * - West
     - ingress
     - 259
     - 0.86 um over 222 um
   * - East
     - issue and credit
     - 296
     - 0.75 um over 222 um
   * - South
     - ring (132), clocks and resets (4), scan (35)
     - 171
     - 1.7 um over 296 um

The ring pins sit on the south edge of the west zone. ``clk`` and ``rst_n``
sit at the mouth of the channel of the third south bank (x near 167 um), so
the clock enters between the banks it drives. ``ring_clk`` and
``ring_rst_n`` sit beside the ring pins, and the scan pins are spread along
the south edge.

13 Power grid
=============

Followpin rails on M1 and M2 are joined by via stacks to a mesh on M8 and
M9. M5 straps over the macros reach their M4 supply pins. No signal is
routed above M7. The block is fed through bump pads of about 16 um on a
50 um pitch for each rail. The pad grid is aligned so that a VDD and a VSS
pad sit over each heap column pair, where the power density is highest.
M8 and M9 straps of each rail run at about 8 um pitch, so each pad covers
two straps of its own rail. Sign-off takes several points on the M9 straps
under each pad as sources, not one point a bump.

The power estimate and the IR budget follow. The macro figures are the
statement of work's, and the logic figure is an estimate until the
workload's activity is measured.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - mW
   * - Store, 16 x 3.0
     - 48.0
   * - Records, 1 x 2.0
     - 2.0
   * - Budget table, 1 x 1.2
     - 1.2
   * - Link RAM, 4 x 1.2
     - 4.8
   * - Heap levels, 12 x 1.5
     - 18.0
   * - Macros
     - 74.0
   * - Logic and clock, estimate
     - 41.0
   * - Total, estimate
     - 115.0

At 0.7 V the 2% limit allows 14 mV on each rail. The block draws about
164 mA at 1.75 W/mm2 on average over the core. A heap column pair holds
9.0 mW over 2,660 um2 (31.7 x 84 um), about 3.4 W/mm2, which is why it gets
its own pads. With about 24 pads per rail over the core, each carries about
7 mA. The drop is recomputed from the workload's measured power at every
full run. In a hierarchy the 2% would be shared between the levels, since
their drops add, but this block is one level.

14 Clock tree
=============

``clk`` has one tree from its south pin. The tree drives the macros' clock
pins from the register tree rather than from a separate macro tree, so
that macros and their capture flops stay within the skew limit of the port
registers. Clock gates sit behind the ``cg_wrap`` wrapper and gate the
store read capture, the slot registers, the heap flop levels and the ring
tables. ``ring_clk`` has a small tree in the south-west, next to the ring
pins, which drives the ring port and the ring side of both crossings.

15 Cell list and threshold voltage
==================================

A build script derives the approved Liberty from the kit's R, L and SL
libraries by removal only. It removes every logic cell below x1 drive
(names with xp33, xp5 and xp67), every SLVT flop, latch and clock gate, and
every AOI or OAI cell with a three-input group (AOI31, AOI311, AOI32, AOI33
and the like, with OAI alike). Physical cells without a signal pin (tap,
filler, decap) are kept. The kit's decks apply unchanged.

RVT and LVT cells are unrestricted. SLVT logic cells stay, at most 28% of
the standard-cell instances other than tap, filler and decap. A check
script lists every instance of the final netlist outside the approved list
and reports the SLVT share. Flops are RVT or LVT, so the one-cycle match
loop and the heap compare must close with LVT flops and the remaining
complex gates.

16 Implementation flow
======================

The flow is driven by make, with one script per stage. Each stage saves a
DEF checkpoint that the next one reads. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Work
   * - Cell list
     - Approved Liberty and LEF by removal
   * - Synthesis
     - RTL to netlist on the approved cells, ``OPEN_SLOTS`` set
   * - Floorplan
     - Outline, macros, pins and taps, placed by query
   * - Power grid
     - Followpins, M5 macro straps, M8 and M9 mesh
   * - Scan flop swap
     - Flops to scan flops
   * - Global placement
     - Placement with the macros fixed
   * - Scan stitch
     - 17 chains by location
   * - Detailed placement
     - Legal placement
   * - Clock tree
     - ``clk`` and ``ring_clk`` trees, macros on the register tree
   * - Routing
     - Global and detailed, M1 to M7
   * - ECO
     - Timing and DRC repair on the routed database
   * - Finishing
     - Fill, GDS merge
   * - Hand-off
     - GDS, LEF, Liberty, netlist, SPEF, SDC

17 Verification
===============

The reference model in ``model/`` implements the rules of this
specification at the level of transactions, in windows of two cycles. It
gives the expected batches, their order within a class (ties are free) and
the credit rules, and it generates the directed cases in ``tests/cases/``.
The self-checking testbench is written from this specification and scores
every run against the model's rules. The latency bounds of sections 4.1 and
4.3 are assertions in the RTL.

The sustained workload offers a descriptor every two cycles and returns
credits promptly. It reports each throughput figure as the cycles between
the first and last descriptor of a steady window divided by the descriptors
less one, and it gives the activity for power. It runs at 16, 64 and 80
slots and includes more groups than slots.
