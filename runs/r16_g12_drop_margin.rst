=========================================
R16 Drop margin of the 1.2 GHz grade
=========================================

The grade ``dispatcher_s64_g12`` keeps the bump plan and the feed points
of 2.0, and its limit of static drop is 1.9% on each rail. S09 read
``VDD`` at 1.90% (13.3 mV), with no margin, at the class 3 level 7 heap
macro, and ``VSS`` at 1.44%. This run puts M6 straps over the two level 7
heap macros at the ends of the east column (commits cc42142 and f53ecac),
lays the grade out again and reads the drop with the sign-off's ``ir``
check alone. The aim was 1.85% or less on ``VDD``. Every drop figure
below, the sign-off's included, rests on the typical-only SRAM models and
the specification's macro figures, and is an estimate. So are the slacks
of paths through a macro.

1 Cause
-------

The worst points of S09's ``ir/VDD.voltage.csv`` lie at the two ends of
the east heap column, as the table shows (largest drop of each macro, or
of the cells in a 20 um bin).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Place in S09
     - Drop (mV)
     - Share of 0.7 V
   * - Class 3 level 7 heap macro, (294.0, 16.1) um
     - 13.30
     - 1.90%
   * - Class 1 level 7 heap macro, (294.0, 222.6) um
     - 12.83
     - 1.83%
   * - Cells of the strip, south-east corner, (305.9, 4.0) um
     - 12.11
     - 1.73%
   * - Class 3 level 6 heap macro, (294.0, 44.2) um
     - 11.75
     - 1.68%

A heap macro draws 8.2 mW in the sign-off's power, 11.7 mA on an 8.4 by 28
um outline. The nearest ``VDD`` pad of the south-east macro is centred at
(270.8, 19.3) um, 23 um west, and the next one at (295.1, 69.3) um, 53 um
north. The north-east macro mirrors this. The macro's grid is five M5
pairs of 0.216 um, and each joins every ``VDD`` M8 strap above the macro
through a stack of 4 by 3 cuts, so 25 stacks feed a macro.

The own estimate (``flow/ir_estimate.tcl``) was run on S09's routed design
with its supply wiring removed and ``flow/pdn.tcl`` run again, which
reproduced S09's estimate to the digit. Layers and cuts were then given
almost no resistance in turn. The table gives the estimate at the class 3
level 7 macro.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Estimate on S09's routed design
     - Drop (mV)
   * - S09's grid
     - 15.57
   * - M8 and M9 without resistance
     - 3.32
   * - M8 at half its resistance
     - 11.23
   * - M9 at half its resistance
     - 13.08
   * - Every cut layer without resistance
     - 12.86
   * - V5 to V7 without resistance
     - 14.40

About four fifths of the drop lies in the M8 and M9 mesh, most of it in
M8, which carries the current east from the pad. R15 found that M8 and M9
cannot widen under the deck. The block can only add paths beside M8 and
tie them to the macro's M5 straps along more of the macro's width.

2 Change
--------

Each variant below was built on S09's routed design as in section 1 and
estimated at 833 ps. The table lists the drop at the two level 7 macros.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - Class 3 (mV)
     - Class 1 (mV)
   * - S09's grid
     - 15.57
     - 14.93
   * - Core M6 of 0.544 um under the five south ``VDD`` M8 straps, whole width
     - 13.41
     - 14.93
   * - The same M6 east of x 262 um only
     - 13.42
     -
   * - The same M6 over the east strip only
     - 15.63
     -
   * - M6 of 0.544 um over both macros, one V6 and V7 array over the macro width
     - 14.06
     - 13.49
   * - The same, array cut to 20 columns
     - 15.77
     - 15.09
   * - M6 of 0.544 um between the M8 straps, joined to M5 only
     - 15.31
     - 14.67
   * - Two M6 of 0.416 um under each M8 strap, one array each
     - 13.61
     - 13.06
   * - M6 of 0.544 um, single cuts at 0.128 um (kept, on the M7 tracks)
     - 14.36
     - 13.78
   * - M6 of 0.544 um, single cuts at 0.096 um
     - 14.30
     - 13.72
   * - Two M6 of 0.416 um, single cuts at 0.128 um
     - 13.90
     - 13.35

The core M6 gained most, and all of it came from the 15 um channel between
the two heap columns, east of the pad. pdngen draws core straps over the
whole width and cuts them only at macro grids, so these straps would also
have run through the channels of the store rows, where S09's overflow
lies. They were not kept. M6 over the macro itself comes second, provided
that M6 is tied to M8 along the whole macro width.

