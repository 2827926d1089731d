==========================================================================
R12 Derivative at 64 slots: synthesis, trial placement and floorplan
==========================================================================

The derivative ``dispatcher_s64`` was synthesized at 64 open-batch slots,
placed on a trial outline, and taken through clock trees, routing, the
router's ECO stage and the input hold rounds. All runs used eight threads
on the settings of ``flow/settings_s64.tcl``. The layout figures are those
of the flow's own timer at both corners, with the macros' typical views, so
they are estimates until sign-off.

1 Synthesis
-----------

Synthesis of ``rtl/s64/files.f`` gave the figures below, against those of
1.0 at 16 slots.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (16 slots)
     - Derivative (64 slots)
   * - Cells
     - 82,305
     - 110,333
   * - Registers
     - 20,073
     - 24,971
   * - Area with the macros (um2)
     - 39,363 (R01)
     - 43,252
   * - Estimated slack (ps)
     - 0
     - 0

That is 585 cells a slot, near R01's 530, and within the cell ceiling of
220,000.

2 Trial placement
-----------------

The outline was computed once from the trial netlist, as in section 12.1 of
the specification: 17,812 um2 of cells at scan-flop size and 27,834 um2 of
macros in a 4:3 core of 62.0%, which gave a die of 318.33 x 238.68 um. The
trial placement had no region beyond the port strips of 1.0. Its placed
setup at SS (scan flops, clock gates, 5% OCV, 27 ps uncertainty, ideal
clocks) is compared below with that of 1.0 at the same stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - Derivative, trial
   * - Placed WNS (ps)
     - -48.8
     - -24.3
   * - Placed TNS (ps)
     - -29,699
     - -6,396
   * - Worst path of the open-batch table (ps)
     - -40.0
     - -14.1

The worst path overall runs from a head buffer's deadline to the time
base's hold flag. ``flow/table_paths.tcl`` reported the worst path of each
step of the table's loop on the trial placement::

   arrival_to_slots   slack    77.8 ps
   arrival_to_counts  slack     6.4 ps
   arrival_to_append  slack     3.6 ps
   slots_to_slots     slack   -14.2 ps
   slots_to_counts    slack     6.8 ps
   counts_to_slots    slack   100.1 ps
   config_to_slots    slack    -6.8 ps
   slots_to_arbiter   slack   108.2 ps
   arbiter_to_slots   slack   257.9 ps

The worst table path is a slot's own due compare (key class bits, close
limit select, 24-bit compare into ``due``), which is the same length at
16 slots. The one-cycle loop itself (arrival register, compare, hit
reduction, free count) met by 6.4 ps, and its budget by stage stands in
section 18.2 of the specification. The plan's table in groups of 16 slots
with copies of the broadcast registers was therefore not built into the
derivative: no placed path called for it.

3 Ring region
-------------

After the clock trees of the trial placement the worst ends were the scan
enables of the ``ring_clk`` flops::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring_unit.u_request_fifo.u_rd_gray_sync.sync_reg[2]$_SDFF_PP0_
    454.5  762.4 v input external delay
    ...
   -110.7   slack (VIOLATED)

Placement had moved the ``ring_clk`` side of the ring unit north: the
median height of the ring nodes and FIFO flops was 151 um, against 53 um in
1.0, while the ring pins and ``scan_en`` sit on the south edge. The port's
budget counts from the mean ``clk`` arrival, 314 ps at this stage against
298 ps in 1.0, which leaves about 80 ps for the ``scan_en`` branch to these
flops. The flops of the nodes, FIFOs and port registers were then held to
a box of the west zone. Three boxes were judged at global route, each
from the floorplan on.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ring box (um from the core corner)
     - ``scan_en`` to ring (ps)
     - Group ``clk`` (ps)
     - TNS (ps)
     - Overflow after repair
   * - None (trial)
     - -82.6
     - -25.5
     - -40,115
     - 87
   * - x 10 to 65, y 0 to 60
     - -36.5
     - -32.2
     - -14,305
     - 89
   * - x 26 to 64, y 0 to 40
     - -28.6
     - -12.3
     - -10,108
     - 80
   * - x 10 to 64, y 0 to 36
     - -31.2
     - -27.4
     - -39,900
     - 100

