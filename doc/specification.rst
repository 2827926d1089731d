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
     - ``OPEN_SLOTS``, 16 by default, 16 to 80 accepted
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

The plan set 64 open-batch slots. Trial synthesis at 64 slots came out a
third above the planned size of about 82,000 cells, and the open-batch
table is the only unit whose size follows the parameter. ``OPEN_SLOTS`` is
therefore 16 by default, the count that comes nearest the planned size
(run record "R01 Trial synthesis and the open-slot count"). The throughput
does not depend on the count, because the eviction reserve of section 6.3
keeps FREE slots ahead of new keys. The count only limits how many key
groups build batches at once.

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
skid buffer behind the port flops takes the beats that are already in
flight when ready falls (section 4.1). The issue and credit ports leave 499 ps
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
synchronizer in its own domain (``u_reset_sync`` at the top for ``rst_n``,
``u_ring_reset_sync`` in the ring unit for ``ring_rst_n``). The
synchronized reset is released on a clock edge and resets every register of
its domain synchronously, because no ASAP7 scan flop has an asynchronous
reset. The clock must run during reset, and a reset pulse must be long
enough for its synchronizer to sample it (interface specification,
section 6). The clock-gate wrapper ORs its domain's synchronized reset into the enable, so
a register behind a closed gate is reset too.

An initialization sweep writes every budget table word with the default
budget of 1,024 ticks and rebuilds the four free lists in the link RAM. It
is active while ``rst_n`` is held and runs for 256 cycles after the
release inside the block, and then ``init_done`` rises. No memory
word is read before it has been written since reset, and no port accepts a
transfer before ``init_done``.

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
     - Every outstanding count restarts at 0. ``crd_return`` passes through
       its port flops and is ignored until ``init_done``.
   * - Ports
     - ``sq_ready``, ``iss_valid``, ``ring_in_ready`` and ``ring_out_valid``
       are low until the sweep ends.
   * - Ring FIFOs
     - Both halves of both FIFOs are cleared (section 3.3). Frames in
       flight are lost.

The engines and the fetch unit share ``rst_n`` at integration. A reset
therefore also empties every engine's input queue and restarts the fetch
unit's stream at a descriptor boundary. A beat held on the ingress port
across the end of reset is accepted in the first cycle that ``sq_ready``
rises. If that beat has ``sq_last`` high, it is dropped by the framing rule
at the port flops (section 4.1), so the block never takes payload for a
header.

A reset of ``ring_rst_n`` alone has the following effect.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Effect of ``ring_rst_n`` alone
   * - Ring port and FIFOs
     - Cleared on both sides. Frames in flight are lost and get no response
       (section 3.3).
   * - Ring registers and budgets
     - Kept. Dispatching goes on with the configuration it has.
   * - Ports
     - ``ring_in_ready`` and ``ring_out_valid`` stay low until both domains
       are out of reset and the ``clk`` side's sweep has ended.
   * - Ingress, issue, credits
     - Unaffected.

3.3 Ring crossing across resets
-------------------------------

Each ring FIFO has one half in each domain, so a reset of either domain
must stop and clear both halves. Each domain keeps an up flag. The ring
side's flag (``ring_up``) is high while ``ring_rst_n`` is released, and the
``clk`` side's flag (``clk_up``) is high while ``rst_n`` is released and
``init_done`` is high. Each flag crosses to the other domain through a
two-flop synchronizer (``u_ring_up_sync`` on ``clk``, ``u_clk_up_sync`` on
``ring_clk``). A side moves frames only while its own flag and the other
side's synchronized flag are both high. It clears its FIFO halves while
the other side's flag is low.

A side entering reset lowers its flag first and clears its own FIFO
pointers later, two cycles later on the ``clk`` side and one cycle later on
the ``ring_clk`` side. The other side sees the flag fall and freezes before
any pointer jump can reach it, and it clears its own halves after that.
``ring_in_ready`` and ``ring_out_valid`` stay low until both flags are up.

The plan carried each raw reset pin into the other domain through a second
reset synchronizer instead. The two synchronizers of one pin act at
different times, about 3 ns after the pin edge on ``clk`` and 10 to 15 ns
after it on ``ring_clk``. In that gap one side ran on while the other had
cleared its pointers, and stale frames left on ``ring_out`` (design review,
rows DR-1 and F-6). With the up flags the freeze always comes before the clear,
whatever the two clocks' phases.

Frames in flight at a ``ring_rst_n`` get no response. A write among them
may or may not take effect, depending on whether it reached its register
before the ``clk`` side froze. A node in the middle of a budget table
access finishes the access and then drops the frame, so the budget macro
never sees half an access.

3.4 Modes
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
beats are stored whole.

Every ``sq_`` input goes straight into a port flop at the west edge.
Framing is decided at the port flops, beat by beat in the order of the
pins, with the rules of the interface specification, section 3. A dropped
beat never takes a descriptor index. A stray beat 1 is dropped at the port
flops. A beat 0 is known to be dropped only when the next beat arrives, so
it can already have been written to the store in its phase. The beat 0
that replaces it then waits for the next beat 0 phase, which can delay the
beats behind it by one cycle, within the join bound.

The skid buffer behind the port flops holds three beats. Two entries take
the beats that can still arrive after ready falls, because ``sq_ready`` is
registered. The third holds a beat for one cycle until its bank phase
(section 4.4). ``sq_ready`` for the next cycle is high when ``init_done``
is high and the buffer's count in the next cycle, plus one while
``sq_ready`` is high now, is at most 2. A beat 0 at the head of the buffer
takes a descriptor index from the link manager before it leaves.

The deadline of a descriptor is ``t_c + budget`` modulo 2^24. ``t_c`` is the
class time of the descriptor's class in cycle 0, the cycle in which beat 1
is held in the port flops. That time is captured there and travels with
beat 1 through the skid buffer, so back-pressure after cycle 0 does not
change the deadline. The budget is read at {tenant, class} when beat 0
leaves the skid buffer, and the read data is registered. Section 10 gives
the budget that a descriptor sees when a ring write meets its read.

An arrival then takes the path below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Beat 1 in the port flops. The class time is captured.
   * - 1
     - Deadline computed into the classifier's arrival queue.
   * - 2
     - Arrival offered to the open-batch table and registered there.
       Match.
   * - 3
     - Slot update complete (join or open).

The table above holds when beat 1 arrives in its own bank phase with
nothing queued ahead of it. The other alignments take longer, as listed
below, and the bound is 5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Alignment of the arrival
     - Join in cycle
   * - Beat 1 in its bank phase, nothing queued ahead
     - 3
   * - Beat 1 out of its bank phase, held one cycle in the skid buffer
     - 4
   * - Its own beat 0 still waiting for its phase, or two beats queued
       ahead
     - 5

The bound applies to an uncontended arrival. An arrival is uncontended
when, from the transfer of its beat 1 until the table accepts it, the
table takes every arrival offered to it, the store write path stays ready,
and no beat 0 at the head of the skid buffer waits for a descriptor index.
An RTL assertion in the top level checks the bound under exactly these
conditions.

