==================================================
R10 Timing models against sign-off port timing
==================================================

The slow and fast Liberty models of the hand-off were timed alone in a
wrapper that stands for the parent (``make views-compare``). The wrapper
drives every input through the assumed ``BUFx4`` driver, loads every
output with 5 fF, and counts the func-mode budgets from the layout's mean
register arrival at the same corner, read without a driving cell on the
clock, as the models are written. Setup comes from the slow model and hold
from the fast one. Each port's slack was then set against the worst slack
of the same port in the whole sign-off of the same build.

The first comparison was made on a rebuild of commit 4c84ca7 (the layout
of S04) on this machine. Its whole sign-off gave ``SIGNOFF PASS`` with the
record compared 17 of 17, so the S04 layout rebuilt exactly. The
differences by interface are listed below, as model slack minus sign-off
slack in ps (positive when the model is more optimistic).

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Setup, median
     - Setup, range
     - Hold, median
     - Hold, range
   * - Ingress inputs
     - 258
     - +18.1
     - +11.1 to +26.4
     - +13.5
     - +7.9 to +17.7
   * - Credit inputs
     - 8
     - +17.4
     - +12.8 to +19.0
     - +13.7
     - +13.1 to +14.6
   * - Issue outputs
     - 288
     - +5.2
     - -3.6 to +47.3
     - -0.1
     - -31.9 to +5.9
   * - ``sq_ready``
     - 1
     - -2.5
     -
     - +0.4
     -
   * - Ring inputs, ring outputs
     - 65, 66
     - +8.6, +2.4
     - -9.1 to +11.0, -0.4 to +5.3
     - +5.1, +2.3
     - +4.5 to +6.4, +1.3 to +4.4

Two causes were found by reading the paths of ``sq_data[13]`` and
``iss_data[247]`` from the routed layout at SS.

- Inputs. Sign-off launches the parent's data from the reference register's
  late clock arrival for setup and its early arrival for hold, so 5% OCV
  acts on both the launch and the capture clock. The wrapper launches from
  the mean arrival, without a derate on the parent's side. The gap is the
  size of that derate on about 220 ps of clock tree at SS and 140 ps at FF.
  A parent that derates its own clock path sees it as well.
- Long output wires. The issue data registers sit far from their pins.
  ``iss_data[247]`` was driven by a ``BUFx3`` across 37 fF of wire, with a
  wire delay of 110 ps and an edge of 340 ps at the pin. The model writer
  lumps such a wire into the pin capacitance (31.98 fF on that pin, 124
  outputs above 8 fF) and loses its resistance, so the model read 47 ps too
  optimistic at setup and 32 ps too pessimistic at hold. The worst port
  edge at SS was 396 ps on ``iss_data[233]``, and five outputs were above
  the library's 320 ps transition limit. Sign-off did not flag them, since
  no transition limit was set on the ports.

An output transition limit of 150 ps was therefore added to the
constraints of both modes (commit 4cf2f52). Repair buffers the long port
wires, and nothing else changed. The figures before and after are listed
below. The second column is S05, the sign-off of record that followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (S04 layout)
     - After (S05)
   * - Worst output edge at SS
     - 396 ps, ``iss_data[233]``
     - 82 ps, ``iss_data[20]``
   * - Outputs above 150 ps
     - 140
     - 0
   * - Largest output pin capacitance, slow model
     - 42.1 fF
     - 12.0 fF
   * - Issue outputs, model minus sign-off, setup
     - -3.6 to +47.3 ps
     - -4.4 to +19.7 ps
   * - Issue outputs, model minus sign-off, hold
     - -31.9 to +5.9 ps
     - -3.8 to +6.5 ps
   * - Worst issue output setup (sign-off)
     - +100.8 ps
     - +85.2 ps
   * - Standard-cell area
     - 15,605 um2
     - 15,521 um2
   * - Global-route overflow after repair
     - 40
     - 57

The input gap stays as it was (ingress +19.0 ps median at setup, +13.0 at
hold, in S05), since it follows from where the parent's launch clock is
taken. The integration notes give the figures a parent should expect.

Not run: no parent placed, routed or timed the block with its own clock
tree. The wrapper takes the mean arrival as the parent's clock, not a
parent's derated tree. ``ring_in_data[62]`` has no arc in either model,
because that bit drives no logic, and sign-off times no path from it.
