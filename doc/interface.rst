=================================================
Batch Coalescing Dispatcher: Interface
=================================================

1 Overview
==========

The dispatcher is seen at five interfaces. Descriptors arrive from the
submission-queue fetch unit on the ingress port (west edge) and leave in
batches on the issue port (east edge), with one credit return line per
engine beside it. A register ring on its own clock loads the tables and
reads the status (south edge), where the clocks, resets and scan ports
also sit. Every input goes straight into a flop and every output comes
straight from a flop, except the scan ports. The specification gives the
design behind each rule below.

2 Ports
=======

2.1 Ingress
-----------

The ingress ports are listed below. Budgets are the external input and
output delays within the 0.909 ns ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``sq_valid``
     - in
     - 1
     - ``clk``
     - 590 ps
     - A beat is offered
   * - ``sq_ready``
     - out
     - 1
     - ``clk``
     - 590 ps
     - The block takes a beat in this cycle, from a flop
   * - ``sq_data``
     - in
     - 256
     - ``clk``
     - 590 ps
     - Beat data
   * - ``sq_last``
     - in
     - 1
     - ``clk``
     - 590 ps
     - High on beat 1 of a descriptor

2.2 Issue and credit
--------------------

The issue and credit ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``iss_valid``
     - out
     - 1
     - ``clk``
     - 410 ps
     - A beat is on the port
   * - ``iss_engine``
     - out
     - 3
     - ``clk``
     - 410 ps
     - Target engine, constant over a batch
   * - ``iss_data``
     - out
     - 256
     - ``clk``
     - 410 ps
     - Beat data, as received on ingress
   * - ``iss_beat``
     - out
     - 1
     - ``clk``
     - 410 ps
     - 0 on beat 0, 1 on beat 1 of a descriptor
   * - ``iss_batch_end``
     - out
     - 1
     - ``clk``
     - 410 ps
     - High on the last beat of a batch
   * - ``iss_class``
     - out
     - 2
     - ``clk``
     - 410 ps
     - Class of the batch, constant over a batch
   * - ``iss_deadline``
     - out
     - 24
     - ``clk``
     - 410 ps
     - Stamped deadline of the current descriptor
   * - ``crd_return``
     - in
     - 8
     - ``clk``
     - 410 ps
     - Bit ``e`` high for one cycle returns one credit of engine ``e``

2.3 Ring
--------

The ring ports are listed below. They belong to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 2.5 ns
     - A frame is offered
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - 2.5 ns
     - The block takes the frame in this cycle
   * - ``ring_in_data``
     - in
     - 64
     - ``ring_clk``
     - 2.5 ns
     - Frame in
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 2.5 ns
     - A returned frame is offered
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - 2.5 ns
     - The receiver takes the frame in this cycle
   * - ``ring_out_data``
     - out
     - 64
     - ``ring_clk``
     - 2.5 ns
     - Frame out

2.4 Clocks, resets and scan
---------------------------

The remaining ports are listed below. Reset and scan inputs are timed at
half their clock period in ``func``, and every port at 5 ns in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 1.1 GHz, runs every unit
   * - ``rst_n``
     - in
     - 1
     - Active low, asynchronous at the pin, resets the ``clk`` domain
   * - ``ring_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Active low, asynchronous at the pin, resets the ring domain
   * - ``scan_en``
     - in
     - 1
     - Shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 17
     - Chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - As ``scan_in``

3 Ingress protocol
==================

A beat moves in a cycle in which ``sq_valid`` and ``sq_ready`` are both
high. ``sq_valid`` may rise and fall in any cycle, and the beats of one
descriptor may be separated by idle cycles. ``sq_ready`` can fall while
``sq_valid`` is high. The beat is then held until ``sq_ready`` rises.

A descriptor is two beats, beat 0 with ``sq_last`` low and then beat 1 with
``sq_last`` high. Beat 0 carries the header below. All other bits of both
beats are payload, and both beats leave the issue port unchanged.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits of beat 0
     - Use
   * - PASID
     - [19:0]
     - Carried only
   * - Tenant
     - [25:20]
     - Budget table address {tenant, class}
   * - Class
     - [27:26]
     - Priority, 0 highest, and part of the batch key
   * - Algorithm
     - [31:28]
     - Capability mask index and part of the batch key
   * - Dictionary
     - [47:32]
     - Part of the batch key

