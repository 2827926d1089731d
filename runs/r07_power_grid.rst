======================================
R07 Power grid for the heap macro load
======================================

The first whole sign-off of the routed design (commit 2198ef5) failed
static IR drop on both rails and two DRC rules of the kit's deck::

   fail drop/VDD     8.3009 % (at most 2), 58.1 mV at u_batch_order.g_class[1].u_heap.g_level[7]...u_macro (278.878, 211.224)
   fail drop/VSS     9.2703 % (at most 2), 64.9 mV at u_batch_order.g_class[3].u_heap.g_level[7]...u_macro (278.878, 16.08)
   fail rule/M6.W.2      478 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1   55 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Sign-off adds each macro's Liberty power to the specification's figure,
so a heap macro draws 7.5 mW (10.8 mA) and the design 264 mW at TT. The
twelve heap macros hold 90 mW on 2,800 um2 at the east end.

1 Cause
-------

Most of the drop lay in the M8 and M9 mesh. Its straps of 1.6 um on a
10.8 um pitch cover 15 % of each layer for each rail, about 2.7 ohm a
square at the 0.4 ohm a square that sign-off takes for both layers. A
uniform sheet of that resistance, fed at the same points and loaded with
the same power, reads 50 mV for VDD and 65 mV for VSS at the same macros.
The pads stood in columns with VDD and VSS 25 um apart in y, so that VSS
had no pad row within 57 um of the south edge, where its worst macro sits,
and VDD none within 45 um of the north edge. The pad over each heap
column pair lay on a single M9 strap.

The rest lay between the M8 straps and the macro pins. Only one M5 strap
of each rail crossed a heap macro, fed by two or three M5 to M8 stacks,
and the current of all 18 pins came through it. The store macros of
banks 3 and 7 and the record macro, whose east edges line up, lost one
VDD strap in four, since a core M5 strap overlapped the ends of their
pins and got no vias (273 PDN-0110 warnings).

Both DRC rules came from the M5 to M8 stacks. Each stack filled the M8
strap's 1.6 um with 20 rows of cuts, so its M6 pad stood 1.54 um tall
against a limit of 0.64 um. The V7 array kept one row more than the V6
array, and that row had no M7 enclosure.

2 Fix
-----

The fix is in ``flow/pdn.tcl``, the power-grid settings and
``flow/power_sources.py``. The floorplan is unchanged.

- M8 and M9 straps of 1.6 um on a 5.4 um pitch, 1.1 um apart, which
  halves the sheet resistance of the mesh.
- The M5 to M8 stacks keep six rows of cuts in the core and four over
  the macros, so the M6 pads are 0.44 and 0.29 um tall and the V6 and V7
  arrays have the same rows.
- Each macro cell has a grid of its own M5 straps, in pairs centred on
  the macro and kept within the ends of its supply pins. The heap macros
  get five pairs of 0.216 um straps on a 1.62 um pitch, the other macros
  pairs of 0.12 um on a 2.7 um pitch. Core M5 straps stop at these grids.
- The pads alternate VDD and VSS along rows 50 um apart, and every other
  row is shifted by 25 um, so each rail keeps its 50 um pitch. Two places
  straddle the middle of the heap columns, and five rows now fit on the
  die for each rail (27 VDD and 28 VSS pads, against 24). Feed points lie
  on every M9 strap of the rail under a pad, two or three of them.

The heap grids take 30 % of the M5 tracks over the heap columns. The
global route overflow fell from 123 to 59 tracks, and the detailed route
and the ECO closed with no marker, but routed setup before the ECO fell
from +12.1 to -15.4 ps, which the ECO took back to +1.2 ps.

3 Results
---------

The table compares the failed sign-off with the rebuilt layout. IR drop
and DRC are sign-off's, timing and overflow the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2198ef5)
     - After
   * - Static IR drop, VDD
     - 8.30 % (58.1 mV)
     - 1.76 % (12.3 mV)
   * - Static IR drop, VSS
     - 9.27 % (64.9 mV)
     - 1.39 % (9.76 mV)
   * - Power at TT
     - 263.9 mW
     - 263.1 mW
   * - DRC markers judged (M6.W.2, V7.M7.EN.1)
     - 478, 55
     - 0, 0
   * - Setup WNS at SS after the ECO
     - +12.1 ps
     - +1.2 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS (FF)
     - +8.5 ps
     - +10.6 ps
   * - Global route overflow
     - 123 tracks
     - 59 tracks
   * - Router markers
     - 0
     - 0
   * - Cell area after the ECO
     - 15,537 um2
     - 15,545 um2

Sign-off of the rebuilt layout reads::

   pass drop/VDD     1.7616 % (at most 2), 12.3 mV at clkbuf_leaf_455_clk (290.25, 4.05)
   pass drop/VSS     1.3937 % (at most 2), 9.76 mV at u_batch_order.g_class[1].u_heap.g_level[5]...u_macro (278.878, 155.064)
   PASS grid         7 of 7 items passed

The deck judged no marker in the 143 windows that it drew of 713. The
new via stacks bring a stock class that the old layout lacked, V6.M7.AUX.2
(275 markers), which stock blocks break too and which is not judged.

The worst VDD point is now a clock leaf buffer in the south-east corner
of the east strip (290.25, 4.05), 37 um from the nearest VDD pad, and the
worst heap macro reads 11.7 mV. The worst VSS point is the class 1 level
5 heap macro. Both figures rest on the macros' typical Liberty power and
are estimates.

Not run here: the other sign-off checks, the timing of sign-off's own
extraction among them, and the deck on the windows it did not draw.
Setup after the ECO has only 1.2 ps of margin in the flow. The pending
rows of the four fixed items still stand, and sign-off fails each of
them until it is removed.
