=================================================
Batch Coalescing Dispatcher: Design Review
=================================================

1 Findings
==========

The specification was reviewed twice before design work, by working
concrete cases through it. Each finding that held is listed below with its
failing case, its severity, the fix now in the specification and the test
or run that covers it. Rows DR-1 to DR-11 are from the first review and
R2-1 to R2-6 from the second. Rows F-1 to F-9 are faults found later, in
unit tests, the testbench, trial synthesis and sign-off, which changed the
architecture and are kept in the same form. Bench runs are named by their
``test=`` argument.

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
     - Either reset clears both halves of both FIFOs, and the ring ports
       stay idle until both sides are out of reset. The first fix carried
       each raw reset into the other domain, which left a gap (row F-6).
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
     - An OPEN slot, taken in rotation, is evicted ahead of need while fewer
       than 3 slots are FREE and no evicted slot is still CLOSING. The
       reserve is derived in the specification, section 6.3.
     - obt unit test in ``tests/unit/obt``, ``test=workload`` (more groups
       than slots)
   * - F-1
     - A close with an earlier deadline is placed ahead of a class's front
       between an issue decision and its pop. The pop removes the new
       front, so the decided batch stays and issues twice, and the new
       batch is lost.
     - serious
     - The pop names the record index that the decision saw, and the head
       buffer removes the entry with that index, the first or the second.
     - ``test=tenants``
   * - F-2
     - A class 0 batch of eight finds too little room in the link free
       queue for its frees, or its front is hidden while a refilled record
       is read, and a lower class goes ahead of it.
     - serious
     - The free-room condition is removed, because recycling bounds the
       free queue (row F-3). A class whose front is busy stops the
       priority scan, so the decision waits for it.
     - ``test=workload``, issue unit test in ``tests/unit/back``
   * - F-3
     - With one-member batches and descriptors gathered in few banks, free
       writes lose their bank cycles to walks and entry writes, the free
       queue fills and the issue figure rises above 2.0.
     - serious
     - Freed indices go straight back to allocation without a link
       access. The walk has the first claim on every bank and a free
       write yields only to it, so the free queue holds at most four.
     - ``test=banks``, ``test=tenants``
   * - F-4
     - The deadline took the class time of the cycle in which the
       descriptor left the skid buffer. A descriptor held there by
       back-pressure across a tick got a later deadline, which depended on
       the load of the table.
     - serious
     - The class time is captured in cycle 0, with beat 1 in the port
       flops, and travels with the beat. Back-pressure after cycle 0 does
       not change the deadline.
     - ``test=credits``, ``test=capacity``, reference model tests
   * - F-5
     - Framing was decided behind the skid buffer, so dropped and replaced
       beats took buffer entries ahead of a good descriptor, and its join
       came more than 5 cycles after its beat 1 in an otherwise idle
       block.
     - serious
     - Framing is decided at the port flops. A stray beat 1 never enters
       the skid buffer, and a replaced beat 0 still queued is overwritten
       in place. A replaced beat 0 already written to the store delays the
       beats behind it by one cycle, within the join bound.
     - ``test=framing``, the join bound assertion
   * - F-6
     - With a raw-pin reset synchronizer in each domain, the two sides act
       on an edge of ``rst_n`` about 3 ns and 10 to 15 ns after it. In
       between one side runs while the other has cleared its pointers, and
       stale frames leave on ``ring_out``.
     - serious
     - Each side sends a synchronized up flag to the other, lowers it
       before it clears its pointers, and moves frames only while both
       flags are up.
     - ring unit test in ``tests/unit/ring``, ``test=reset``,
       ``test=ring_reset``
   * - F-7
     - Trial synthesis at the planned 64 open-batch slots came out a third
       above the planned size of about 82,000 cells, at the edge of what
       one sign-off run fits.
     - serious
     - ``OPEN_SLOTS`` is 16 by default, the count nearest the planned
       size. The eviction reserve keeps the throughput at any count.
     - run record "R01 Trial synthesis and the open-slot count",
       ``tests/slots`` at 16 and 80 slots
   * - F-8
     - Sign-off adds each macro's own Liberty power to the figure the
       specification takes for it, so the design draws 264 mW, of which the
       twelve heap macros 90 mW at the east end. The planned mesh of 1.6 um
       straps on a 10.8 um pitch dropped 8.3% on VDD and 9.3% on VSS there.
     - serious
     - M8 and M9 straps on a 5.4 um pitch, M5 strap pairs of their own over
       every macro, and pads of both rails alternating along each row with
       a pair over each heap column pair.
     - ``ir``, run record "R07 Power grid for the heap macro load"
   * - F-9
     - A mutant that inverts a bit of the level-7 forwarding register of a
       heap survived, because no run filled a heap past level 7 and then
       sank replaces into it.
     - minor
     - Bench run that fills class 0 with about 200 batches of one and then
       streams replaces at full rate.
     - ``test=heap``, ``mutants``

