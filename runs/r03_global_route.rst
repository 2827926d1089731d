=============================================
R03 Global-route overflow over the macro rows
=============================================

A global route of the placed trial netlist before the clock tree overflowed
by 3,013 tracks, 2,743 of them on M6, and the route after the first tree
(R02) by 2,996. Every capacity was cut by 0.3 for pin access.

The overflow lay over the macro rows, not in the channels. Binned by 10 um,
the worst bins were the south row between x = 130 and 220 um, that is over
the back-to-back macros of store pairs 1 and 2 and of pairs 2 and 3, and
the link macros in the middle band. Over a macro the obstructions cover M1
to M4 and M5 carries the supply straps, so M6 is the only horizontal
signal layer there. The nets at the hot edges were the store's read path:
read capture flops of bank 2 placed in the channel of pair 1, mux gates in
the channel of pair 2, and the row mux register ``row_q[0]``, so that the
four banks' 256-bit read data of a row crosses the macros to its row mux.

The cut for pin access has no cause on the upper layers, which have no
cell pins, and over the macros it took a third of M6's tracks. It was set
to 0.05 on M5 to M7, and to the platform's 0.25 on M2 to M4.

.. list-table::
   :header-rows: 1

   * - Adjustment M2-M4 / M5-M7
     - Overflow (tracks)
     - On M6
   * - 0.3 / 0.3
     - 2,996
     - 2,691
   * - 0.3 / 0.1
     - 178
     -
   * - 0.25 / 0.1
     - 156
     -
   * - 0.25 / 0.05
     - 142
     - 124

What is left is one track on each of about 120 to 170 gcell edges over the
macros, where the router reports that all have free tracks. Below that the
capacity of a gcell edge on M6 is eight tracks whatever the cut, so no
setting removes it.

Holding each bank's 522 registers to the channel that its two macros face,
as the plan draws it, was tried at placement and taken back: the read
capture flops then lie up to 200 um from the row mux, and the placed setup
slack fell to -495.6 ps (``g_bank[0]`` capture to ``row_q[0]``). A fence
for the row mux registers in the middle band left the remaining cells 143%
of their area.

The detailed router closed on these routes without a marker (R04), so the
residual overflow was taken into detailed routing. The route check prints
it as a note.
