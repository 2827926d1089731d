===========================================
R01 Trial synthesis and the open-slot count
===========================================

The first synthesis of the full RTL (commit fe7cd62) at the planned 64
open-batch slots gave 110,232 cells, 24,918 of them registers, and
43,240 um2 including the macros. That is 34% above the planned size of about
82,000 cells, and at the edge of what one sign-off run of an ASAP7 level fits
on this machine.

The open-batch table is the only unit whose size follows the sizing
parameter. Synthesis was repeated at four smaller counts with the same script,
approved libraries and constraints (medium effort, slow corner, 909 ps).

.. list-table::
   :header-rows: 1

   * - ``OPEN_SLOTS``
     - Cells
     - Registers
     - Area (um2, with macros)
     - Estimated slack (ps)
   * - 16
     - 82,809
     - 20,068
     - 39,363
     - 0
   * - 24
     - 87,030
     - 20,876
     - 39,978
     - 0
   * - 32
     - 91,543
     - 21,685
     - 40,609
     - -2
   * - 40
     - 95,195
     - 22,493
     - 41,225
     - -2
   * - 64
     - 110,232
     - 24,918
     - 43,240
     - 1

Each slot costs about 530 cells. The rest of the design, about 74,300 cells,
is fixed by the function: four heaps of 255 entries with their head buffers,
the 256-bit ingress and issue paths, the store's bank capture and mux, and the
ring. The parameter was set to 16, the count that comes nearest the planned
size. Throughput does not depend on the slot count, since the eviction reserve
keeps free slots for new keys; slots only limit how many affinity groups build
at once.

Standard cells take 12,100 um2 at 16 slots and the 34 macros 27,261 um2, so
the plan's estimate of 12,400 um2 of cells holds. The floorplan then counts
the flops at their scan-flop size, which gave a core of 299.21 by 223.56 um
at 61.9% starting utilization.

The estimated slacks come from synthesis's own layout estimate (wires by
fan-out, clock tree and port buffers) and are not placed timing.
