# vitosha-bcd: batch coalescing dispatcher

The dispatcher is the block of the storage compression and dedup accelerator
that feeds its eight engines. It takes 64-byte descriptors from the
submission-queue fetch unit, stamps each with a deadline from a tenant budget
table, joins descriptors that share a class, algorithm and dictionary into
batches of up to eight, orders closed batches by deadline within four
priority classes, and streams each batch to one capable engine that has
credits for it. It is closed flat on ASAP7, under the yield-approved cell
list, at 1.1 GHz, with 34 SRAM macros and about 82,800 synthesized cells.

![Routed layout](doc/layout.png)

The picture shows the routed design of run R07: the store bank pairs in two
rows facing their channels, the heap columns at the east end, the link RAM
and record macro in the middle band, ingress ports on the west edge and issue
ports on the east edge.

## Targets and results

The table gives each target of the specification against the latest
measured result, with the run that measured it (records in [runs/](runs/)).
The whole `signoff run` of commit c3582bc (S03) gave **SIGNOFF PASS** in
both modes at every corner, with 29 checks passed and five not applicable.
The layout was built by make in a working tree; a `make signoff` from an
empty checkout was not run yet, though CI's clean build through detailed
routing reproduced the routed figures exactly (runs/s03_signoff_pass.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1.1 GHz (909 ps), SS 0.63 V 100 C, 5% OCV | setup +6.0 ps | S03 |
| Clock `ring_clk` | 200 MHz, asynchronous | met | S03 |
| Hold | SS and FF, both modes | +10.7 ps | S03 |
| Scan shift mode | 100 MHz | met, every chain shifts (own script) | S03, `make test` |
| Ingress throughput | at most 2.0 cycles per descriptor | 2.0 | S03 (bench, workload run) |
| Issue throughput | at most 2.0 cycles per descriptor | 2.0 | S03 (bench, workload run) |
| Join latency | at most 5 cycles after the last beat | 3 to 5 cycles (RTL assertion) | bench |
| Issue latency | at most 6 cycles after the decision | 6 cycles (RTL assertion) | bench |
| Size | about 82,000 cells | 81,786 synthesized at `OPEN_SLOTS` = 16 | S03, R01 |
| Outline | 4:3, 62% starting utilization | core 298.9 x 223.0 um, 62.0% at start, 65.5% final | R06, S03 |
| Static IR drop | at most 2% per rail | 1.76% VDD, 1.39% VSS (estimate) | S03 |
| DRC | no rule beyond a stock block's | none (143 of 713 windows sampled) | S03 |
| LVS, routing, antennas | clean | clean (no antenna rules in the kit) | S03 |
| Cell list | no instance outside the approved list | 0 outside | `make check-cells` |
| SLVT share | at most 28% of instances | 11.7% | R06 |
| Power | recomputed from the workload | 263.1 mW at TT (estimate) | S03 |

Figures that rest on the typical-only SRAM models, among them every path
through a macro, the power and the drop, are estimates.

## Threshold-voltage mix

Final netlist of run R06, standard-cell instances without tap, filler and
decap cells: SLVT 11.7%, the rest RVT and LVT. Flops and clock gates are RVT
or LVT only, since the cell list removes their SLVT versions.

## Building and testing

The project needs the machine's installed tools: the ASAP7 kit and
OpenROAD-flow-scripts platform under `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools and
their versions are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, mutants and coverage through sign-off, flow at full size through detailed routing and ECO, early sign-off, cell-list, floorplan and route checks, equivalence of the routed netlist, scan shift |
| `make place` | Cell list, synthesis and layout through detailed placement |
| `make final views` | Layout through routing, ECO and finishing to GDS, and the hand-off views |
| `make signoff` | Everything from a clean checkout, then the whole sign-off and the project's own checks |
| `make check-cells` | Instances outside the approved list and the SLVT share |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `tb/run.sh` | Every bench run in Verilator (`--four-state` for the four-state simulator) |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
by `make` from committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its
  floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [runs/](runs/): records of the runs that decided something

## Status

The RTL is frozen at commit b10b989: a later RTL change needs a reason from a
sign-off report, a review row or a failing test, and its run record. The
outline that 62% starting utilization gives from the scan-inserted netlist
(standard cells at scan-flop size and the 34 macros over the core, 4:3 wide)
is a core of 298.89 x 223.02 um (66,658 um2) in a die of 303.21 x 227.34 um
(68,932 um2).

The block is one flat level, so its own sign-off run is also the flat timing
of the whole design; there is no hierarchy whose budgets must add up.

Open items stand in `tb/pending` and `signoff/pending` with their figures.
The one open item is the project's own: `scan_out` is unknown in functional
mode after reset, since each chain ends on a data flop without reset.
