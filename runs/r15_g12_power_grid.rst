===================================
R15 Power grid of the 1.2 GHz grade
===================================

The grade ``dispatcher_s64_g12`` keeps the bump plan, the feed points and
the floorplan of 2.0, and its block limit on static drop is 1.9% on each
rail. At 1.1 GHz the sign-off of record (S08) read 1.94% on ``VDD`` at the
macro clock buffer of the class 1 level 7 heap macro. The grid inside the
block was therefore planned again for 833 ps on the grade's trial layout
(R14), the ECO stage DEF of commit effe616 (MD5
3ee23af4c8f3230d0220d259a48bc55d). Every drop figure below is the
project's own estimate, not the sign-off's. It rests on the typical-only
SRAM models and on the timer's default activity.

1 Drop estimate
---------------

``flow/ir_estimate.tcl`` runs in the router like the stage scripts. It
reads a placed or routed DEF at the typical corner and takes each cell's
power from the timer at the clock of the constraints. Each macro gets its
Liberty power plus the figure of a limits file (``IR_LIMITS``). M8 and M9
get the resistance that sign-off takes, 10 ohm per um at their 40 nm
minimum width (0.4 ohm a square), because the kit gives them none. Each rail is fed at the M9 points
of a sources file (``IR_SOURCES``). The script writes the worst pin of each
rail on a cell that draws current, with its place, and the voltage of every
pin (``IR_OUT``). ``flow/ir_map.py`` draws a rail's drop from that file, the
largest drop in each 1 um bin, with the macros outlined and the worst point
marked.

The estimate was calibrated on the trial layout with the 2.0 conditions:
the 909 ps constraints and the macro figures of 1.1 GHz. The table gives
it against S08.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - S08 (sign-off, workload)
     - Estimate, trial layout at 909 ps
   * - ``VDD``
     - 1.94%, 13.5 mV, macro clock buffer of class 1 level 7, (298.6, 210.9)
     - 2.669%, 18.68 mV, macro clock buffers of class 0 and 1 level 7, (298.62, 210.87)
   * - ``VSS``
     - 1.33%
     - 2.186%, 15.30 mV, ``rebuffer9525`` (301.86, 163.08)
   * - Power
     - 272.4 mW
     - 456.4 mW (macros 215.5, logic 240.9)

The worst ``VDD`` point is the same buffer position as in S08. The factor
from estimate to sign-off is 0.727 on ``VDD`` and 0.608 on ``VSS``. The
default activity gives 241 mW of logic, where S08's total less the same
macro power leaves about 57 mW, and that accounts for much of the
difference. S08 gives no place for ``VSS``, so its factor is the less
certain one, and ``VSS`` is judged below with both. The target was 1.7% after calibration,
which leaves 0.2% of the 1.9% limit for a new placement.

2 Cause
-------

At 833 ps and the grade's macro figures the estimate reads 20.38 mV
(2.911%, 2.12% calibrated) on ``VDD``, at the same buffers. The map shows
the drop in the east heap column and the strip east of it, most at the
north and south ends, which lie farthest from a ``VDD`` pad. The nearest
``VDD`` pads are at (270.8, 219.3) and (295.1, 169.3) um. Both maps of this
record are drawn by ``flow/ir_map.py`` from the estimates of the grade's
trial layout (R14) at 833 ps, on one scale of 0 to 21 mV, with a cross at
the worst point.

.. image:: ../doc/ir_g12_vdd_before.png

The supply network of the estimate was written out (``write_pg_spice``)
and solved again in a scratch script, which gave the same 20.38 mV, to
read the voltage of each layer along the path to the buffers. The share
of each part at (298.62, 210.87) is listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of the path
     - Drop (mV)
     - Share
   * - Pads to the M8 strap over the strip (M9 and M8 mesh)
     - 12.6
     - 62%
   * - M8 to M5 stack at the first core pair (x 299.65 um)
     - 2.3
     - 11%
   * - M5 to the M2 rail (V2 to V4)
     - 2.6
     - 13%
   * - Rail from the core pair to the buffers, 1.0 um
     - 3.0
     - 14%

The rows of the east strip start at x 298.24 um, beside the heap macros,
and the first core M5 pair stands at 299.46 and 299.65 um. The two
``BUFx6f`` clock buffers of the class 0 and 1 level 7 macros share one
``VDD`` rail at the west end of their rows, so that rail is fed from the
east only, through one V2 to V4 stack of two or three cuts a level. The
class 2 and 3 level 7 buffers at the south end read 19.28 mV the same way.
The heap macros themselves read 15.8 mV at most.

3 Fix
-----