Two descriptors join one batch exactly when they have the same class,
algorithm and dictionary. Tenant and PASID do not take part.

The framing rules are the following. They are applied to every transferred
beat in the order of transfer, whatever back-pressure follows, and each
dropped beat adds one to ``framing_errors``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat received
     - Outcome
   * - ``sq_last`` high where beat 0 is expected
     - Accepted and dropped.
   * - ``sq_last`` low where beat 1 is expected
     - The pending beat 0 is dropped and the new beat becomes beat 0.
   * - ``sq_last`` high where beat 1 is expected
     - Completes the descriptor.

``sq_ready`` is low during reset and the sweep. It also falls when the
block's skid buffer fills, which happens while no descriptor index is free
(1,024 descriptors in the block), while an arrival waits for a slot, or for
one cycle when a beat 0 is replaced after it has moved on to the store.
Back-pressure from the record free list reaches ``sq_ready`` through the
open-batch slots.

A dropped beat never takes a descriptor index. A stray beat 1 is dropped at
the port flops. A beat 0 that a later beat 0 replaces can delay the beats
behind it by one cycle. At the full rate, each repeat of beat 0, beat 0,
beat 1 then takes four cycles instead of three.

4 Issue protocol
================

A batch of ``n`` descriptors leaves as ``2n`` beats on consecutive cycles,
all to one engine. Each descriptor is beat 0 (``iss_beat`` low) and then
beat 1 (``iss_beat`` high), in the order in which the descriptors joined
the batch. ``iss_valid`` is high on every beat. The fields on each beat are
given below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Value
   * - ``iss_engine``
     - The chosen engine, constant over the batch
   * - ``iss_class``
     - The batch's class, constant over the batch
   * - ``iss_deadline``
     - The descriptor's own stamped deadline, the same on both beats
   * - ``iss_batch_end``
     - High on beat 1 of the last descriptor only
   * - ``iss_data``
     - The descriptor's beat, bit for bit as received

The outputs other than ``iss_valid`` are not defined while ``iss_valid`` is
low. Batches can follow each other without a gap. The port has no ready,
because credits bound what each engine receives.

A descriptor's deadline is ``t_c + budget`` modulo 2^24. ``budget`` is the
budget table word at {tenant, class}, as section 8 gives it when a ring
write meets the read. ``t_c`` is the class time of the descriptor's class
in the cycle after the transfer of its beat 1. Back-pressure after that
cycle does not change the deadline. The class time equals ``now``
(register 0x0207) except while its class is held back by the wrap rule of
the specification, section 6.1. A batch's deadline is the earliest of its
members' deadlines.

4.1 Issue order
---------------

At each decision the block takes the highest-priority class (class 0
first) whose front batch has an eligible engine. Within a class, batches
leave in order of deadline by signed 24-bit difference. The order of
batches with equal deadlines is free. A class whose front batch has no
eligible engine does not hold back the other classes, and the batches
behind its front wait. A class that holds a batch whose front is not yet
known, for a few cycles after its front has left, holds back the lower
classes until it is known, so a lower class never passes a higher one
that can go.

4.2 Engine choice and credits
-----------------------------

The engines that can take a batch of algorithm ``a`` are the set bits of
``cap_mask[a]``. When ``cap_mask[a]`` is zero, the only candidate is
``default_engine``, and ``no_engine_batches`` counts the batch at its
decision. A candidate ``e`` is eligible for a batch of ``n`` when
``outstanding[e] + n <= credit_limit[e]`` or when ``outstanding[e]`` is
zero. Among the eligible candidates the block takes the first after the
engine of the previous decision, in increasing engine number with
wrap-around. After ``rst_n`` the engine of the previous decision counts as
engine 7.

``outstanding[e]`` starts at 0 after reset. It rises by ``n`` at the
decision and falls by one for each cycle with ``crd_return[e]`` high. A
return is counted in the cycle it reaches the counter, one cycle after the
port flop samples it, and returns are ignored until the sweep has ended. A
return high on ``crd_return`` in cycle k is first seen by a decision in
cycle k + 3. Every engine's input queue must hold at least eight
descriptors, so that a batch always fits an empty queue, and at least as
many as its credit limit (16 at reset). The masks, the default engine and
the limits can be written at any time, and take effect from the next
decision.

5 Ring protocol
===============

5.1 Frames
----------