The third box was kept. Its placed WNS before the clock trees is -121.7 ps,
on a heap level 7 to level 6 write path that placement repair left behind
two x1 inverters (107 ps on the last one), which the clock tree stage's
repair mended. Placed timing of this layout is therefore not within 5% of
the period before the clock trees. The trial placement was, and the
table's paths were within 25 ps in both.

4 Global route overflow
-----------------------

``flow/overflow_causes.py`` names each overflow after repair by what lies
below it and the units of its nets, tracing through buffers up to four
nets away. For the kept layout it gave::

   # 77 entries, 80 tracks of overflow
   total   34  over u_descriptor_store     nets of u_descriptor_store
   total   19  over rows                   nets of u_ring_unit
   total   15  over rows                   nets of u_descriptor_store
   total    8  over margin                 nets of u_descriptor_store
   total    1  over margin                 nets of u_batch_order
   total    1  over u_batch_order          nets of u_batch_order
   total    1  over u_link_manager         nets of u_batch_order
   total    1  over u_classifier           nets of u_open_batch_table

All are horizontal and single-track but three. The causes are as follows.

* 57 tracks serve the descriptor store: its row read over and between the
  south row's macros at x 140 to 240 um and along the core margin below
  them, and over the north row. These are the row read merge of R09. The
  store unit with the row read merged channel by channel was not built.
* 19 tracks lie in one column at x 29.4 um, y 7 to 33 um, the west edge
  of the ring box, where the ring unit's nets from its pins west of the box
  enter it. The box of x 10 to 64 um, which covers those pins, moved them
  but gave 100 tracks in all and worse timing.
* 4 tracks of heap, issue and table nets over a heap macro, a link macro,
  the budget table and the east margin.

The detailed router closed every route without a marker, so these stay a
note of the global route.

5 Routing and input hold
------------------------

The figures below are the flow's at both corners.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC
   * - Clock trees
     - -66.3
     - -185,711
     - 
     - 
   * - Global route, after repair
     - -28.6
     - -10,108
     - +11.7
     - 
   * - Detailed route
     - -9.4
     - -34.2
     - +6.7
     - 0
   * - Router's ECO stage
     - +8.3
     - 0
     - +8.3
     - 0

Timed as sign-off times the ports (OpenROAD, one mode and corner a
session, on an extraction with the kit's rules), the least input hold at
FF after the router's ECO stage was 7.3 ps on ``ring_in_data[26]`` in both
modes. The input hold rounds of release 1.1 then buffered the ends of 69
input ports (79 buffers in round 1).

The scan chains are the 17 of 1.0: 16 ``clk`` chains of 1,534 or 1,535
flops and one ``ring_clk`` chain of 417.

6 Releases 1.0 and 1.1 rebuilt
------------------------------

The derivative shares the RTL, constraints and scripts of 1.0, which now
take its slot count from a define and read a level's settings file. Commit
c9666ce, which brought these changes, was cloned into an empty folder and
``make final``, ``make -j 2 eco1`` and ``make eco1-final`` were run on
eight threads. The same was done for commit 669fc67, the last of release
1.1, in another folder. The MD5 sums below agreed with each other and with
the build of S06.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - File
     - MD5
   * - ``build/dispatcher/synth/dispatcher.v``
     - 1d688e8fb8138479eed0e3d78cca6c06
   * - ``build/dispatcher/flow/9_routed.def``
     - 4d99dea88a0566d764d63f584cb639ca
   * - ``build/dispatcher/flow/10_eco.def``
     - 152d803fd83a7678057a887a0aa50d86
   * - ``build/dispatcher/final/dispatcher.def``
     - 1fb84fe008dac2d569989bd7fb313473
   * - ``build/dispatcher_eco1/flow/10_eco.def``
     - b54ce4825bbee02ea353d0cd1a295d42
   * - ``build/dispatcher_eco1/final/dispatcher.def``
     - 6195af92aa54e6b13c15dcb9a0fa33be

The whole sign-offs of 1.0 and 1.1 were not run again on the rebuilt
databases.

7 Not run or not met
--------------------

* The table in groups of 16 slots was not built into the derivative.
* Placed timing of the kept layout before the clock trees: -121.7 ps.
* The store's channel-by-channel row read was not built, and the ring box
  leaves a column of 19 overflow tracks at its west edge.
