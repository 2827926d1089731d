======================================
S06 Sign-off of record of the ECO
======================================

Commit ead53a3 was cloned into an empty folder with an empty build
folder. ``make release-1.0`` rebuilt release 1.0 (cell list, synthesis,
layout, ECO stage, GDS, views and pictures) and ran its own checks, and
``make -j 2 eco1-signoff SIGNOFF_FLAGS="--record -j 8"`` then built the ECO
of run record R11 on the routed 1.0 database, its GDS, views and pictures,
ran the ECO's own checks and the whole sign-off of
``signoff/dispatcher_eco1.toml``, and wrote the ECO's rows of
``runs/signoff.csv``::

   PASS  frozen       7 of 7 items passed, 702 s
   PASS  electrical   19 of 19 items passed, 1526 s
   PASS  slack        36 of 36 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 2323 s
   PASS  ir           2 of 2 items passed, 2513 s
   PASS  drc          3 of 3 items passed, 2856 s
   PASS  sdc          23 of 23 items passed, 3481 s
   SIGNOFF PASS dispatcher_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rebuilt 1.0 databases (routed and final DEF) were byte for byte those
of the working tree of the same session, and so were the ECO's. The whole
sign-off of 1.0 that ``make signoff`` runs between the two was not run
again in this run; S05 and the release run of 1.0 stand for it.

The project's own checks of the ECO's build::

   PASS: input hold at FF at least 15.0 ps in both modes, setup by interface within 18.2 ps of the start
   PASS: every instance approved, SLVT 11.2 %
   PASS: floorplan and scan targets met
   PASS: every chain shifts with the netlist's length and polarity
   PASS: rtl / synthesized / final netlist   (four-state reset check)
   eqcheck_job: PASS                      (ECO netlist against the RTL)

``signoff/pending`` is empty.

1 Frozen figures
================

The frozen check compared the final layout with the routed 1.0 database
(``build/dispatcher/flow/10_eco.def``), which has no fill. Its figures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Value
     - Note
   * - ``cells_added``
     - 168
     - 161 hold buffers and 7 cloned drivers; fill is not counted
   * - ``cells_removed``
     - 0
     -
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - No start cell moved; only new cells were legalized
   * - ``nets_rerouted``
     - 347
     - Nets of the inserted buffers, the split nets and their neighbours

2 Input hold by interface
=========================

The worst port slack by interface before and after the ECO is listed below
in ps, from ``eco/check_ports.py`` on the extracted start and final layouts
(OpenROAD, one mode and corner a session). Hold is at FF, setup at SS.
Each row gives the value and port before, then after::

   hold func FF, worst port slack by interface (ps):
     Ingress in              3.3 sq_data[138]           21.4 sq_data[59]
     Ingress ready          45.1 sq_ready               45.1 sq_ready
     Issue out              53.8 iss_data[88]           53.8 iss_data[88]
     Credit in              19.2 crd_return[2]          23.8 crd_return[0]
     Ring in                11.2 ring_in_valid          21.5 ring_in_data[34]
     Ring out               48.3 ring_out_data[45]      48.3 ring_out_data[45]
     Reset and scan in      11.6 scan_in[16]            21.2 ring_rst_n
     Scan out               60.9 scan_out[4]            60.9 scan_out[4]
   hold shift FF, worst port slack by interface (ps):
     Ingress in              2.9 sq_data[138]           22.5 sq_data[59]
     Ingress ready          45.5 sq_ready               44.1 sq_ready
     Issue out              54.2 iss_data[88]           52.8 iss_data[88]
     Credit in              18.8 crd_return[2]          24.9 crd_return[0]
     Ring in                11.2 ring_in_valid          21.5 ring_in_data[34]
     Ring out               48.3 ring_out_data[45]      48.3 ring_out_data[45]
     Reset and scan in      11.6 scan_in[16]            21.2 ring_rst_n
     Scan out               61.3 scan_out[4]            59.9 scan_out[4]
   setup func SS, worst port slack by interface (ps):
     Ingress in             50.8 sq_data[229]           49.3 sq_data[189]
     Ingress ready         170.5 sq_ready              170.0 sq_ready
     Issue out              85.2 iss_data[241]          84.8 iss_data[241]
     Credit in             261.0 crd_return[5]         255.8 crd_return[2]
     Ring in              1852.8 ring_out_ready       1852.8 ring_out_ready
     Ring out             2131.5 ring_in_ready        2131.5 ring_in_ready
     Reset and scan in      26.5 scan_en                27.0 scan_en
     Scan out              141.3 scan_out[7]           140.8 scan_out[7]
   setup shift SS, worst port slack by interface (ps):
     Ingress in           4732.2 sq_data[229]         4730.3 sq_data[189]
     Ingress ready        4851.1 sq_ready             4851.1 sq_ready
     Issue out            4585.8 iss_data[241]        4585.8 iss_data[241]
     Credit in            4762.4 crd_return[5]        4756.7 crd_return[2]
     Ring in              4352.8 ring_out_ready       4352.8 ring_out_ready
     Ring out             4631.5 ring_in_ready        4631.5 ring_in_ready
     Reset and scan in    4706.3 ring_rst_n           4699.5 scan_in[16]
     Scan out             4654.5 scan_out[16]         4654.4 scan_out[16]
   PASS: input hold at FF at least 15.0 ps in both modes, setup by interface within 18.2 ps of the start (0 failures)

``ring_in_data[62]`` (no logic) and ``scan_en`` in shift mode (held by
case analysis) reach no timed end and are not judged.

3 Figures against 1.0
=====================

The figures below are sign-off's, S05 for 1.0 and S06 for 1.1. Drop, power
and every path through a macro are estimates on the typical-only macro
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - S05 (1.0)
     - S06 (1.1)
   * - Setup slack
     - +26.5 ps
     - +27.0 ps
   * - Hold slack
     - +3.3 ps (``sq_data[138]``)
     - +10.9 ps (register path; inputs at least +21.2 ps)
   * - Placed standard cells (no taps or fill)
     - 104,377
     - 104,545
   * - Cell area
     - 15,521 um2
     - 15,535 um2
   * - Wire length
     - 1,084,411 um
     - 1,084,608 um
   * - Largest fanout
     - 65
     - 63 (limit 63)
   * - Static drop VDD / VSS
     - 1.72% / 1.53%
     - 1.72% / 1.53%
   * - Power at TT
     - 263.1 mW
     - 263.2 mW
   * - Clock skew, port skew
     - 23.1 ps, 13.3 ps
     - 23.1 ps, 13.3 ps
   * - Mutants caught (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - Router markers, DRC violations
     - 0, 0
     - 0, 0

``eco/check_held.py`` compared the ECO's sign-off figures with the
recorded figures of 1.0::

   PASS: 15 recorded figures of dispatcher compared with those of dispatcher_eco1 within 2% (slacks: of 0.909 ns), 0 beyond

4 What was not run or judged
============================

- The sign-off of 1.0 inside ``make signoff`` was not run in this run.
- The DRC deck sampled 143 of the die's 713 windows, and the rule classes that
  stock blocks also break were not judged.
- The global route of 1.0 left 57 single-track overflows; the ECO routed
  its nets incrementally and wrote no congestion report.
- Mutant survivor 1 stays argued equivalent (bench README, section 4.1).
- No parent placed, routed or clocked the block.

Times on eight threads: release 1.0 with its own checks
19 minutes, the ECO with its rounds, GDS, views and pictures 24 minutes,
the ECO's own checks 15 minutes, and the whole sign-off 58 minutes.