Every slot computes its own next state from its own key compare and
deadline compare, so only the choice of a free slot and the hit index are
global. This keeps the match and update within one cycle.

4.2 Open-batch table
--------------------

Each slot is FREE, OPEN or CLOSING and holds a key, the head and tail
descriptor indices, a count of 1 to 8, the batch deadline (the earliest
member deadline) and the tail's own deadline. At most one OPEN slot holds a
given key, and a CLOSING slot never takes a join.

The arrival is registered at the table and its 22-bit key is compared flat
with every slot in one cycle. A slot matches only while it is OPEN and its
count is below ``max_batch``. An OPEN hit joins that slot, which raises its
count and makes the arrival its tail. The join writes the link RAM entry
of the previous tail as {next = new index, deadline = previous tail's
deadline}. In the same cycle the lowest-index FREE slot loads the
arrival's fields whether or not another slot matches, and the hit decides
which of the two keeps the arrival. The load therefore never waits for the
compare.

``arr_ready`` is a flop. It is high while the count of FREE slots exceeds
the arrivals already accepted and not yet placed, so an accepted arrival
always finds a slot. An arrival whose key matches an OPEN slot also waits
while no slot is left FREE for it. The wait reaches ``sq_ready`` through
the classifier and the skid buffer.

A slot becomes CLOSING for one of three reasons:

* Size. Its count reaches ``max_batch``. The slot takes no further join,
  and it is CLOSING at the end of that cycle.
* Deadline. Its batch deadline less its class time is at most the class's
  ``close_margin``, by signed 24-bit difference. A member's deadline enters
  the batch deadline in the cycle after its join, and the due flag is
  registered. A batch made due by a join therefore becomes CLOSING up to
  three cycles after that join, and it can take joins until then.
* Eviction. The reserve rule of section 6.3 selects it.

4.3 Batch order and issue
-------------------------

A granted close takes a record index, writes the record and enters the
ordering structure of its class (section 7). The issue unit takes the front
of the highest-priority class that can go (section 9) and streams the
batch. The store takes a read of beat ``b`` only in cycles of phase ``b``
(section 4.4), so decisions are made in odd cycles only, and every beat 0
read and every walk read falls in an even cycle. The issue pipeline is
given below, with the decision in cycle 0 and a batch of ``n``
descriptors.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0 (odd)
     - Decision, registered. Class, engine, head descriptor, count and
       record index come from the class fronts.
   * - 1
     - Pop to the batch order, naming class and record index. Link read of
       the head entry. Store read of beat 0 of the head. The engine's
       outstanding count rises by ``n``.
   * - 2
     - Store read of beat 1 of the head. The link registers the head's next
       pointer and deadline.
   * - 1 + 2j
     - For member ``j`` of the batch (1 to ``n`` - 1): walk read and beat 0
       store read of member ``j``, deadline of member ``j`` - 1 captured,
       member ``j`` - 1 freed. Beat 1 is read in the cycle after.
   * - 5
     - Store data of the head's beat 0 back (section 4.4), into the east
       flops.
   * - 6
     - First beat on the issue port. Beat ``b`` of member ``j`` leaves in
       cycle 6 + 2j + b.
   * - 2n
     - Last store read of the batch. The next decision can be made here.

The decision to first beat takes exactly 6 cycles, which is the bound, and
an RTL assertion checks it for every batch. The next decision falls in the
cycle of the last store read, so consecutive batches, one-member batches
included, leave back to back.

The pop names the record index that the decision saw. Between the
decision and the pop, a close with an earlier deadline can be placed ahead
of the front in the head buffer, which moves the decided batch to the
second entry. The head buffer removes its first entry if the index
matches, and otherwise the second, the only other place the decided batch
can be.

A class holds back the classes below it while its front is busy, that is,
while it holds a batch but its front is not valid yet, for example for
about three cycles while a refilled front's record is read. The decision
then waits instead of taking a lower class. A close
still being written into an empty class is not yet a front and does not
make the class busy.

4.4 Descriptor store phases and latency
---------------------------------------

Descriptor ``d`` lives at word ``d[7:0]`` of bank pair ``d[9:8]``, beat 0 in
the even bank of the pair and beat 1 in the odd bank. Even banks are written
in even cycles and read in odd cycles at their macro pins, and odd banks
the reverse, so a write and a read never meet on a bank. Each stream moves
one beat per cycle, which is exactly one descriptor every two cycles.

The ingress sends beat ``b`` in a cycle of phase ``b``, using the skid
buffer entry that holds a beat for a cycle. The write stream has two
register stages between the ingress output register and the macro pins, a
midway register in the store and each bank's own register, so the write
reaches the macro in the same phase.

A read request for beat ``b`` is made in a cycle of phase ``b`` and returns
its data a fixed 4 cycles later (``STORE_LATENCY``), as listed below. A
read must come at least 2 cycles after the same beat left the ingress.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - t
     - ``st_rd_valid`` with ``st_rd_index``, ``st_rd_beat`` = phase of t
   * - t + 1
     - Address in the bank channel, macro read
   * - t + 2
     - Read data captured in the bank channel
   * - t + 3
     - Row registers, each an AND-OR of its four banks (0 to 3, 4 to 7)
   * - t + 4
     - ``st_rd_data``, the two row registers ORed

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

The stop test is registered one cycle before each tick. A ring write to
``now`` (register 0x0207) loads ``now`` and every class time in the next
cycle, takes precedence over a tick in that cycle and clears the stop. It
lets a test reach the 24-bit wrap in a short run. Its outcome at the ports,
and the rule that it is written only while the block holds no descriptor,
are given in the interface specification, section 5.2.

6.2 Close arbiter
-----------------

Many slots can become due in one tick, while the record port and the heap
take one close every two cycles. Due slots are therefore marked CLOSING and
granted one at a time by a round-robin arbiter over the CLOSING slots,
starting from the slot after the last grant. The arbiter grants at most
once every two cycles, and only into an empty or draining output register.
A slot's request is gated by ``close_ok`` of its class, which the batch
order raises while a record index is free and the class can take an
insert. A granted slot is FREE in the next cycle. The close writes the
tail's link entry {next unused, tail's own deadline}, writes the record
and inserts the batch into its class. A close into a class that cannot
take it waits in its slot. Further arrivals then fill the remaining slots,
and the back-pressure reaches ``sq_ready``.

A join and a close cannot meet on one slot, because only CLOSING slots are
granted and a CLOSING slot takes no join. A batch made due by a join can
take joins until it is marked (section 4.2), and it closes with them.

6.3 Eviction reserve
--------------------

If eviction waited for an arrival that finds no FREE slot, every new key
would wait for the marking, the grant and the release, and the rate would
fall to one descriptor every three or four cycles. A batch is therefore
evicted ahead of need. In each cycle in which the count of FREE slots is
below the reserve R (``EVICT_RESERVE``) and no evicted slot is still
CLOSING, one OPEN slot is marked CLOSING. The victim is the first OPEN slot
after the previous victim, in rotation. An arrival opens the lowest-index
FREE slot, which is usually the one just released, so a fixed lowest-index
victim would evict the batch that the last arrival had just opened. The
closed batches would then be batches of one, and at 16 slots their backlog
held all 256 records and stopped the ingress. With the rotating victim the
workload holds at most 223 of the records.

