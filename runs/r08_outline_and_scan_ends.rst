=====================================================
R08 Frozen outline and scan chains known after reset
=====================================================

The specification's limits now hold the outline of the RTL freeze as a
goal, a die of at most 68,932 um2. Until this run the floorplan computed
the outline from the netlist's area at 62% utilization, so any netlist
change moved it. The project's own four-state reset check also still
missed on ``scan_out``, which was listed as pending.

1 Frozen outline
----------------

The floorplan now takes the die of 303.21 x 227.34 um and the core of
298.89 x 223.02 um (2.16 um margin) as fixed settings, and reports the
utilization that the netlist gives. The floorplan check holds the die to
these figures. It was seen to fail on a copy of the placed DEF with the die
narrowed to 300 um::

   FAIL: die 300.00 x 227.34 um is not the frozen 303.21 x 227.34 um

The writable status counters (commit a96bd30) changed the netlist. With
the same outline the starting utilization is 62.1% and the placed one
63.4%.

2 scan_out after reset
----------------------

Each chain ended where the strip order left it, on a data flop without
reset, so ``scan_out`` was unknown in functional mode after reset. The
stitch now ends every chain on a flop that is known from reset on. With
each domain's reset register held asserted, the timer's constant
propagation gives a known D to the flops that the reset clears (3,536 of
20,073).

A first attempt took the cleared flop nearest each chain's end. The
four-state check on the routed netlist failed on one chain::

   FAIL: build/dispatcher/final/dispatcher.v ERROR: reset_x_tb.sv:83: both resets:
         scan_out is unknown (1x111011111110111) at 23.660 ns
   both resets: scan_out unknown in 306 cycles

Chain 15 ended on ``u_issue_unit.iss_deadline[20]``, which the reset
clears but which then loads every cycle from a tag stage without reset.
A cleared flop is therefore not enough. The stitch now keeps only flops
whose feeding registers are all known too, repeated until nothing
changes, with ports known and macros unknown. That leaves 50 flops, such
as the time base's phase counter, the initialization sweep's done flag,
the ring's up flags and the heap stages' node registers. Each strip's end
takes the nearest of them, and the strips are cut again without those
flops, so the chains stay within one flop of each other (1,228 and 1,229,
and 417 on ``ring_clk``). No chain ends on a synchronizer's first stage.

With this stitch the four-state check passes on the routed netlist, with
``scan_out`` among the outputs it judges, and the scan shift simulation
passes through all 17 chains::

   PASS: build/dispatcher/final/dispatcher.v
   PASS: every chain shifts with the netlist's length and polarity

``make signoff`` now runs the four-state check on the RTL, the
synthesized netlist and the routed netlist, and the pending list is empty.

3 Figures
---------

The figures below are the flow's own, at SS for setup and FF for hold,
in ps, before and after this run. Setup is unchanged in kind, since the
stitch only reorders chain ends; the netlist change moved the placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Start / placed utilization
     - Setup after ECO
     - Hold after ECO
     - Overflow at global route
   * - S03 layout (commit c3582bc)
     - computed, 303.21 x 227.34
     - 62.0% / 63.8%
     - +1.2
     - +11.2
     - 59
   * - R08 (commit 30bdc74)
     - frozen, 303.21 x 227.34
     - 62.1% / 63.4%
     - +12.4
     - +7.4
     - 202

The overflow varies with the placement (59 to 202 single tracks on M6
over the macro rows) and is the subject of its own run record.

4 Repair margins
----------------

With the frozen outline the setup slack after the ECO was +12.4 ps on the
flow's own extraction, and S03 had measured it 4.8 ps higher in sign-off
than the flow did. Detailed routing and the sign-off extraction each moved
the worst paths by 10 to 20 ps either way, so a repair that stops at zero
leaves no room for either. Setup is now repaired to 30 ps at the clock
tree, 25 ps at global route and 15 ps in the ECO (commit db70d6a). The
specification's uncertainty and derates are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after ECO
     - Hold after ECO
     - Overflow after repair
     - Cell area (um2)
   * - R08 (commit 30bdc74)
     - +12.4
     - +7.4
     - 202
     - not recorded
   * - Margins (commit db70d6a)
     - +29.2
     - +6.8
     - 40
     - 15,605

The same figures came again from an empty
build folder at commit b2b59c8 on eight threads.
