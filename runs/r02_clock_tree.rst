=========================================
R02 First clock tree on the trial netlist
=========================================

The trial netlist's placement (commit a0c0d65, +11.9 ps at SS with ideal
clocks) was taken through the new clock tree stage: macro clock pins held
off the tree and hung on its nearest leaf afterwards, clock wires valued as
M5, a skew bound of 30 ps, the constraints read again behind the tree, and
setup and hold repair at the slow and fast corners together.

The trees themselves came out as planned.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency (ps)
     - Skew (ps)
   * - ``clk``
     - 19,655
     - 891
     - 242 to 255
     - 12.9
   * - ``ring_clk``
     - 417
     - 12
     - 86 to 88
     - 2.0

Repair left two kinds of misses at SS, 122 ends in all::

   path delay   -55.6   scan_en -> u_ring_unit.u_request_fifo.word[2][56]/SE
   clk          -35.3   heap level 7 macro -> heap level 6 wdata_in[17]

The first is the crossing bound from ``scan_en`` to the ``ring_clk`` scan
flops. Behind the tree the input delay counts from the mean arrival of
``clk`` (272 ps), so 454.5 ps of budget put the pin at 726 ps, while the
bound of 909 ps ignores clock latency. With 62 ps of setup at the scan
enable, 120 ps are left from the pin to the flops, and the enables of the
ring flops hung behind seven stages of the clk side's repeater chains
(177 ps). The second kind is three hold buffers (152 ps at SS) that hold
repair put on a macro write-data pin, which both a short path from a
forwarding flop and the long path from the level-7 read data reach. A
second setup pass behind hold repair now follows in the script.

The scan enable was then given a tree of its own (R05).

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree, before repair
     - After repair
   * - Setup WNS at SS (ps)
     - -136.7
     - -55.6
   * - Setup TNS (ps)
     - -54,621
     - -19,468
   * - Hold WNS, both corners (ps)
     - -60.2
     - +10.0
   * - Hold buffers
     - 0
     - 8,305

Not checked here: the skew at the port registers against the
specification's limit, which sign-off measures.