R is sized from the loop below, in which an arrival with a new key opens a
slot in cycle ``t`` and new keys keep arriving every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Arrival opens a slot
     - t
   * - Lowered free count seen, next OPEN slot in rotation marked
     - t + 1
   * - Marked slot CLOSING and requesting
     - t + 2
   * - Grant, or one cycle later when the arbiter has just granted
     - t + 2 or t + 3
   * - Released slot FREE for the match
     - t + 4 at the latest

The derivation follows from the loop.

#. One eviction completes every two cycles, which is the arrival rate, so
   the free count does not drift once the loop runs. The next eviction is
   marked in the cycle after each grant, and a grant can be held a cycle by
   the grant pacing or by the record port's write cycle.
#. Two more arrivals open slots while one eviction goes round the loop, so
   the free count in steady state settles at R - 1. When grants and
   openings fall in cycles of opposite parity, it alternates between R - 1
   and R - 2, and the lower value comes only in the cycle after an accept,
   in which no arrival can follow at one arrival every two cycles.
#. ``arr_ready`` is a flop (section 4.2), so the table needs a FREE slot
   for the arrival in the match and one for the arrival being accepted,
   which needs R - 1 >= 2.
#. Hence R = 3.

The measured rate with a new key at every arrival is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - R
     - Cycles per arrival
   * - 2
     - 2.5
   * - 3
     - 2.000

``EVICT_RESERVE`` is 3, and the RTL refuses a smaller value. The reserve
costs R slots of batching, so at the default of 16 slots up to 13 groups
build at once.

6.4 Close margins
-----------------

The close margin of a class is the time that a due batch needs to leave the
block with at most one batch streaming ahead of it. It includes the late
marking of a due batch, the drain of ``OPEN_SLOTS`` closes queued at once,
the way from grant to the last beat on the issue port, and one tick because
the class time can advance by 2.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - 16 slots
     - 80 slots
   * - Due flag registered and slot marked, at most
     - 3 cycles
     - 3 cycles
   * - Drain, one close every two cycles
     - 32 cycles
     - 160 cycles
   * - Record write and head buffer insert
     - 4 cycles
     - 4 cycles
   * - Batch streaming ahead of it, at most
     - 16 cycles
     - 16 cycles
   * - Wait for an odd decision cycle
     - 1 cycle
     - 1 cycle
   * - Decision to first beat
     - 6 cycles
     - 6 cycles
   * - First to last beat of eight descriptors
     - 15 cycles
     - 15 cycles
   * - Total
     - 77 cycles, 5 ticks
     - 205 cycles, 13 ticks
   * - With the tick of a double advance
     - 6 ticks
     - 14 ticks

The reset margin of 16 ticks (233 ns) covers every ``OPEN_SLOTS`` in the
accepted range. A batch behind other due batches of its class, behind
higher classes or waiting for credits can leave after its deadline.

7 Records, heads and heaps
==========================

7.1 Records
-----------

A record is written once, at the close, and read at most once, when its
batch moves from the heap into the head buffer. A batch that enters the
head buffer directly carries its record from the close itself. The record
macro alternates write cycles and read cycles. A close is accepted in a
read cycle, and its record is written and the batch placed in the next
cycle, a write cycle.

Record indices come from a 256-bit bitmap in flops, which keeps one free
index ready so that a close takes it at once. An index is freed at the
issue pop, by the record index that the pop names (section 4.3).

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
is at or before every heap entry. A close goes into the buffer ahead of the
first entry with a later deadline, or at the end while the heap is empty,
and a full buffer then passes its last entry to the heap. Any other close
goes to the heap.

An entry bound for the heap, a close or a displaced last entry, waits in a
one-entry register. It is written only in close cycles and taken by the
next heap start, which is always the following cycle. When the buffer held
fewer than four entries and the heap side is not empty, the heap start
also pops the root into the end of the buffer, and an insert and a refill
in one start merge into a replace. The refilled entry's record is read
from the macro in a later read cycle and matched by record index, so an
entry that has moved in the buffer meanwhile still gets its record. The
front is not valid while its record is read, about three cycles, and the
issue decision treats the class as busy then (section 4.3).

The buffers let one-member batches leave at the full rate. Without them the
decision would wait for a heap pop and a record read after every batch,
about four cycles for a batch that streams in two. With them the decision
reads the buffer front in flops. A refill takes about four cycles from the
heap start to the record in the buffer, during which two entries leave at
the full rate. Three entries cover that, and the fourth absorbs the close
that enters the buffer in the same window.

7.3 Heaps
---------

Each class has a heap of 255 entries of {deadline 24, record index 8}.
Levels 0 to 4 (31 entries) are flops. Levels 5, 6 and 7 are one 64x64 macro
each, and a word holds a sibling pair, so one read returns both children.
Each node's two subtree counts are kept in flops. The heap operations are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Operation
     - Action
   * - Insert
     - Walks down from the root. Each node keeps the earlier of its entry
       and the carried entry and carries the later one on. The walk goes
       to the right child only when the right subtree holds fewer entries
       than the left, and an empty node takes the carried entry.
   * - Pop
     - Removes the root. The hole moves down, and at each level the earlier
       child moves up into it.
   * - Replace
     - A waiting insert and a refill pop in one start. The new entry takes
       the root and sinks while a child is earlier, and the count is
       unchanged. A new entry that is not after the root leaves the heap
       unchanged and is returned as the popped entry.

A heap starts operations only in read cycles of the record macro, so at
most one every two cycles, and every operation moves down one level every
cycle. An operation started in cycle ``t`` writes level ``L`` in cycle
``t + L``, and in the same cycle it reads what it needs next: the sibling
pair below for a pop or a replace, or its own next node for an insert. The
flop levels register their read address, so that they behave like the
macro levels. The next operation reaches level ``L`` in cycle ``t + L + 2``,
after the earlier one has written it. A read of a word in the cycle in
which the same word is written gets the write data from the level's
forwarding register. With starts two cycles apart and two cycles per
level, the later operation would read a level before the earlier one
filled it.

For example, a heap holds root 10 with children 20 and 40, and 20 has
children 30 and 50. Pops started two cycles apart return 10, 20 and 30.
The heap unit test runs this case.

A child's presence is taken from its subtree count, so unwritten data
never reaches a compare. Each level compares 24-bit deadlines on macro read
data within one cycle. The plan's budget of that path at SS is given
below.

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

Synthesis leaves about 30 ps of slack on this path, less than the plan's
budget. The plan put the level logic in the heap channel, but it is placed
mostly in the middle band (section 12.2). In the routed layout of run
record "S05 Sign-off of record with the port transition limit", the worst
of these paths, from the read data of a class 3 level-7 macro to the
level-6 read address, keeps +29.0 ps at SS. These figures are estimates,
because they rest on the typical-only macro model.