A frame moves on ``ring_in`` in a cycle with ``ring_in_valid`` and
``ring_in_ready`` both high, and on ``ring_out`` likewise. Every frame
returns on ``ring_out``, in the order of arrival, with the format below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [63]
     - 1 for a write, 0 for a read
   * - [62]
     - Served. The sender sends 0, and the register that takes the frame
       sets it.
   * - [61:48]
     - Zero, returned unchanged
   * - [47:32]
     - Register address
   * - [31:0]
     - Write data, returned unchanged, or for a read the register value
       with unused upper bits as zero

A frame to an unmapped address returns unchanged with bit 62 low. A write
to a status counter loads the counter, which counts on from the written
value. A write to a clamped register stores the clamped value, which a later read
returns. The latency of a frame is not part of the interface. The
testbench allows 64 ``ring_clk`` cycles for a frame to return.

5.2 Register map
----------------

The register map is given below. Every register is in the ``clk`` domain.
Only the listed bits of a write are used, except that ``credit_limit`` and
``max_batch`` clamp the whole written word.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 13 32

   * - Address
     - Register
     - Bits
     - Reset
     - Access
   * - 0x0000-0x00FF
     - ``budget[{tenant, class}]`` (ticks)
     - 21:0
     - 1024
     - RW, bits 31:22 read as zero
   * - 0x0100-0x010F
     - ``cap_mask[algorithm]``
     - 7:0
     - 0xFF
     - RW
   * - 0x0110
     - ``default_engine``
     - 2:0
     - 0
     - RW
   * - 0x0118-0x011F
     - ``credit_limit[engine]``
     - 4:0
     - 16
     - RW, a written word of 0 stores 1, one above 16 stores 16
   * - 0x0120-0x0123
     - ``close_margin[class]`` (ticks)
     - 15:0
     - 16
     - RW
   * - 0x0124
     - ``max_batch``
     - 3:0
     - 8
     - RW, a written word of 0 stores 1, one above 8 stores 8
   * - 0x0200
     - ``descriptors_accepted``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0201
     - ``descriptors_issued``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0202
     - ``batches_closed_size``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0203
     - ``batches_closed_deadline``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0204
     - ``batches_closed_evicted``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0205
     - ``framing_errors``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0206
     - ``no_engine_batches``
     - 31:0
     - 0
     - RW, wraps
   * - 0x0207
     - ``now`` (ticks of 16 cycles)
     - 23:0
     - 0
     - RW, a write loads ``now`` and every class time

Every other address in 0x0000 to 0xFFFF is unmapped. A lowered
``max_batch`` closes every OPEN batch at or above the new size. A raised
``close_margin`` closes every OPEN batch of the class that is then within
it, and the close arbiter drains them one every two cycles. The status
counters count each event one cycle after it, so a read can miss an event
of the cycle before. Each close counts in one close counter, by the first
reason that holds when its slot is marked CLOSING, in the order size,
deadline, eviction. A join in that cycle does not change it.

``now`` counts from the release of ``rst_n``, through the sweep. A write to
``now`` loads ``now`` and every class time with bits [23:0] in the cycle
after the write reaches the register. It takes precedence over a tick in
that cycle and clears the stop of every class time. The write does not
restart the tick. Software writes ``now`` only while the block holds no
descriptor. Otherwise the stamped deadlines are not moved, so held batches
can close at once or stay open for up to 2^23 ticks, and the issue order
across the load is undefined.

6 Resets
========