The first full layout, from a state before commit cc42142, used one V6 and
V7 array over the macro width (7 by 107 cuts). Its M7 is then as wide as
the macro, and the flow's KLayout deck, run on a clip of that layout's GDS
around the south-east macro, marked rule M7.W.2 (640 nm at most) five
times. Stock blocks do not break that rule, so sign-off's ``drc`` would
fail wherever its windows fall on the macros. Single cuts at 0.128 um give
each cut an M7 pad of its own, 32 by 54 nm, and cost 0.3 mV of the
estimate (commit cc42142). Those cuts sat 30 nm off the M7 tracks, so each
row of cuts closed every M7 track over the macro. On the tracks (commit
f53ecac) they leave every other M7 track free, with the same estimate. Two
straps of 0.416 um would gain another 0.46 mV but take about 24 of the 84
M6 tracks in each 5.4 um over the macro, against 11. M6 is the only
horizontal signal layer there, and the issue port's nets cross it.

``flow/pdn.tcl`` now takes ``macro_m6_straps``, a list of instance names
and M6 widths. Each named macro gets a grid of its own, ahead of the grid
of its cell, with the cell's M5 pairs, an M6 strap under every ``VDD`` M8
strap, and single V6 and V7 cuts on every second M7 track between them.
Only ``flow/settings_g12.tcl`` sets it, for the class 1 and class 3 level
7 macros with straps of 0.544 um. M8, M9, the pins and the feed points are
unchanged.

3 Results
---------

Each grid was laid out with ``make g12-layout`` in a build folder of its
own and read with ``signoff run signoff/dispatcher_s64_g12.toml --only ir
-j 4``. The kept layout is that of commit f53ecac, whose final DEF has MD5
7198bbce51cf6dbc0deff20c21d68d1c. The table compares the three layouts
with S09, by the sign-off's drop and by the own estimate of each
``10_eco.def`` at the two level 7 macros (mV).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - S09
     - One array
     - Single cuts, cc42142
     - Kept, f53ecac
   * - ``VDD``, sign-off
     - 1.90%, 13.30 mV
     - 1.67%, 11.71 mV
     - 1.71%, 11.94 mV
     - 1.71%, 11.95 mV
   * - ``VSS``, sign-off
     - 1.44%, 10.1 mV
     - 1.44%, 10.1 mV
     - 1.44%, 10.1 mV
     - 1.44%, 10.1 mV
   * - Estimate, class 3 macro
     - 15.57
     - 14.10
     - 14.36
     - 14.38
   * - Estimate, class 1 macro
     - 14.93
     - 13.47
     - 13.75
     - 13.76

The sign-off reads the kept layout as follows::

   PASS  ir           2 of 2 items passed, 1052 s
   drop/VDD pass 1.7066 % (at most 1.9), 11.9 mV at u_batch_order.g_class[3].u_heap.g_level[7].g_sram.u_level.u_ram.u_macro (293.998, 16.08)
   drop/VSS pass 1.4426 % (at most 1.9), 10.1 mV at u_batch_order.g_class[1].u_heap.g_level[5].g_sram.u_level.u_ram.u_macro (293.998, 166.392)

``VDD`` now meets 1.85% with 0.99 mV to spare and 1.9% with 1.35 mV. The
worst point is still the class 3 level 7 macro, and the next ones are
close to it: the strip's south-east corner at 11.80 mV, the class 3 level
6 macro at 11.70 mV and the class 1 level 7 macro at 11.43 mV. A further
step on the south-east macro alone would therefore gain little. The power
that the sign-off spreads is 307 mW in every run. From estimate to
sign-off, the factor at the class 3 macro is 0.854 on S09's grid and 0.83
with the straps, against R15's 0.727 at the macro clock buffers. The
layout with one array reads 0.23 mV less than the kept one, which is what
the single cuts cost.

Both maps are drawn by ``flow/ir_map.py`` from the sign-off's
``ir/VDD.voltage.csv``, S09's first and the kept layout's second, on one
scale of 0 to 14 mV, with a cross at the worst point. A macro is filled
with the drop that the sign-off gives it.

.. image:: ../doc/ir_g12_vdd_m5_pairs.png

.. image:: ../doc/ir_g12_vdd_m6_straps.png

4 Routing cost
--------------

Placement and the clock tree are those of S09. The ``COMPONENTS`` of
``6_placed.def`` and ``7_cts.def`` have the same MD5 in every run, so each
difference below starts at global routing. The table gives the router's
figures of the two layouts with single cuts against S09.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - S09
     - cc42142
     - f53ecac
   * - Global route overflow before and after repair
     - 75, 35
     - 73, 33
     - 83, 41
   * - Overflow east of x 280 um after repair
     - 3
     - 0
     - 5
   * - Router markers, ECO stage and input hold round
     - 0, 0
     - 0, 0
     - 0, 0
   * - Router's ECO stage WNS, TNS, hold (ps)
     - -1.6, -59.6, +9.6
     - +3.9, 0, +9.9
     - +0.2, 0, +9.7
   * - Cell area, utilization
     - 22,424 um2, 68.3%
     - 22,427 um2, 68.3%
     - 22,353 um2, 68.2%