A close into class ``c`` waits while heap ``c`` holds 255 entries. With
four buffer entries per class and 256 records in all, a heap holds at most
252 entries, so this stall cannot occur at the top level, and the record
free list makes the wait instead. The stall is kept as a guard, because
the heap must stay correct on its own if the record count or the buffer
depth changes, and the heap unit test reaches it. Both waits act through
the close arbiter.

8 Link RAM and descriptor schedule
==================================

8.1 Accesses
------------

The link RAM has four banks, one per bank pair, and bank ``d[9:8]`` holds
the entry of ``d``. Each bank keeps its own free list (head, tail and count
in flops), built by the sweep. The macro has no write mask, so each slot
keeps its tail's own deadline and every entry is written once as a whole
word. The accesses of a descriptor are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Access
     - Kind
     - When
   * - Entry
     - write
     - Always, once. Previous tail's entry at a join (append), the tail's
       own entry at a close.
   * - Walk
     - read
     - Always, once, when the batch issues.
   * - Allocation
     - read
     - Only when no freed index is waiting to be reused. It takes the head
       of the idle bank with the most free entries.
   * - Free
     - write
     - Only when more than ``FREE_KEEP`` = 2 freed indices wait.

A freed index goes straight back to the allocation register without a link
RAM access. At one descriptor in and one out every two cycles, every
allocation is served from recycled indices, so a descriptor costs the link
RAM two accesses, the entry write and the walk read. Free writes and
allocation reads occur only while one side runs ahead of the other.

8.2 Bank schedule
-----------------

On each bank the requests are granted in this order: walk, free write,
close write, append write, allocation read. Walk reads fall in even cycles
only, because issue decisions are made in odd cycles (section 4.3), and
frees enter the free queue at most one every two cycles. Both throughput
figures then hold at 2.0 for any bank pattern, for the reasons below.

#. The walk has the first claim on every bank, so issue never waits on the
   link RAM.
#. A free write yields only to the walk, and every two-cycle window has a
   cycle without a walk. Each free write is granted within two cycles, so
   the free queue holds at most ``FREE_KEEP`` + 2 = 4 entries
   (``FREE_DEPTH`` = 4, 3 measured) and never holds back the issue unit.
#. An entry write loses its window only when the walk has its bank in the
   even cycle and a free write or the other entry write has it in the odd
   cycle. Closes are back-pressured and can wait. Appends wait in a queue
   of ``APPEND_DEPTH`` = 4 (2 measured), whose overflow is an RTL
   assertion. A close is taken only while the append queue is empty, so
   every member's entry is written before its tail can be walked.
#. Allocation reads come last, but in steady state every allocation is
   served from recycled indices.

A walk can reach a tail whose close write has not been granted yet. It then
takes the deadline from the close buffer, and that write is dropped,
because the entry is never read again.

The index is allocated before the descriptor's key is known, so
consecutive members of a batch can lie in one bank. The schedule above
does not need them apart. The bench's two-tenant run, its one-member
batches and its bank patterns measure 2.0 for both figures.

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
A class whose front has no eligible engine does not block the others. A
class whose front is busy does, until the front is known (section 4.3).

The credit count ``outstanding[e]`` rises by ``n`` in the cycle after the
decision and falls by one for each cycle with ``crd_return[e]`` high.
Credit returns pass through the port flops and are ignored until
``init_done``. At integration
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
limits, close margins and maximum batch size, reads the status counters
and loads the time base. A frame of 64 bits (write flag, served flag,
16-bit address, 32-bit data) enters on ``ring_in`` and crosses into
``clk``. It passes the three register nodes in order, and the node that
owns the address serves it. It then returns on ``ring_out`` through the
second crossing. Frames therefore return in order, and a frame that no
node owns returns unchanged. The interface specification gives the frame
format and the register map with its reset values, sections 5.1 and 5.2.
The nodes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Addresses
     - Node
   * - 0x0000-0x00FF
     - Budget table, one word per {tenant, class}, in the budget macro,
       through the classifier
   * - 0x0100-0x0124
     - Configuration flops: capability masks, default engine, credit
       limits, close margins, maximum batch size, each behind its own
       clock gate
   * - 0x0200-0x0207
     - Status counters and ``now``, read and write

Each node holds one frame and takes a new one only when it is empty. A
node clears bit 62 of a frame as it enters, and the owner sets it. The
status counters register each event first and count it one cycle later.
The ring carries about one frame every 1.25 ``ring_clk`` cycles, so
loading all 256 budget words takes about 1.6 us and the sweep's default
budget is what the first descriptors after reset see.

The budget macro serves header reads in odd cycles and ring accesses in
even cycles only. A ring request therefore waits at most one cycle, or
until the end of the sweep while the sweep runs, and every ring budget
access returns its response exactly 2 cycles after it is accepted. A ring
write requested in the cycle of a header read of the same word is accepted
in the next cycle, so that descriptor gets the old budget. Every header
read after the write's accept cycle gets the new budget. Bits [31:22] are
written as zero.

11 Scan
=======

Sixteen balanced scan chains cover the ``clk`` domain and one covers the
``ring_clk`` domain, so no chain crosses a clock. At 16 slots the flow
swaps 20,073 flops for scan flops. The ``clk`` chains hold 1,228 or 1,229
flops each and shift in about 12.3 us at 100 MHz. The ``ring_clk`` chain
holds 417. Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement.

The last flop of a chain drives ``scan_out``, which must be known in
``func`` mode after reset. Every chain therefore ends on a flop that is
known from reset on: the reset clears it, and every register that feeds it
is known too. The stitch finds these flops with the reset held asserted,
and gives each chain the one nearest to the south end of its strip. Such a
flop is never a synchronizer's first stage, which samples an asynchronous
signal.
Every clock gate takes ``scan_en`` on its test enable, so every flop shifts
in ``shift`` mode. A scan shift simulation passes a pattern through every
chain.

12 Floorplan
============

12.1 Size
---------

Utilization is the area of standard cells and macros over the core area,
taken from the scan-inserted netlist. The plan derived the outline as
below, from the macros' LEF sizes and an estimated cell area.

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

At 4:3 the core is then 294 by 221 um. The rows of macros set the
height. Two macro rows of 84 um and a middle band of 54 um give 222 um, and
4:3 gives 296 um, so the plan's core was 296 by 222 um.

The outline was set at the RTL freeze from the synthesized netlist, with
every flop counted at its scan-flop size, at 62% utilization and a 4:3
die, rounded to whole rows and sites. It is frozen since then, and the
floorplan takes the die and core as fixed figures. A later netlist change
shows as utilization, not as a moved outline. The table compares the plan
with the frozen outline and the utilization of the current netlist (run
R08).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Plan
     - Frozen outline
   * - Core (um)
     - 296 x 222
     - 298.89 x 223.02 (66,658 um2)
   * - Die (um)
     - not set
     - 303.21 x 227.34 (68,932 um2)
   * - Starting utilization
     - 62%
     - 62.0% at the freeze, 62.1% in R08
   * - Utilization after placement
     - not set
     - 63.4% in R08

The die adds a margin of 2.16 um on each side of the core. The core height
holds the two macro rows of 84 um and a middle band of 54.66 um.

12.2 Regions
------------