The mesh cannot take more metal on M8 and M9. The deck allows 2 um at
most and wants 1 um between wide straps, so at 5.4 um a rail the straps
can grow only from 1.6 to 1.7 um. In the trial below the wider M9 straps
also moved by 50 nm, and the feed points with them. The other parts were tried on the trial layout, each as a grid
rebuilt on its routed design (supply wiring removed, ``flow/pdn.tcl`` run
again) and estimated at 833 ps. The table gives the worst ``VDD`` and
``VSS`` estimates, before calibration.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Grid
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - 2.0 grid
     - 20.38
     - 16.69
   * - Heap macro straps of 0.408 um (40 PDN warnings)
     - 20.22
     - 17.34
   * - Heap macro straps at a 1.08 um pitch
     - 20.29
     - 16.62
   * - M8 and M9 straps of 1.7 um
     - 19.41
     - 15.92
   * - M7 straps of 0.544 um over x 266 to 316 um, a quarter of its tracks
     - 19.71
     - 15.67
   * - Core M5 pitch of 2.7 um on the whole die
     - 19.24
     - 15.14
   * - Core M5 straps of 0.216 um on the whole die
     - 17.87
     - 14.83
   * - One added M5 pair of 0.216 um beside the heap macros
     - 18.90
     - 15.37
   * - Added M5 pairs of 0.216 um, beside the macros and between core pairs
     - 16.26
     - 15.05
   * - Added M5 pairs of 0.312 um, the same places (kept)
     - 15.92
     - 15.05

The kept grid adds four M5 pairs over the east strip, full height: one
beside the heap macros (VSS at 298.51 um, VDD at 298.89 um) and one halfway
between each two core pairs (from 302.16 um on a 5.4 um pitch). The
buffers' rail now has a stack at its west end, and every cell of the strip
is within 1.3 um of a pair. The straps are 0.312 um wide, 13 times the M5
minimum and under the deck's 0.48 um. Each V2, V3 and V4 array on them has
8, 6 and 5 cuts against 3, 2 and 2 on a core pair, and each stack to M8 has
four columns of six cuts against one. The stacks keep six rows at the cut
pitch of 2.0, so the M6 pads keep their height.

``flow/pdn.tcl`` takes the pairs from ``extra_m5_straps`` (centre of the
first VSS strap, width, pitch, count). Only ``flow/settings_g12.tcl`` sets
it. Without it the script gives pdngen the same commands as before. The old
and the new script, run on the trial's floorplan DEF with the settings of
1.x and of 2.0, wrote the same ``2_pdn.def`` (MD5
3250b15e821973747409bc7f442e2e43), that of the trial itself. M8 and M9 are
unchanged. ``flow/power_sources.py`` on the new grid gives the 312 ``VDD``
and 328 ``VSS`` points of ``signoff/power_sources_s64.toml``, and the files
differ only in their header and banner lines.

4 Results
---------

The estimates of the trial layout at 833 ps with the grade's macro figures
are listed below, before calibration and with the factors of section 1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Rail
     - 2.0 grid
     - Grade grid
   * - ``VDD``
     - 20.38 mV, 2.911%, calibrated 2.12%, level 7 macro clock buffers (298.62, 210.87)
     - 15.92 mV, 2.274%, calibrated 1.65%, ``_128593_`` (305.83, 3.51)
   * - ``VSS``
     - 16.69 mV, 2.384%, calibrated 1.45% (1.73% with the ``VDD`` factor), ``rebuffer9525`` (301.86, 163.08)
     - 15.05 mV, 2.151%, calibrated 1.31% (1.56%), ``_201838_`` (199.31, 88.02)
   * - At S08's point
     - 20.38 mV
     - 14.17 mV

Total power in the estimate is 497.7 mW (macros 234.9, logic 262.8). The
estimate's report reads::

   # macros 234.9 mW, logic 262.8 mW, total 497.7 mW
   # net   drop_mv drop_pct      x_um      y_um  instance
     VDD     15.92   2.274    305.83      3.51  _128593_
     VSS     15.05   2.151    199.31     88.02  _201838_

The worst ``VDD`` point is now the south-east corner of the strip, and the
heap logic west of the heap columns reads the same (15.92 mV at (249, 193)).
These points are within 0.4 mV of the class 3 level 7 heap macro (15.49 mV),
and what is left there is mostly the mesh. The worst ``VSS`` point lies in
heap logic at x 199 um, outside the changed strip, and the strip's own
worst ``VSS`` reads 14.6 mV.

.. image:: ../doc/ir_g12_vdd_after.png

5 Routing
---------

The east strip is 17.9 um wide, 373 M5 tracks. The core pairs block about
34 of them and the added pairs about 64, so signals keep 74% of the
strip's M5 tracks. In the trial's routed layout signal wires used 22% of
the strip's M5 track length. No M7 track is taken.

The trial's clock tree stage DEF was taken through the flow's global route
stage in scratch runs at four threads, with both grids. The table gives the
figures.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Global route
     - 2.0 grid
     - Grade grid
   * - M5 resource (tracks on gcell edges)
     - 2,164,781
     - 2,135,941
   * - Overflow before and after repair
     - 104, 100
     - 100, 79
   * - Overflow east of x 296 um, after repair
     - 1
     - 2
   * - WNS after repair (ps)
     - -40.0
     - -40.4
   * - TNS after repair (ps)
     - -194,831
     - -204,369

The new overflow in the strip is one vertical track at (304.95, 6.27) um.
The changes in overflow and slack are within what a different grid moves
in the router.

6 Not checked
-------------

* The sign-off's drop on the new grid. The calibration rests on one
  sign-off point, and the grade is placed again on the new grid, so the
  cells near the pairs will move.
* DRC of the new grid. The straps, the wider V2 to V7 arrays and their
  spacing to the core pairs were not run through the deck or the router's
  check. The stacks keep the rows and cut pitches of 2.0.
* Detailed routing and timing of the grade on the new grid.
* ``signoff/power_sources_g12.toml``, which the grade's layout target writes
  from its final DEF.
