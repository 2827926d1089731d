=====================================================
S05 Sign-off of record with the port transition limit
=====================================================

Commit 9da0d84 adds the output transition limit of R10 and the port
timing of the models to the layout of S04. It was cloned into an empty
folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS="--record -j 8"`` rebuilt the cell list, synthesis, layout,
ECO, GDS, views, the models' port timing and the pictures, ran the
project's own checks and then the whole sign-off. It wrote
``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2317 s
   PASS  drc          3 of 3 items passed, 2954 s
   SIGNOFF PASS dispatcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same build::

   PASS: every instance approved, SLVT 11.2 %
   PASS: floorplan and scan targets met
   PASS: every routed check passes or is pending
   eqcheck_job: PASS                      (synthesized and routed netlists)
   PASS: every chain shifts with the netlist's length and polarity
   PASS: rtl / synthesized / final netlist   (four-state reset check)

``signoff/pending`` is empty. The figures against S04 are listed below.
Setup and hold are the sign-off's worst slacks. Drop, power and every path
through a macro are estimates on the typical-only macro views.

.. list-table::
   :header-rows: 1

   * - Figure
     - S04 (b2b59c8)
     - S05 (9da0d84)
   * - Setup slack
     - +31.2 ps
     - +26.5 ps
   * - Hold slack
     - +6.2 ps
     - +3.3 ps
   * - Synthesized cells
     - 82,305
     - 82,305
   * - Placed standard cells (no taps or fill)
     - 105,755
     - 104,377
   * - Cell area
     - 15,605 um2
     - 15,521 um2
   * - Wire length
     - 1,094,756 um
     - 1,084,411 um
   * - Static drop VDD / VSS
     - 1.74% / 1.40%
     - 1.72% / 1.53%
   * - Power at TT
     - 263.9 mW
     - 263.1 mW
   * - Global-route overflow after repair
     - 40
     - 57
   * - Worst output edge at SS
     - 396 ps
     - 82 ps
   * - Mutants caught (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Worst slack by group in mode ``func``, setup at SS and hold at FF, in ps,
as the timer lists one worst path for each endpoint. Port paths are judged
against the specification's budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Worst setup end
   * - Ingress in / out
     - +50.8 / +170.5
     - +3.3 / +45.1
     - ``sq_data[229]`` into ``u_ingress.port_data[229]``
   * - Issue out, credit in
     - +85.2, +261.0
     - +53.8, +19.2
     - ``iss_data[241]``
   * - Ring in / out
     - +1,852.8 / +2,131.5
     - +11.2 / +48.3
     - ``ring_out_ready``
   * - Reset and scan inputs
     - +26.5
     - +11.6
     - ``scan_en`` into the scan enable of a request FIFO word
   * - Macro read
     - +29.0
     - none listed
     - class 3 heap level-7 read data into the level-6 read address
   * - Into macro
     - +57.0
     - +17.7
     - class 0 heap level-4 read address into the level-5 macro
   * - Flop to flop
     - +36.5
     - +10.9
     - class 2 heap level-3 read address into a stage count
   * - Crossings
     - +342.2
     - +17.2
     - ``clk`` reset into the ring link-up synchronizer

The worst setup end moved from the heap macro read (+29.0 ps, against
+31.2 in S04) to ``scan_en``, whose budget is half a period. The worst
hold end is one ingress input, ``sq_data[138]`` at +3.3 ps at FF. The next
ingress input has +10.7 ps, and no register-to-register path has less than
+10.9 ps. The flow's own timer reads +9.2 ps hold on the same layout, so
the hold repair of the ECO stage did not see this port path as sign-off
does. The parent's side of the ingress hold budget (section 6 of the
integration notes) must keep this in view.

With the port transition limit, the worst setup is 4.7 ps and the worst
hold 2.9 ps lower than in S04, both at other ends than before, and the
global route has 17 more overflows. The cell area fell by 84 um2.

What the command did not judge, and what was not run:

- The DRC deck covered 143 of the die's 713 windows, and 78,988 markers of
  15 rules that stock blocks break too were left out.
- The macros have no layout and were taken as their LEF pins in DRC and
  LVS. The kit has no LVS deck and no antenna rules.
- Mutant survivors 1 (argued equivalent in the bench's README) and 103
  (the shift of a fourth queued append, not reached) stay listed.
- The global route leaves 57 single-track overflows after repair; the
  detailed route has no marker.

Stage times on eight threads from the empty checkout, on this machine:
cell list and synthesis 86 s, floorplan, grid and scan swap 9 s, global
placement 31 s, scan stitch 11 s, detailed placement 28 s, clock tree
108 s, global route 95 s, detailed route 50 s, ECO 36 s, finishing 9 s,
GDS merge 205 s, views 46 s, models' port timing 16 s, pictures 20 s,
12 minutes 30 seconds in all. The own checks and equivalence took about
3.5 minutes, and the whole sign-off 57 minutes. On this machine the
layout of S04 rebuilt in 12 minutes 18 seconds, against 7 minutes 35
seconds on the machine of S04, so the times follow the machine.