2 Outcome of the second review
==============================

Every case of the second review held for the plan and was fixed in the
design, as listed below.

* R2-1 was fixed by moving every heap operation down one level per cycle
  with starts two cycles apart, so the same-cycle forwarding of each level
  covers the following operation.
* R2-2 was fixed by a sorted head buffer of four entries with their
  records ahead of each heap, from which one-member batches issue every
  two cycles.
* R2-3 was fixed by sending a batch with no capable engine to
  ``default_engine`` with a count, and by letting an engine with no
  outstanding credits always take a batch.
* R2-4 was fixed by dropping a beat 1 where beat 0 is expected at the port
  flops and by ignoring credit returns until the sweep ends, with the
  engines and the fetch unit reset together with the block.
* R2-5 was fixed by holding budgets below 2^22 ticks and by a class time
  for each class that stops while its front is nearly 2^22 ticks overdue.
* R2-6 was fixed by evicting an OPEN batch, in rotation, ahead of need
  while fewer than 3 slots are FREE.

3 Review of the 64-slot derivative
==================================

The plan of the derivative at 64 slots was reviewed in the same way. Its
findings are listed below. Run records are named by their first word.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - At 64 slots the one-cycle match loop, the close limit broadcast and
       the close grant reach 64 to 131 loads over about twice the distance,
       an estimated 100 to 200 ps more at SS than the 36.5 ps of slack at
       16 slots.
     - serious
     - An SS budget by stage on a trial placement at 64 slots, and the
       table in groups of 16 slots if the placed paths call for it. The
       trial placement met the loop by 6.4 ps, its worst table path
       (-14.1 ps) is a slot's own due compare, and the flow's repair
       buffers the broadcasts under the fanout limit, so the flat table was
       kept (specification, section 18.2).
     - R12 (table paths by loop step, trial placement), R13 (table paths
       placed and routed on the kept layout), S08
   * - DR-13
     - A configuration that reuses the 16-slot design description
       elaborates 16 slots, so the RTL check, bench, coverage, mutants and
       throughput judge the wrong design.
     - serious
     - The derivative's file list defines 64 slots ahead of the shared
       RTL, and its design description, made by ``flow/s64.mk``, names
       that list and the derivative's bench.
     - S07 and S08 ``rtl``, ``bench``, ``coverage``, ``mutants``, goals
   * - DR-14
     - ASAP7 sign-off at about 110,000 cells can run out of the machine's
       48 GB at eight threads or beside a build.
     - serious
     - The derivative's sign-off runs alone at four threads from its own
       make target, which records the memory in use every five seconds.
     - S07 and S08 (peak memory and time)
   * - DR-15
     - The flow's timer reads port hold up to 5.9 ps higher than sign-off,
       so a flow that repairs to 15 ps ends near 9 ps.
     - serious
     - Ports timed as sign-off times them and input hold repaired to 21 ps
       at FF in both modes, as a stage of the derivative's flow.
     - R12, R13 (the port check of ``make s64-checks`` on the kept
       layout), S07, S08
   * - DR-16
     - The 1.0 overflow over the store rows comes from the row read merge
       on the one horizontal layer over the macros, which no floorplan of
       the same structure removes.
     - moderate
     - Each overflow after repair is named with its cause by
       ``flow/overflow_causes.py``. The store unit with the row read
       merged bank by bank was built and judged at global route. It
       removed 55 of 110 tracks before repair but lost 9.9 ps of worst
       slack, so it was not adopted.
     - R12, R13 (store judged, overflow by cause), S08

