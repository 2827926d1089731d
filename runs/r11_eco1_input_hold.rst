=================================================
R11 Input hold and fanout ECO on the 1.0 layout
=================================================

Release 1.0 (S05) met hold by +3.3 ps at FF on ``sq_data[138]``, while
the flow's own timer read +9.2 ps on the same layout, so the ECO stage of
1.0 never repaired that port. This run found where the two timers part,
and built the ECO of release 1.1 (``make eco1``) on the routed 1.0
database of a rebuild of commit 69c1b68 on this machine.

Cause
=====

The port budgets count from the register nearest the mean clock arrival,
and sign-off times each mode and corner in an OpenROAD session of its own.
The same layout was timed in several ways at FF in function mode, with the
results for ``sq_data[138]`` listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Session
     - Reference register
     - Hold (ps)
   * - Sign-off
     - ``entry_deadline[0][13]``
     - +3.32
   * - OpenROAD, FF alone, sign-off's SPEF
     - ``entry_deadline[0][13]``
     - +3.32
   * - OpenROAD, FF alone, ``eco/extract.tcl``
     - ``entry_deadline[0][13]``
     - +3.32
   * - Router, FF alone, sign-off's SPEF
     - its own choice
     - +4.31
   * - Router, FF alone, own extraction (S05)
     - ``iss_batch_end``
     - +7.0
   * - Router, SS and FF, own extraction (flow, S05)
     - mean of both corners
     - +9.2

On the same parasitics the router's timer puts the reference clock 1.1 ps
later than OpenSTA and moves 4.9 ps of the input's delay from the port
wire into the first buffer. With both corners loaded it also picks a
register near the mean of both corners. The
extraction of ``eco/extract.tcl`` (the kit's rules, the platform's via
resistances) gave the same slack as sign-off's SPEF at all 724 port rows
of function mode at FF. The ECO therefore times its ports in OpenROAD,
one mode and corner a session, on its own extraction.

In shift mode OpenROAD picked ``wdata_q[94]`` as reference, not sign-off's
``entry_deadline[0][13]``, and read 0.4 ps less hold (2.9 against 3.3 ps).
Shift holds ``scan_en`` at 1, and the kit's clock-gate model then passes
no clock edge in the timer, so the registers behind clock gates drop out
of the mean. The difference is pessimistic, and every input port still
reaches a timed end in that mode except those of the next section.

ECO
===

``eco/port_timing.tcl`` lists every input end under the target of 21 ps
at FF in each mode. The 6 ps over the specification's 15 ps cover the
largest difference between the reference choices of the sessions above
(5.9 ps). ``eco/eco1.tcl`` then reads the 1.0 routed database, locks every
start cell, puts a chain of ``BUFx2_ASAP7_75t_R`` in front of each such
end's D or SI pin (12 ps a stage planned), clones the driver of each net
with more loads than the fanout limit of 63 (``eco/fanout.sdc``), places
only the new cells, destroys the wires of the nets whose pins changed and
routes them again. A second round repeats the steps for any end that the
first left short.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Round 1
     - Round 2
   * - Input ends under 21 ps (func, shift)
     - 145, 159
     - 1, 1 (``ring_in_data[38]``, 21.0 ps)
   * - Hold buffers
     - 160
     - 1
   * - Nets over 63 loads, cloned drivers
     - 7 (64 or 65 loads, split 32 and 33)
     - 0
   * - Largest move of a new cell
     - 4.9 um (``eco1_fanout_3``)
     - 1.5 um
   * - Router markers
     - 22 in the first pass, 0 at the end
     - 0

The ends under target by port group were 175 of ``sq_data``, 106 of
``ring_in_data``, 15 of ``scan_in``, and ``crd_return[2]``,
``ring_in_valid``, ``ring_out_ready``, ``rst_n`` and ``sq_last`` (counted
over both modes). Each round took about 20 s in the router on eight
threads. Extraction took 2.5 minutes and each timing session about four.

Results
=======

The port slack before and after, worst by interface at FF for hold and at
SS for setup, is listed below in ps, as ``eco/check_ports.py`` reports it
on the extracted final layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Hold func, before
     - Hold func, after
     - Setup func, before
     - Setup func, after
   * - Ingress inputs
     - +3.3
     - +21.4
     - +50.8
     - +49.3
   * - ``crd_return``
     - +19.2
     - +23.8
     - +261.0
     - +255.8
   * - Ring inputs
     - +11.2
     - +21.5
     - +1,852.8
     - +1,852.8
   * - Reset and scan inputs
     - +11.6
     - +21.2
     - +26.5
     - +27.0
   * - Outputs (all)
     - +45.1
     - +45.1
     - +85.2
     - +84.8

In shift mode the least input hold is +21.2 ps (``ring_rst_n``), from
+2.9 ps. ``ring_in_data[62]`` in both modes and ``scan_en`` in shift mode
reach no timed end (``eco/untimed_ports.txt``) and are not judged. The
flow's timer read +23.2 ps setup and +11.7 ps hold over both corners after
round 2, against +23.2 ps and +9.2 ps on the 1.0 layout. Cell area rose
from 15,521 to 15,535 um2.

The sign-off's frozen check found no change of ports, pins, pin order,
outline, clock tree, placement or logic against the 1.0 database, so no
start cell moved.

Not done
========

- The second round added one buffer for an end at 20.96 ps. The plan
  counts an end short at any slack under the target.
- The reference register of shift mode differs from sign-off's, as above.
  The ECO's own check of the final layout therefore reads shift-mode input
  hold up to 0.4 ps lower than sign-off.
