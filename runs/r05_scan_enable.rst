================================
R05 Scan enable tree and its pin
================================

After R02 the worst ends were the scan enables of the ``ring_clk`` flops,
bounded by one ``clk`` period from a pin that the functional budget puts
half a period late. Behind the tree that leaves about 120 ps from the pin
to the flops at SS.

Three layouts were compared on the same settings.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` pin and tree
     - Worst scan-enable slack after the tree (ps)
     - Routed setup WNS at SS (ps)
   * - Centre of the south edge, tree from placement
     - -55.6 (ring flops)
     - not routed
   * - Centre, ring flops on a branch of their own
     - -47.8 (ring flops)
     - -13.4 (ring flops)
   * - West zone, ring flops on a branch of their own
     - -31.5 (east flops), -4.6 (ring flops)
     - -23.1 (a slot's due flag)

With the pin at the centre the ring flops are 130 um away. With it at the
west zone the enables of the east edge flops, 300 um away, run through 16
stages of the repeater chains that placement repair had strung (353 ps),
and timing repair hung the ring branch behind the first six stages of
those chains again. The net then held 6,638 buffers.

The clock tree stage now takes that tree down and gives ``scan_en`` one of
its own: two roots at the pin, one for the 417 ``ring_clk`` enables and
one for the other 19,685, with the port's own net kept from buffering.
Repair then built 694 buffers in the two branches. The pin stays at the
west zone, beside the ring pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - West pin, ring branch
     - Own tree
   * - Scan-enable slack after the tree (ps)
     - -31.5
     - +0.4
   * - Setup WNS at SS after the tree (ps)
     - -27.1
     - -26.8 (heap level 6 to 7)
   * - Setup WNS at SS, routed (ps)
     - -23.1
     - -3.4
   * - Setup WNS at SS after the ECO (ps)
     - not run
     - +0.4
   * - Hold WNS after the ECO, FF (ps)
     - not run
     - +11.3

The scan shift mode was not timed in these runs.
