==================================================
R18 Timing models against the layout at sq_data[12]
==================================================

Release 2.0's slow model reads 37.3 ps more setup at ``sq_data[12]`` than
the layout (+73.8 against +36.5 ps), 5.3 ps beyond the 32 ps that the
integration notes' rule kept (run record "S08 Sign-off of record of the
64-slot derivative, empty checkout"). This record traces the difference
on 2.0's layout and on the grade's (S09), and states what was changed. No
figure here rests on a macro, so none is an estimate.

1 Path on 2.0's layout
----------------------

Timed as sign-off times it, at SS on the port tables' extraction, the path
runs from the pin over 7.7 fF of port net to a repair buffer (BUFx2,
88.2 ps into 17.7 fF), then 16.9 ps of wire to a hold buffer with a
148.9 ps edge at its input, and into ``u_ingress.port_data[12]`` (setup
33.7 ps). The wrapper of the integration notes, section 10, drives the
model's pin with a 36 ps edge into 7.25 fF and reads a setup arc of
-20.4 ps.

2 Cause
-------

The views were written from the router's own extraction, while sign-off
and the port tables use OpenROAD's extraction with the same rules. The
two split capacitance differently between ground and coupling. Over 2.0's
layout the router's figures read 1.16 times sign-off's load at the median
(``flow/spef_compare.py``), and less on 481 of 139,909 nets. The table
gives the nets of the path and the next worst ingress pins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Net
     - Router over sign-off
     - Router (fF)
     - Sign-off (fF)
   * - ``sq_data[72]``
     - 0.765
     - 6.25
     - 8.17
   * - ``sq_data[70]``
     - 0.804
     - 7.33
     - 9.12
   * - Output of the repair buffer of ``sq_data[12]``
     - 0.830
     - 14.24
     - 17.15
   * - ``sq_data[12]``
     - 0.936
     - 6.74
     - 7.21

Timed on the router's extraction the same path reads +53.6 ps: the
repair buffer drives 14.8 fF, its edge at the hold buffer is 124 ps, and
the pin to the flop takes 146.8 ps against 164.4 ps. The extraction thus
accounts for 17.1 ps of the 37.3 ps, and the other 20.3 ps is the offset
that every input shares (median +18.5 ps on the ingress, section 10 of
the notes). The next worst ingress pins, ``sq_data[70]`` (+24.0 ps) and
``sq_data[72]`` (+23.6 ps), are among the most under-read nets.

On the grade's S09 layout ``sq_data[12]`` has a short pin net and is no
outlier, but the same extraction made other pins read better in the
models: ``sq_data[55]`` by 22.9 ps and ``crd_return`` by up to 27.5 ps.

3 Change
--------

The grade's views take sign-off's extraction for their models and SPEF
(``VIEW_PARASITICS``, ``make g12-views``). On S10's layout no input then
reads more than 17.3 ps better at setup, or 20.9 ps at hold, than the
layout, and the notes keep 20 ps and 22 ps against the grade's models
(section 12.6). 2.0's views stay as released with their rule of 38 ps on
the ingress inputs, 32 ps on the others and 20 ps of hold. Models of 2.0
written from sign-off's extraction, not issued, read ``sq_data[12]``
+19.4 ps and every input at most +21.0 ps at setup and +18.7 ps at hold.
The views and comparison reports of 1.0, 1.1 and 2.0 built with the
changed scripts were byte for byte those of the released scripts.

4 Not run
---------

* No parent has placed, routed or timed the views.
* 2.0's models from sign-off's extraction were built once, in a scratch
  folder, for the figures above.
