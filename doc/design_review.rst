=================================================
Batch Coalescing Dispatcher: Design Review
=================================================

1 Findings
==========

The specification was reviewed twice before design work, by working
concrete cases through it. Each finding that held is listed below with its
failing case, its severity, the fix now in the specification and the test
or run that covers it. Rows DR-1 to DR-11 are from the first review and
R2-1 to R2-6 from the second. Bench runs are named by their ``test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``rst_n`` alone, the ``clk`` side of the response FIFO restarts
       at pointer 0 while the ring side stays at 5, so stale frames leave
       on ``ring_out``.
     - serious
     - Each reset is carried into the other domain, either reset clears
       both halves of both FIFOs, and the ring ports stay idle until both
       sides are out of reset.
     - ``test=reset``, ``test=ring_reset``, ``crossings``
   * - DR-2
     - The first descriptor after power-on reads a budget word that the
       ring has not loaded, so its deadline and the close and heap
       controls go unknown.
     - serious
     - The reset sweep writes the default budget of 1,024 ticks into every
       word before any port accepts a transfer.
     - ``test=reset`` (access in the first cycle after the sweep), the
       four-state reset simulation
   * - DR-3
     - Eight keys opened in one tick with one budget become due together,
       and with local close logic seven of the eight batches are lost.
     - serious
     - Due slots are marked CLOSING and refuse joins, a round-robin
       arbiter grants one close every two cycles, and the close margins
       include the drain of ``OPEN_SLOTS`` closes.
     - ``test=due``
   * - DR-4
     - Class 0 only, batches of one and no credits returned fill heap 0
       while a record is still free, and the next close is lost.
     - serious
     - A close into a class waits while its heap holds 255 entries or no
       record is free, which back-pressures to ``sq_ready``.
     - ``test=credits``, ``test=capacity``
   * - DR-5
     - A slot whose clock gate is closed during ``rst_n`` keeps its key and
       pointers, and a new arrival joins a batch of freed descriptors.
     - serious
     - The clock-gate wrapper ORs the domain's synchronized reset into the
       enable.
     - ``test=reset`` (reset in mid-traffic), the four-state reset
       simulation
   * - DR-6
     - An insert and a pop one cycle apart in one heap lose one deadline
       and duplicate another, and a macro level is read in the edge that
       writes it.
     - serious
     - One operation start every two cycles per heap, insert and pop merged
       into a replace, and same-word write forwarding at every level.
     - heap unit test in ``tests/unit/order``, ``test=workload``
   * - DR-7
     - Two tenants of very different budgets in one class with batches of
       one cost the record port five accesses in four cycles, and both
       throughput figures fall to 2.5.
     - serious
     - A closing record that becomes the front is kept in flops, and the
       record port alternates write and read cycles, one each per batch
       at most.
     - ``test=tenants``
   * - DR-8
     - The closed-batch record needs 69 bits in a 64-bit macro.
     - serious
     - The record holds head, count, algorithm and dictionary (33 bits),
       and the heap holds class and deadline.
     - ``test=workload`` (engine, algorithm and dictionary of every batch)
   * - DR-9
     - An append read the previous tail's link entry before writing it,
       three accesses in one bank window with the walk.
     - minor
     - Each slot keeps its tail's own deadline, and every link entry is
       written once as a whole word.
     - ``test=banks``
   * - DR-10
     - With one source point a bump on a 50 um pitch the static drop is
       about 2.95% at 1.75 W/mm2, and more over the heap columns.
     - serious
     - Bump pads of about 16 um with several source points on the M9
       straps under each, and a VDD and a VSS pad over each heap column
       pair.
     - ``ir``
   * - DR-11
     - No bound held the crossings, so any maximum delay on a Gray pointer
       would have passed.
     - minor
     - Crossings and asynchronous inputs are bounded at one ``clk`` period,
       0.909 ns.
     - ``sdc``, ``crossings``
   * - R2-1
     - Pops starting two cycles apart, with two cycles per level, let the
       second pop compare the root's children before the first has filled
       the hole, so it promotes the wrong entry.
     - serious
     - Every operation moves down one level per cycle while starts stay
       two cycles apart, so the same-cycle forwarding suffices. The compare
       path is budgeted in the specification.
     - heap unit test in ``tests/unit/order``
   * - R2-2
     - With batches of one, the next decision waits for a heap pop and a
       record read, so one descriptor leaves every four cycles.
     - serious
     - A sorted head buffer of four entries with their records sits ahead
       of each heap.
     - ``test=tenants``, ``test=workload``
   * - R2-3
     - A batch whose algorithm no engine supports, or a batch larger than
       every capable engine's credit limit, never issues and hangs its
       class and then the ingress.
     - serious
     - Such a batch goes to ``default_engine`` and is counted, and an
       engine with no outstanding credits can always take a batch.
     - ``test=credits``, ``test=tables``
   * - R2-4
     - After ``rst_n`` alone, a held beat 1 is taken as a header, and credit
       counts no longer match the engines' queues.
     - serious
     - A beat 1 where beat 0 is expected is dropped and counted. The
       engines' queues and the fetch unit's stream reset with the block,
       and credit returns are ignored during reset and the sweep.
     - ``test=reset``, ``test=framing``
   * - R2-5
     - A budget near 2^23 ticks, or a class blocked for 122 ms, puts two
       deadlines of one heap more than half the range apart, so a new
       batch is ordered ahead of an overdue one.
     - serious
     - Budgets are below 2^22 ticks, and each class has its own time,
       which stops while its front is 2^22 ticks overdue.
     - ``test=budgets``, reference model tests
   * - R2-6
     - With more keys than slots, closing a batch only after an arrival
       misses makes every new key wait for the grant, so one descriptor is
       taken every four cycles.
     - serious
     - The lowest-index OPEN slot is evicted ahead of need, while fewer
       than 3 slots are FREE and no eviction awaits its grant. The reserve
       of 3 is to be confirmed against the RTL's ``EVICT_RESERVE``.
     - obt unit test in ``tests/unit/obt``, ``test=workload`` (more groups
       than slots)

2 Not adopted
=============

The first review held that the sign-off cell limit of 164,000 is twice the
planned size and would let a design of 246,000 cells pass. The limit is
kept as a ceiling, because synthesis settings alone move the cell count by
about half. The planned size of about 82,000 cells is met by setting
``OPEN_SLOTS`` within 16 to 80 at the first synthesis, and the project's
own figure reports the count against 82,000.