Each reset is asynchronous at its pin and released inside the block on a
clock edge. A reset pulse must last at least two cycles of its own clock.
After ``rst_n`` is released, a sweep of 256 ``clk`` cycles writes the
default budget and rebuilds the free lists. Every port behaves as below
while its logic is in reset or in the sweep.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` low, and the sweep after it
     - ``ring_rst_n`` low
   * - ``sq_ready``
     - Low
     - Unaffected
   * - ``iss_valid``
     - Low
     - Unaffected
   * - ``crd_return``
     - Ignored
     - Unaffected
   * - ``ring_in_ready``
     - Low, within the bound below
     - Low
   * - ``ring_out_valid``
     - Low, within the bound below
     - Low

After ``rst_n`` everything held is dropped: descriptors, batches, credit
counts, status counters and ring register values, which return to reset.
The engines' input queues and the fetch unit's stream position are reset
with the block at integration. After ``ring_rst_n`` alone, the frames in
flight are lost and get no response, and the configuration is kept. A
write among those frames may or may not have taken effect, so software
reads back or rewrites what it was loading. Either reset keeps both ring
ports idle until both domains are out of reset and the sweep has ended.

The ring ports learn of ``rst_n`` through the ``clk`` side's up flag and its
synchronizer on ``ring_clk``. After ``rst_n`` falls, the ring ports stop
within four ``clk`` cycles and four ``ring_clk`` cycles. Until then they can
return frames answered before the reset, and a frame that they take is lost
without a response.

A transfer held across the end of a reset is taken in the first cycle that
the port's ready rises. A held ingress beat with ``sq_last`` high is then
dropped by the framing rule. The first ring frame after either reset is
served normally, and the first descriptor after ``rst_n`` is stamped with
the default budget of 1,024 ticks unless the ring has written its word.

7 Latency and throughput
========================

The latency bounds are listed below. The join bound holds for an
uncontended arrival, one that meets no back-pressure from the open-batch
table, the store write path or the supply of descriptor indices between
its beat 1 and its join (specification, section 4.1). The issue bound
holds for every batch.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Path
     - From
     - Bound
     - Design
   * - Beat 1 in the port flops to batch join
     - cycle 0
     - 5 cycles
     - 3 to 5 cycles
   * - Issue decision to first beat on the port
     - cycle 0
     - 6 cycles
     - 6 cycles

The sustained rate is one descriptor in and one descriptor out every two
cycles, at every ``OPEN_SLOTS`` from 16 to 80. It holds for batches of
one, for more key groups than slots, and for any bank pattern, with
credits returned promptly. Each figure is measured as the cycles between
the first and last descriptor of a steady window divided by the
descriptors less one, and must be at most 2.0. In a steady window a
descriptor is offered every two cycles, and for the issue figure closed
batches wait to leave throughout.

8 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is given
below, or it is stated that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A join and a close on one slot
     - They never meet, because a slot that is CLOSING takes no join and
       only CLOSING slots are granted. A batch that reaches ``max_batch``
       takes no further join. A batch made due by its deadline is marked
       up to three cycles after the join that made it due, so the next
       arrival with its key can still join it. Later arrivals with the key
       open a new slot.
   * - A ring write and a header read of one budget word
     - Header reads use odd cycles and ring accesses even cycles. A ring
       write requested in the cycle of a header read of the same word is
       accepted in the next cycle, so that descriptor gets the old budget.
       Every header read after the write's accept cycle gets the new one.
       A ring request waits at most one cycle, or until the sweep ends.
   * - An insert and a pop on one heap in one start slot
     - Merged into one replace operation. Both take effect, and the next
       front is the earlier of the new batch and the remaining entries.
   * - Several closes due in one tick
     - All are marked CLOSING. The arbiter grants them round-robin, one
       every two cycles, and each batch enters its class in deadline order
       whatever its grant order.
   * - A close that becomes its class's front between an issue decision
       and its pop
     - The decided batch leaves. The new close stays and is the front at
       the next decision.
   * - A credit return and a decision for one engine in one cycle
     - Both apply. The decision sees the count before the return, and the
       count becomes ``outstanding + n - 1``.
   * - A transfer held across the end of a reset
     - Taken in the first cycle that ready rises (section 6).
   * - Batches of one class with equal deadlines
     - The order is free.
   * - Two classes issuable at once
     - The lower class number goes first.
   * - Two engines eligible for one batch
     - Round-robin from the engine after the previous decision's.
   * - A ring access to an unmapped address
     - Returned unchanged with bit 62 low. No register changes.
   * - A ring write to a status counter and its event in one cycle
     - The written value is kept, and the event is not counted.
   * - A ring write to ``now`` and a tick in one cycle
     - The loaded value is kept, and the tick is lost.
   * - A ring write to ``now`` while the block holds descriptors
     - Not allowed. The outcome is given in section 5.2.
   * - A ring write in flight at a ``ring_rst_n``
     - Its effect is not defined, and it gets no response (section 6).
   * - A close into a class whose heap holds 255 entries, or with no free
       record
     - The close waits in its slot. Other classes' closes are granted.
   * - An arrival with no FREE slot left
     - The arrival waits, even if its key matches an OPEN batch, and
       ``sq_ready`` falls once the skid buffer is full. In steady state the
       eviction reserve keeps FREE slots ahead of need.
   * - Two classes, the higher one holding a batch whose front is still
       being read
     - The decision waits for that front. A lower class does not go ahead
       of it.
