===============================================
R09 Overflow over the store rows: attempts
===============================================

The global route of the frozen outline still leaves single-track overflows
on M6 over the store macro rows. R03 traced them to the store's read data.
Each row's four bank captures are AND-ORed into the row register
``row_q``, so up to four 256-bit buses cross back-to-back macro pairs to
wherever placement puts that register and its OR gates. Over a macro, M6
is the only horizontal signal layer. The detailed router closes on these
routes without a marker, so the overflow is a note of the global route
and not a fault of the routed layout.

The figures before any attempt come from the flow of commit 2e3f1e7 at
eight threads (repair margins of R08). The flow was run again from an
empty build folder on a new machine at commit b2b59c8 and gave the same
figures::

   global_route: overflow 96
   global_route: overflow after repair 40

Three attempts at the cause were judged at placement and global route.

1. Each bank's 522 registers held in the channel that its macros face, as
   the plan draws it (R03). The captures then lie up to 200 um from the
   row register, and the placed setup slack fell to -495.6 ps. Taken back.
2. The row registers fenced in the middle band (R03). The band's other
   cells were then at 143% of its area. Taken back.
3. The heap and link channels widened from 15.12 to 15.66 um, so that they
   get standard-cell rows (minus the halos, 15.12 um snaps below the
   15 um row width, so these channels had none). This is the one change
   of the table below. With regions that also held heap levels 5 to 7 in
   the heap channels, the overflow rose to 13,547 tracks and setup after
   repair was -798 ps, so the regions were dropped before this run.

The attempt of the third kind at eight threads against the main flow at
the same count is shown below. Setup is the worst slack of group ``clk``
at the slow corner after the repair of the global-route stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow before and after repair
     - Setup at global route (ps)
     - Wire length (um)
     - Cell area (um2)
   * - Main flow, commit 2e3f1e7
     - 96, 40
     - +19.7
     - 1,313,214
     - 15,605
   * - Heap and link channels 15.66 um wide
     - 165, 113
     - -5.2
     - 1,268,362
     - 15,417

The wider channels shortened the wires by 3.4%, because placement used
the new rows, but the cells placed there pull more nets across the heap
and link macros, and the overflow and setup both became worse. The
attempt was not taken further than global route and was not adopted.

The form that the cause calls for, a row read path merged channel by
channel along the data flow so that one 256-bit bus crosses each macro
pair on its way east, was not built or judged. It needs an RTL change to
the descriptor store, a passing bench and an equivalence proof, and it
remains the next attempt. The overflow therefore stays a listed note with
its best figure: 40 single-track overflows after repair, with no router
marker after detailed routing.