The floorplan follows the data flow from west to east. Its regions are
listed below, in core coordinates of the placed design.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Place (x, y in um)
     - Contents
   * - West zone
     - x 0 to 50.76, full height
     - Ingress flops at the edge, skid buffer, classifier, budget macro in
       the middle
   * - South macro row
     - x 50.76 to 280.90, y 0 to 84.16
     - Store banks 0 to 3, then the heap column pair of classes 2 and 3
   * - North macro row
     - x 50.76 to 280.90, y 138.82 to 222.98
     - Store banks 4 to 7, then the heap column pair of classes 0 and 1
   * - Middle band
     - full width, y 84.16 to 138.82
     - Open-batch table (west), link macros and link manager (centre),
       heap level logic, record macro, batch order and issue logic (east),
       store write and read buses
   * - East strip
     - x 280.90 to 298.89, full height
     - Issue and credit port flops

The macro rows are placed against the 18 um east strip, and the west zone
takes the rest of the width. A store bank is its two 256x128 macros
mirrored to face a 16 um channel, which holds the bank's address, write
data and read capture flops. A bank is 49.44 um wide (2 x 16.72 + 16), and
the four banks of a row take 197.8 um. Adjacent banks abut back to back,
where neither has pins. A heap column is the three level macros of one
class stacked to 84 um, level 5 nearest the middle band, and two columns
face a 15.12 um channel, 31.8 um wide in all.

The four link macros form two facing pairs with a 15.12 um channel, on the
south edge of the middle band over the backs of store pairs 0 and 1 and of
pairs 2 and 3, so that no store channel is capped. The record macro sits at
the east end of the band with its pins towards the issue logic. South row
macros are placed R0 or MY and north row macros MX or R180, so every
macro's pins face its channel and stay on M4.

Channels and strips beside macros that hold cells are at least 15 um wide,
because ASAP7 rows under 14 um get no taps. Rows stop one site (0.054 um)
short of every macro edge, and the tap step removes row pieces narrower
than its 15 um minimum. A 16 um store channel keeps rows of 294 sites
(15.88 um). The heap and link channels leave 15.12 - 2 x 0.054 = 15.01 um
(278 sites), and the tap step removed those pieces as well, because it
counts the halo sites against the minimum. These channels therefore have
no rows, hold no cells and carry only the routes to the pins of the macros
that face them.

The heap level logic and the link manager are therefore placed outside
their channels, mostly in the middle band. In the layout of S05, 55% of
the heap cells lie in the middle band, 36% in the store channels of pairs
1 to 3 and 9% in the east strip. About four fifths of the link manager's
cells lie in the middle band beside the link pair of store pairs 0 and 1,
and most of the rest in the north store channels.

Heap and link channels widened to 15.66 um were tried and not adopted
(run record "R09 Overflow over the store rows: attempts"). They leave
15.66 - 0.108 = 15.55 um (288 sites) and get rows. Placement used the new
rows and the wire length fell by 3.4%, but the cells placed there pull more
nets across the heap and link macros, and both the global-route overflow
and the setup slack became worse. The figures of R09 are listed below. Both
layouts ran at eight threads, and setup is the worst slack of ``clk`` at
the slow corner after the repair of the global-route stage.

.. list-table::
   :header-rows: 1
   :widths: 28 20 16 18 18

   * - Heap and link channels
     - Overflow before and after repair
     - Setup at global route (ps)
     - Wire length (um)
     - Cell area (um2)
   * - 15.12 um, no rows (commit 2e3f1e7)
     - 96, 40
     - +19.7
     - 1,313,214
     - 15,605
   * - 15.66 um, with rows
     - 165, 113
     - -5.2
     - 1,268,362
     - 15,417

The wider channels were taken no further than global route. With regions
that also held the logic of heap levels 5 to 7 in the wider heap channels,
the overflow rose to 13,547 tracks and setup after repair fell to -798 ps.

12.3 Pins
---------

Pins are placed by edge as listed below, 10 um or more from the corners.
West and east pins are on M4, and south pins on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Spacing
   * - West
     - ingress, control bits between the two halves of the data
     - 259
     - 0.80 um
   * - East
     - issue and credit, control bits between the two halves of the data
     - 296
     - 0.70 um
   * - South
     - ring and ``ring_clk`` group (136), ``clk``, ``rst_n`` and
       ``scan_en`` (3), ``clk`` scan chains (32)
     - 171
     - by group

The ring group holds the ring port, ``ring_clk``, ``ring_rst_n`` and the
``ring_clk`` chain's scan pins, on the south edge of the west zone.
``clk``, ``rst_n`` and ``scan_en`` sit at the mouth of the channel of store
pair 2, the middle of the row, so the clock enters between the banks it
drives. The scan pins of the ``clk`` chains are spread in chain order over
the other channel mouths and the east strip.

13 Power grid
=============

Followpin rails on M1 and M2 are joined by via stacks to a mesh on M8 and
M9. Every macro has M5 strap pairs of its own, kept inside its M4 supply pin
ends (five pairs of 0.216 um on a 1.62 um pitch over each heap macro, 0.12 um
on a 2.7 um pitch over the others), and the core's M5 straps run at 5.4 um.
No signal is routed above M7. M8 and M9 straps are 1.6 um wide, and the
straps of both rails together stand on a 5.4 um pitch. Via stacks from M5
to M8 hold at most six rows of cuts in the core and four over macros, so
that their M6 pads stay within the layer's maximum width of 0.64 um.

The block is fed through bump pads of about 16 um on a 50 um pitch for each
rail. Pads of the two rails alternate along each row, and every other row
is shifted by 25 um, which gives 27 VDD and 28 VSS pads. A VDD and a VSS pad
sit over each heap column pair, where the power density is highest.
Sign-off takes the points on the two or three M9 straps under each pad as
sources, not one point a bump.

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
full run. Sign-off adds each macro's own Liberty power to the figures above,
so a heap macro draws about 7.5 mW and the design 263 mW at TT on the
workload (estimates, since the macro views are typical only). The grid
above holds the drop to 1.76% on VDD and 1.39% on VSS at that power (run
record "R07 Power grid for the heap macro load"); the planned mesh of 1.6 um
straps on a 10.8 um pitch dropped 8.3% and 9.3%. In a hierarchy the 2% would be shared between the levels, since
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
less one, and it gives the activity for power. It includes more groups than
slots. The testbench runs at the default of 16 slots, and a project test
runs its sustained workload at 16 and 80 slots.

18 Derivative at 64 slots
=========================

The derivative ``dispatcher_s64`` is the same design at the planned 64
open-batch slots, with the same macros, ports, clocks, modes, budgets and
edges. Its RTL file list, ``rtl/s64/files.f``, defines
``DISPATCHER_OPEN_SLOTS`` as 64 ahead of the files of 1.0, whose default is
16. Only the open-batch table grows. Its layout runs the stages of section
16 with the settings of ``flow/settings_s64.tcl`` read after those of 1.0,
in its own build folder, followed by the input hold rounds of release 1.1
as a stage of its flow. The figures of this section come from the run
records "R12 Derivative at 64 slots: synthesis, trial placement and
floorplan" and, for the kept layout, "R13 Derivative closure: placement
repair, input hold, store and ring pins".

