=====================================
R04 Router markers at the macro edges
=====================================

The first detailed route (trial netlist, R02 tree, R03 settings) ended with
12,738 markers, nearly all of them supplies against macros::

   Short           M1 4667   M2 4667     net:VDD/VSS  inst:u_classifier.u_budget.u_macro
   Metal Spacing   M1 1404   M2 1468     at x = 23.76 (the budget macro's west edge)
   Metal Spacing   M4  226               at x = 110.75, 234.79 (link and store macro edges)

The floorplan ran the rows up to the macro edges, so every M1 and M2
followpin rail ended on a macro's obstruction, which covers M1 to M4.
The power grid can keep the rails off a macro only where a row leaves room.
The rows now stop one site (0.054 um) short of each macro, and the macro
grid holds the core grid's rails back by that site and by 0.108 um above
and below. The heap channel keeps 15.01 um of rows, above the 15 um under
which a row piece is dropped.

That left 10 markers, all M4 spacing where macros meet: the back-to-back
store macros stood 0.02 um apart, since the store width (16.72 um) is no
multiple of the site, and the link and record macros sat flush on the
store macros' top edges. Back-to-back macros now keep a gap of at least
0.1 um, and the macros stacked on the south row 0.27 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Router markers
   * - Rows to the macro edges
     - 12,738
   * - Rows and rails one site short
     - 10
   * - Gaps between macros as well
     - 0

The route stage now takes its global route with the residual overflow of
R03 (about 150 tracks, one on each edge) and closes without a marker in
under a minute. The sign-off deck's view of the macro edges was not run.