The two layouts with single cuts differ only in where the cuts sit over
two macros, yet their overflow after repair is 33 and 41 tracks and their
WNS +3.9 and +0.2 ps. That is the router's own spread, and S09's overflow
lies within it. The overflow lies in the store rows, as in S09. East of x
280 um, S09 had two tracks over the class 3 macro and one over the class 1
macro, and the kept layout has two over each and one at the south edge.
The layout with one array read 81 and 74 tracks, because its repair ended
without the congestion reroute that the others took.

The ECO stage's worst path is ``scan_en`` in every run, and its tree is
being changed apart from this run, so only the paths near the straps are
compared. The timer's extraction of each ``10_eco.def`` gives these slacks
(ps, setup at SS, hold at FF) for paths that start or end at the two level
7 macros, or that end on a cell within the boxes of x 285 to 320 um at y 0
to 36 um and 202 to 240 um.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Paths
     - S09
     - f53ecac
   * - From the macros, setup and hold
     - +2.0, +168.0
     - +11.4, +169.0
   * - Into the macros, setup and hold
     - +6.3, +15.7
     - +11.4, +17.7
   * - Into the boxes, setup without ``scan_en``, and hold
     - +5.1, +10.9
     - +11.4, +10.9

Over the two macros the straps take about 11 of the 84 M6 tracks in each
5.4 um, and each row of cuts every other M7 track.

The own pin check (``make g12-check-pins``) passes on every layout, with
726 signal pins and the 312 ``VDD`` and 328 ``VSS`` feed points of 2.0.
The generated ``signoff/power_sources_g12.toml`` did not change.

5 Releases 1.0 and 2.0
----------------------

``make pdn`` and ``make s64-pdn`` were run in this branch at both commits
and again with the ``flow/`` of main (d35f068) on the same floorplans. The
``2_pdn.def`` files are identical, so their special nets are too, as the
table shows. The grade's settings with the option emptied also give S09's
``2_pdn.def``, MD5 2346f807cd2a6ee5719a27f20ee1376f.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - ``2_pdn.def`` MD5
     - ``SPECIALNETS`` MD5
   * - 1.0
     - 9eb2d6e3a64abf6d5039e9085642727a
     - 5c31104aacb4150692cd9608e30f8975
   * - 2.0
     - f2682a413b1eed9b9eea08d8b2a101ac
     - 0e9def937f017bea005f33f4ed8ba7f4

6 Other checks
--------------

The sign-off's ``routing`` check was run alone on the kept layout and
passed: no router marker with fixed wires included, no open of 150,742
signal nets, no short. Its report line reads::

   PASS  routing      6 of 6 items passed, 791 s

The rest was not run:

* The sign-off's ``drc`` and ``lvs``. The deck was run only on clips of
  16 by 34 um around the two macros. On the kept layout it marked no rule
  that S09's clips did not, and the rules whose counts rose (V5.M6.AUX.2,
  V7.M8.AUX.2, M4.S.3, M4.S.4 and M4.S.5) are among those that stock
  blocks break.
* Timing sign-off and the own port checks of the new layout.
* ``VSS``, which the change does not touch.

7 Not adopted
-------------

The straps entered the grade together with the ``scan_en`` tree of R17
(commit 12436cc) for its sign-off of record. That attempt was stopped
after the router's ECO stage, which read -5.4 ps (TNS -398.6 ps) on
``scan_en`` into class 0 heap stage 7 and moved 13,641 flops to LVT. The
same placement and clock tree without the straps read +15.4 ps there with
8,652 flops moved (R17). The stage buffered the ``scan_en`` trunk anew
once global routing changed: twelve repair cells from the root to the
group's cell, 191 ps, where the layout without straps had eight. Whether
the straps cause that or only shift the router's spread, which moved this
record's two layouts with single cuts by 3.7 ps, was not settled. With no
room for a second full pass, the straps were taken out again (commit
3dd7331), and the grade keeps the grid of S09, whose drop on ``VDD`` is
at the limit of 1.9%. The option stays in the history at commit f53ecac.

Run record "R19 Drop straps and the scan_en tree of the grade" settles
the question: the same miss appears without the straps once the routing
of the tree changes, and S10's margin on the far enables came from the
repair on global routes.