18.1 Size and outline
---------------------

Synthesis at 64 slots gives 110,333 cells, 24,971 of them registers, and
43,252 um2 with the macros, about 530 cells a slot more than at 16 slots.
The outline is 4:3 around a core of 62% starting utilization, counted as
in section 12.1, and is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - Derivative
   * - Die (um)
     - 303.21 x 227.34
     - 318.33 x 238.68
   * - Die area (um2)
     - 68,931.8
     - 75,979.0
   * - Core (um, 2.16 um margin)
     - 298.89 x 223.02
     - 314.01 x 234.36
   * - Cells at scan-flop size (um2)
     - 13,582
     - 17,812
   * - Starting utilization
     - 62.0%
     - 62.0%

The macro rows are placed as in section 12.2, against the east strip, so
the extra width of 15.12 um goes to the west zone (x 0 to 65.88 um) and
the extra height to the middle band (y 84.00 to 150.31 um).

18.2 Open-batch table at 64 slots
---------------------------------

The table keeps the flat structure of section 4.2 at 64 slots. Each slot
computes its next state from its own compare, so only the key broadcast,
the hit and free-slot reductions and the free count grow with the slot
count. Their budget at SS is given below, stage by stage, from the worst
loop path of the trial placement (arrival register to the free count,
placed wires, 5% OCV, 27 ps uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Stage
     - Cells
     - ps
   * - Clock to output
     - ``in_key`` flop
     - 53.5
   * - Key broadcast
     - Two repair buffers, fanouts 10 and 42
     - 105.0
   * - Key compare
     - 22-bit compare of one slot, seven cells
     - 258.2
   * - Hit reduction
     - One buffer, three OR4 and two OR2
     - 246.5
   * - Free count update
     - Six cells into ``free_count``
     - 180.0
   * - Setup and uncertainty
     - 
     - 59.5
   * - Slack in 909 ps
     - 
     - +6.4

The plan drew the table as four groups of 16 slots, each with its own copy
of the arrival, close limit and batch size registers, and a free slot
chosen a cycle ahead. The trial placement did not call for it. Its worst
table path (-14.1 ps) is a slot's own due compare, which does not grow with
the slot count, and every loop path met, so the flat table was kept. The
arrival key's class bits drive up to 67 loads in the synthesized netlist,
and the flow's repair buffers every net under the fanout limit of 63 from
placement on.

18.3 Floorplan
--------------

The regions of section 12.2 hold, with the sizes of section 18.1. The
table has no region of its own. Its arrivals come from the classifier, its
appends go to the link RAM and its closes to the batch order in the east,
and placement pulls it along that flow into the west zone that the wider
die leaves free. Its registers lie in the west zone and the west end of the
middle band (x 18 to 78 um, y 75 to 194 um, 10th to 90th percentile),
between the ingress flops at the west edge and the store rows. The
classifier's registers lie at its south-east edge (median x 83 um, y 65 um)
and the link manager's east of it (x 93 to 135 um). The store write stream
keeps its own pipeline stages from the ingress flops, as at 16 slots.

One region is added. Left free, placement pulled the ``ring_clk`` side of
the ring unit (the nodes, both FIFOs and the port registers) 150 um north,
towards the larger table, away from its pins on the south edge. There
``scan_en``, which is bounded to these flops by one ``clk`` period from a
pin that the budget puts half a period late (section 11), missed by 83 ps
after the global route. The flops of these parts are therefore held to a
box of the west zone, x 26 to 64 um and y 0 to 40 um, beside the ring
pins and the ``scan_en`` pin.

18.4 Flow
---------

The flow differs from that of 1.0 in four settings and one stage.

* The fanout limit of 63 of release 1.1 is read with the constraints from
  placement on.
* The outline and the ring region of sections 18.1 and 18.3.
* Placement is legalized before placement repair. The global placer puts
  cells in the heap and link channels, which have no rows (section 12.2),
  and legalization moves them up to 25 um. Repair that runs first sizes
  drivers for the shorter wires and leaves x1 inverters on the long ones.
* The input hold rounds resize a lone hold buffer where a slower one
  covers the shortfall, before they add a buffer.
* After the router's ECO stage, the input ports are timed as sign-off
  times them and input hold is repaired to 21 ps at FF in both modes, by
  the rounds of release 1.1 (run record "R11 Input hold and fanout ECO on
  the 1.0 layout").

The hold buffer of the rounds adds about 11.7 ps at FF and costs up to
25 ps of setup at SS on a reset or scan input. A port short of 21 ps by a
few ps therefore gets its last hold buffer resized instead, with the cells
below. Their extra hold over the flow's ``BUFx2_ASAP7_75t_R`` was measured
by sign-off's timing of the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Extra hold at FF (ps)
     - Used for a shortfall up to (ps)
   * - ``BUFx5_ASAP7_75t_R``
     - 2.1
     - 2.1
   * - ``BUFx4_ASAP7_75t_R``
     - 4.5
     - 4.5

The output transition limit of 150 ps is part of the common constraints
and holds for both levels.

18.5 Global route overflow
--------------------------

The derivative keeps the store of 1.0, and with it the store's row read
merge over the macros (run record "R09 Overflow over the store rows:
attempts"). After repair the global
route has 89 single-track overflows, which the detailed router closes
without a marker. They are 55 tracks of the store's row read, 24 in one
column at the west edge of the ring box, where the ring unit's nets from
its pins west of the box enter it, and 10 of heap and issue nets over the
east macros.

A store with the row read merged bank by bank, and ring pins that start at
the box's west edge, each removed their share of the tracks but lost
timing at placement or global route, so neither was adopted (run record
"R13 Derivative closure: placement repair, input hold, store and ring
pins").

18.6 Verification
-----------------

The derivative's testbench is that of release 1.1 at 64 slots, with phases
that only 64 slots reach: every slot held at once, an eviction while every
slot is held, and a join into each slot index from 0 to 63. Each has a
cover point that fails its run when it is not reached. The testbench's
description gives the cases, how slot indices are inferred at the ports,
and what was left uncovered.

19 Speed grade at 1.2 GHz
=========================

Parts paired with DDR5-4800 local memory run ``clk`` at 1.2 GHz (833 ps),
the 1:2 clock of that memory, which the engines share. The speed grade
``dispatcher_s64_g12`` is release 2.0 closed at that clock. It keeps the 64
slots, macros, ports, modes and function of 2.0, and with them the outline
of 318.33 x 238.68 um, the signal pins, the bump plan and the feed points,
so it is a drop-in for 2.0 in the parent. Its names are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``dispatcher_s64_g12``
   * - Sign-off configuration
     - ``signoff/dispatcher_s64_g12.toml``
   * - Build folder
     - ``build/dispatcher_s64_g12``
   * - Constraints
     - ``constraints/g12/func.sdc``, ``constraints/g12/shift.sdc``,
       ``constraints/g12/common.sdc``
   * - Layout settings
     - ``flow/settings_g12.tcl``, read after ``flow/settings_s64.tcl``
   * - RTL file list
     - ``rtl/g12/files.f``
   * - Make targets
     - ``make g12-TARGET`` for any target of the flow, ``make signoff-g12``

The constraint files of 1.x and 2.0 (``constraints/*.sdc``) hold the
1.1 GHz figures and stay byte for byte as released. Every stage reads the
mode constraints from the folder named by the make variable ``SDC_DIR``,
which is ``constraints/`` by default and ``constraints/g12/`` for the
grade. A unit that the grade changes enters the grade's file list ahead
of the shared RTL, so the RTL of 2.0 is not touched. ``make signoff-g12`` builds
the grade from an empty build folder and signs it off alone, at four
threads, as for 2.0.

19.1 Targets
------------

The grade's targets are those of 2.0 with the changes below. The fetch
unit and the engines run on the same clock, so each port budget keeps its
share of the period, 65% on ingress as the statement of work gives it.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - 2.0 (1.1 GHz)
     - Grade (1.2 GHz)
   * - ``clk`` period
     - 909 ps
     - 833 ps
   * - ``clk`` uncertainty, setup and hold
     - 27 ps, 8 ps
     - 27 ps, 8 ps
   * - Ingress, input and output delay
     - 590 ps
     - 542 ps (65%)
   * - Issue and credit, input and output delay
     - 410 ps
     - 376 ps (45.1%)
   * - ``rst_n``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``
       in ``func``, half the period
     - 454.5 ps
     - 416.5 ps
   * - Crossings and asynchronous inputs, maximum delay
     - 909 ps
     - 833 ps
   * - Macro power for the drop, 256x128, 256x64, 256x32, 256x34 and
       64x64
     - 3.0, 2.0, 1.2, 1.2 and 1.5 mW
     - 3.28, 2.19, 1.31, 1.31 and 1.64 mW
   * - Static drop of the block, each rail
     - 2%
     - 1.9%

The macro figures are those of the statement of work scaled by 1.2/1.1
and rounded up to the next 10 uW. The other targets are unchanged. They are
``ring_clk`` and the ring port budget of 2.5 ns (which also holds
``ring_rst_n``, ``scan_in[16]`` and ``scan_out[16]``), scan shift at
100 MHz, the corners, the cell list with SLVT at most 28% of instances,
the latencies in cycles, the throughput, input hold of 15 ps (repaired to
21 ps as in section 18.4), the fanout limit of 63 and the output
transition limit of 150 ps.

19.2 Budgets
------------

A port path keeps inside the block the period less the port's budget, less
27 ps of setup uncertainty. The ingress thus keeps 833 - 542 - 27 = 264 ps
at the grade, against 909 - 590 - 27 = 292 ps at 1.1 GHz. A path from one
``clk`` register to another loses the whole 76 ps by which the period
shrinks. A port path loses 76 ps less the amount by which its budget
shrinks, which is 48 ps on ingress, 34 ps on issue and credit and 38 ps on
reset and scan. The figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Inside the block at 1.1 GHz (ps)
     - Inside the block at 1.2 GHz (ps)
     - Loss (ps)
   * - Register to register
     - 882
     - 806
     - 76
   * - Ingress, in or out
     - 292
     - 264
     - 28
   * - Issue and credit, in or out
     - 472
     - 430
     - 42
   * - Reset and scan on ``clk``, in or out
     - 427.5
     - 389.5
     - 38

The block and its parent share the 2% on each rail, because their drops
add. Release 2.0 read 1.94% on ``VDD`` (run record "S08 Sign-off of record
of the 64-slot derivative, empty checkout", an estimate since the macro
views are typical only), which left the parent 0.06%. The grade keeps the
bump plan of 2.0, and its block limit of 1.9% per rail leaves the parent
at least 0.1%. At 0.7 V, as in section 13, the limit is 13.3 mV on each
rail, against 14 mV for 2%.

19.3 Time base
--------------

The tick stays 16 ``clk`` cycles, which is 13.33 ns at the grade against
14.54 ns at 1.1 GHz. A budget programmed in ticks therefore gives a
deadline 8.3% shorter in time, since a budget of ``b`` ticks lasts
``b`` x 13.33 ns. A parent that keeps its deadlines in ns must reprogram
the budget table for the grade, with each word 1.2/1.1 times its value at
1.1 GHz. The wrap of ``now`` falls after 224 ms and the longest budget is
56 ms (244 ms and 61 ms at 1.1 GHz). The close margins of section 6.4 are
counted in cycles, so they hold at the grade as they are.

19.4 Latency
------------

No cycle is added at the grade. The latencies of sections 4.1 to 4.3 and
7.3 stay as listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Cycles
   * - Last ingress beat to batch join, uncontended
     - 3 to 5, bound 5
   * - Issue decision to first engine beat
     - exactly 6
   * - One heap level
     - 1
   * - Due batch marked CLOSING after the join that made it due
     - at most 3

Neither bound has a spare cycle. One more register between the port
flops and the table update moves the latest join to cycle 6, one more
stage in the store read moves the first issue beat to cycle 7, and a heap
level of two cycles breaks the following pop or the rate. Every timing fix
of the grade is therefore made inside the cycle. The testbench of 2.0 at
64 slots is locked for the grade and runs at 833 ps with the RTL's latency
assertions, which judge every such fix.

19.5 Closure
------------

The grade is closed from a trial of the RTL and floorplan of 2.0 at the
grade's constraints, taken through placement, global route, detailed
route and the router's ECO stage. Its worst paths are read by path class:
the open-batch table by loop step, a slot's own due compare, the close
limit broadcast, the heap compare on macro read data, ``scan_en`` into the
``ring_clk`` flops and the port paths. Each class that fails is then fixed
at its cause. An RTL change enters as a unit of the grade's own file list
and is proved equal to its synthesized netlist. Placement passes when
placed timing at SS, with scan flops, clock gates, OCV and uncertainty, is
within 5% of the period (42 ps). The power grid inside the block is
planned again where the drop lies, with the bump plan and feed points of
2.0 kept.

The trial failed placement at -73.2 ps and the router's ECO stage at
-63.4 ps (run record "R14 Grade at 1.2 GHz: trial of 2.0 at 833 ps and
fixes at the causes"). The kept layout of the grade placed at +37.5 ps
and reached +4.2 ps at the router's ECO stage, with every path class
positive there but ``scan_en`` into one heap stage flop, which the class
report read at -0.6 ps on its own extraction. The first full pass
(run record "S09 First full pass of the 1.2 GHz grade", commit 34babc0)
read -7.1 ps at sign-off on ``scan_en`` into ``clk`` flops, 1.90% of drop
on ``VDD``, and 24 of 30 mutants caught. The grade's RTL is frozen at
commit 34babc0, and a later RTL change needs a reason from a report, a
review or a failing test.

The ``scan_en`` tree was then built from the pin down, with the ring
branch on two roots, and the router's ECO stage moves a flop to LVT when
its scan enable is within 32 ps of setup (run record "R17 Scan enable and
input hold of the 1.2 GHz grade"). The bench gained stimulus for five of
the six survivors, and the sixth is proved out of reach of any input
(testbench description, section 7). M6 straps over the level 7 heap
macros brought the drop to 1.71% on a layout of the old tree (run record
"R16 Drop margin of the 1.2 GHz grade") but were not kept: with them,
the far scan enables of the heap missed by 2.9 to 65 ps at the router's
ECO stage in six layouts of the present tree (run record "R19 Drop straps
and the scan_en tree of the grade"). The sign-off
of record (run record "S10 Sign-off of record of the 1.2 GHz grade, empty
clone", commit 3dd7331) passed every check, with setup at +9.6 ps on
``scan_en``, hold at +9.5 ps, a drop of 1.898% on ``VDD`` and 29 of 30
mutants caught.

19.6 Units and settings of the grade
------------------------------------

The units that the grade replaces are listed below. Each keeps its
module name, so that ``rtl/g12/files.f`` lists it in place of the shared
file. None changes what is seen at a port in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Change
   * - ``obt_slot``
     - A flag per slot holds the compare of the next cycle's key with the
       next arrival key. The slot holds its own close limit, loaded every
       cycle with ``class_time`` plus the margin of its class (of the
       arrival's class while not open). Deadline compares are tree
       compares of the lower 23 bits.
   * - ``open_batch_table``
     - Passes the next close limit of each class to the slots in place of
       the registered one. The free count selects between two sums formed
       ahead of the match.
   * - ``heap_stage``, ``deadline_heap``
     - Tree compare of bit pairs. The inserted entry is compared with both
       nodes of the pair before the pick. Both children's counts are
       formed ahead of the compare, and a count is written a cycle after
       its operation. The next stage registers both candidate entries and
       picks its operand itself.
   * - ``heap_flop_level``, ``heap_sram_level``
     - The read address is picked by the insert read and loaded in every
       cycle. Forwarding flags of the macro levels come from registered
       copies of the read and write requests.
   * - ``head_buffer``, ``batch_order``, ``issue_unit``
     - The front entry's ready flag and one-hot algorithm and size are
       registered ahead of the shift, and the close compare is made
       before the pop shift. The issue unit picks by AND-OR.
   * - ``config_regs``, ``ring_unit``, ``dispatcher``
     - The engines of each algorithm and an empty flag are registered
       beside the configuration.
   * - ``time_base``
     - The hold test reads bit 23 low and bit 22 or bits 21 to 1 all ones,
       with no carry chain.

The layout settings that differ from 2.0 (``flow/settings_g12.tcl``)
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Setting
   * - Clock tree
     - Leaves of at most 24 flops and SLVT tree buffers.
   * - ``scan_en`` trees
     - The ``ring_clk`` branch on two roots on the pin's net, each amid
       half of the ring flops, leaves of 26 flops and SDFHx4 LVT ring
       flops. The ``clk`` branch in leaves of 24 flops and the clock
       gates' branch built from the pin down, each cell above the leaves
       at the corner of its group's box that faces its driver. ``scan_en``
       is left out of placement repair (run record "R17 Scan enable and
       input hold of the 1.2 GHz grade").
   * - Router's ECO stage
     - Flops within 20 ps of setup at SS, and those whose scan enable is
       within 32 ps, moved to LVT.
   * - Input hold rounds
     - A shortfall of up to 9 ps at FF gets one SLVT BUFx2 in place of
       the RVT hold buffer.
   * - Power grid
     - Four added M5 strap pairs of 0.312 um over the strip east of the
       heap macros (run record "R15 Power grid of the 1.2 GHz grade").

19.7 Drop-in tests
------------------

Two lockstep tests hold the grade to the function of release 2.0. Each
builds 2.0 from ``rtl/s64/files.f`` with a suffix on every module name, so
that both levels elaborate in one simulation, and the grade from
``rtl/g12/files.f``. Both copies get the same seeded random inputs, and the
first difference stops the run with its cycle and port. The tests
(``tests/dropin/``) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Test
     - Inputs
     - Compared after every edge
   * - Open-batch table at 64 slots
     - Arrivals back to back and sparse, over 4 or 16 keys or a new key
       each, held or changed while refused. Close grants held back.
       ``class_time`` stepping and jumping, margins and ``max_batch``
       changed. Resets of 1 to 4 cycles with the arrival held across
       their end.
     - Every output, each slot's match and due flag, the free count
   * - Whole block
     - Ingress beats back to back, one in 200 breaking the framing. Frames
       to every register and to unmapped addresses on a ``ring_clk`` of
       185 to 217 MHz, responses taken at random. Credits returned at each
       engine's own rate, with stalls of up to 3,000 cycles. ``rst_n`` and
       ``ring_rst_n`` at any phase in traffic, with a beat and a frame
       offered across their end. ``now`` written every 40,000 cycles once
       ``max_batch`` of 1 has drained the block.
     - Every output port on both clocks, in reset too, whether or not its
       valid is high

A run passes only when it has compared its full count of cycles.
``make g12-dropin`` runs 100,000 cycles of each test at seed 1 and then
the test of each planted fault of ``tests/cases/dropin/``, which must end
on a difference. It is part of the grade's CI and took 180 s and 208 s in
two runs from an empty build folder, most of it in the six builds. ``make g12-dropin-long`` runs
four seeds of each test, four at a time. Its figures at commit 67eb79f
are given below (Verilator 5.046, one thread a run).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Run
     - Seeds
     - Cycles each
     - Time each (s)
     - Differences
   * - Open-batch table
     - 11 to 14
     - 4,000,000
     - 96 to 104
     - 0
   * - Whole block
     - 11 to 14
     - 3,000,000
     - 211 to 242
     - 0
   * - Whole block, ``now`` written in traffic
     - 11 to 14
     - 1,000,000
     - 65 to 71
     - 0

The table runs accepted 8.3 million arrivals with 53,227 evictions and 550
resets. The block runs accepted 4.2 million descriptors through 340
``rst_n`` and 304 ``ring_rst_n`` pulses and 277 writes of ``now``. Inside
2.0 they filled every slot, held 252 batches in one heap (every record
then in use) and evicted 619,646 batches. Each planted fault was reported
as a difference, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Planted in the grade
     - First difference, seed 1
   * - ``table_key_flag``
     - ``obt_slot``: key flag loaded as equal at every load
     - Table, cycle 26, slot match
   * - ``table_limit_class``
     - ``obt_slot``: close limit of a slot not open taken from its old key
     - Table, cycle 3, due flag
   * - ``block_default_engine``
     - ``config_regs``: an empty mask's engine blind to a default engine
       written in the same cycle
     - Block, cycle 18,903, ``iss_valid``
   * - ``block_heap_bit0``
     - ``heap_stage``: deadline compare blind to bit 0
     - Block, cycle 2,491, ``iss_deadline``

The class time stop of section 6.1 needs a class held back for 2^22
ticks, which a run of this length reaches only when ``now`` is written
while descriptors are held. The interface does not allow that write, and
2.0's own head buffer assertion failed after it in a trial at seed 5, so
the third run keeps the RTL's assertions off and shows only that both
levels agree there too. It held a class time in 313,559 cycles. Scan shift is not driven, and the
two-state simulation does not compare unknown values.