4 Review of the 1.2 GHz grade
=============================

The plan of the speed grade at 1.2 GHz (specification, section 19) was
reviewed in the same way, against each interface's share of 833 ps, what
each leaves inside the block, the cycle latencies and the drop at the
scaled macro power. Its findings are listed below. Run records are named
by their first word.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The plan took the figures of a slot's own due compare in R13
       (-23.6 ps placed, +102.5 ps routed) for the table loop. At 833 ps
       that compare would read about 100 ps short at placement and call
       for groups of 16 slots, which do not shorten a slot's own compare.
     - serious
     - The loop steps and the close limit broadcast decide the groups. A
       slot's own due compare gets its own remedy inside the cycle, for
       example a threshold computed and registered once a cycle.
     - R14 (table loop steps at placement and after the router's ECO
       stage at 833 ps, placed timing within 42 ps)
   * - DR-18
     - No cycle is free. One more register before the table update moves
       a join to cycle 6, one more store read stage moves the first issue
       beat to cycle 7, and a heap level of two cycles breaks the second
       pop or the rate. The heap compare has 511 ps after the macro read,
       setup and uncertainty, about 47 ps less than it takes as built.
     - serious
     - Every fix inside the cycle. The heap compare gets SLVT logic, a
       restructured compare and placement against its macro's pins,
       budgeted by stage.
     - The locked testbench with the RTL's latency assertions, the heap
       compare path in R14 and S09
   * - DR-19
     - The 1.94% on ``VDD`` of S08 grows to about 2.12% at 1.2 GHz.
       Moving pads breaks the drop-in, and a block limit of 2% would take
       the parent's 0.06%.
     - serious
     - The bump plan and feed points of 2.0 are kept, the grid inside the
       block is planned again where the drop lies, and the block limit is
       1.9% per rail.
     - Sign-off drop items at 1.9%, the worst point in S09
   * - DR-20
     - If the parent's wires to the fetch unit and the engines do not
       shorten with the clock, budgets of 542 ps and 376 ps leave them
       less time than at 1.1 GHz, and an interface with more than about
       120 ps of wire fails while the block signs off.
     - moderate
     - The budgets stay shares of the period, for the reason given in
       section 5. The integration notes give each external budget in ps
       at both grades, so that the parent checks its wires and the far
       units against them.
     - Integration notes, section on the grade (each external budget in
       ps at both grades)
   * - DR-21
     - The functional constraint starts ``scan_en`` half a period after
       the mean ``clk`` arrival and gives its capture at the ring flops no
       latency. At 833 ps it keeps about 166 ps against 204 ps at
       1.1 GHz and misses by about 26 ps, with the ring box and the pins
       already fixed.
     - moderate
     - A branch of ``scan_en`` to the ring box taken at its pin, ahead of
       the ``clk`` enable tree and any hold buffers, or a shorter ``clk``
       insertion delay. A pipelined ring scan enable would change the
       tester's protocol and is not taken.
     - ``scan_en`` to the ring flops in R14 and S09

5 Not adopted
=============

The first review held that the sign-off cell limit of 164,000 is twice the
planned size and would let a design of 246,000 cells pass. The limit is
kept as a ceiling, because synthesis settings alone move the cell count by
about half. The planned size of about 82,000 cells is met by setting
``OPEN_SLOTS`` within 16 to 80 at the first synthesis, and the project's
own figure reports the count against 82,000.

The review of the derivative held that its cell ceiling of 220,000 lets
330,000 cells pass and proposed 110,000. The ceiling is kept at twice the
planned size, for the reason given above.

Row DR-20 was not adopted as a change of budgets, because the statement
of work gives the ingress budget as 65% of the period and the fetch unit
and the engines are closed at the same grade.
