# vitosha-bcd: batch coalescing dispatcher

Version 1.0 (release run of commit b969495, tag v1.0, runs/release_1_0.rst)

The dispatcher is the block of the storage compression and dedup accelerator
that feeds its eight engines. It takes 64-byte descriptors from the
submission-queue fetch unit, stamps each with a deadline from a tenant budget
table, joins descriptors that share a class, algorithm and dictionary into
batches of up to eight, orders closed batches by deadline within four
priority classes, and streams each batch to one capable engine that has
credits for it. It is closed flat on ASAP7, under the yield-approved cell
list, at 1.1 GHz, with 34 SRAM macros and about 82,000 synthesized cells.

<img src="doc/floorplan.svg" alt="Placement by unit with macro outlines" width="480">

The picture shows the placed cells of the final layout by unit, with the
macro outlines and the pins by edge: the store bank pairs (B) in two rows
facing their channels, the heap columns (H) at the east end of each row,
the link RAM (L), record macro (R) and budget table (T), ingress pins on the
west edge, issue and credit pins on the east edge, and ring, clock and scan
pins on the south edge. The routed layout is in [doc/layout.png](doc/layout.png).

## Targets and results

The table gives each target of the specification against the result of the
sign-off of record, run S05 on commit 9da0d84 from an empty checkout
(runs/s05_port_transition_signoff.rst). It gave **SIGNOFF PASS** in both
modes at every corner, with 28 checks passed and six not applicable.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock `clk` | 1.1 GHz (909 ps), SS 0.63 V 100 C, 5% OCV | setup +26.5 ps | S05 |
| Clock `ring_clk` | 200 MHz, asynchronous | met | S05 |
| Hold | SS and FF, both modes | +3.3 ps | S05 |
| Scan shift mode | 100 MHz, 17 chains | met; every chain shifts (own script) | S05 |
| Ingress throughput | at most 2.0 cycles per descriptor | 2.0 | S05 (bench, workload run) |
| Issue throughput | at most 2.0 cycles per descriptor | 2.0 | S05 (bench, workload run) |
| Join latency | at most 5 cycles after the last beat | met (RTL assertion in every bench run) | S05 |
| Issue latency | at most 6 cycles after the decision | met (RTL assertion in every bench run) | S05 |
| Ingress budget | 590 ps in and out | +50.8 ps in, +170.5 ps out | S05 |
| Issue and credit budget | 410 ps in and out | +261.0 ps in, +85.2 ps out | S05 |
| Size | about 82,000 cells | 82,305 synthesized at `OPEN_SLOTS` = 16 | S05 |
| Outline | 4:3, 62% starting utilization | die 303.21 x 227.34 um (frozen), 62.1% at start | S05 |
| Static IR drop | at most 2% per rail | 1.72% VDD, 1.53% VSS (estimate) | S05 |
| DRC | no rule beyond a stock block's | none (143 of 713 windows sampled) | S05 |
| LVS, routing | clean | clean | S05 |
| Output edges | the block's own limit of 150 ps at SS | 82 ps worst | S05 |
| Cell list | no instance outside the approved list | 0 outside | S05, own script |
| SLVT share | at most 28% of instances | 11.2% | S05, own script |
| Power | recomputed from the workload | 263.1 mW at TT (estimate) | S05 |

Figures that rest on the typical-only SRAM models, among them every path
through a macro, the power and the drop, are estimates.

## Threshold-voltage mix

The final netlist of S05 has 104,377 standard-cell instances without tap,
filler and decap cells: RVT 71.7%, LVT 17.1% and SLVT 11.2%. No instance lies outside the approved list.
Flops and clock gates are RVT or LVT only, since the cell list removes their
SLVT versions.

## Hand-off views

`make final views` builds the views from the routed database into
`build/dispatcher/views/`. They are built, not committed. The integration
notes are in [doc/integration.rst](doc/integration.rst).

| View | File | Make target | Corner or mode |
|---|---|---|---|
| GDS, filled and merged | `dispatcher.gds` | `make views` (after `make final`) | all |
| Abstract LEF | `dispatcher.lef` | `make views` | all |
| Liberty timing model | `dispatcher_slow.lib` | `make views` | SS, 0.63 V, 100 C |
| Liberty timing model | `dispatcher_fast.lib` | `make views` | FF, 0.77 V, 0 C |
| Routed netlist, logic only | `dispatcher.v` | `make views` | all |
| Routed netlist with physical cells | `dispatcher_physical.v` | `make views` | all |
| Parasitics | `dispatcher.spef` | `make views` | one extraction for both corners |
| Constraints | `dispatcher_func.sdc` | `make views` | func |
| Constraints | `dispatcher_shift.sdc` | `make views` | shift |
| Port timing of the models in a parent wrapper | `build/dispatcher/reports/views_compare_slow.txt`, `_fast.txt` | `make views-compare` | setup at SS, hold at FF |

## Building and testing

The project needs the machine's installed tools: the ASAP7 kit and
OpenROAD-flow-scripts platform under `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools
and their versions are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, mutants and coverage through sign-off, flow at full size through detailed routing and ECO, early sign-off, cell-list, floorplan and route checks, equivalence of the routed netlist, scan shift |
| `make place` | Cell list, synthesis and layout through detailed placement |
| `make final views picture` | Layout through routing, ECO and finishing to GDS, the hand-off views and the pictures |
| `make signoff` | Everything from a clean checkout, the project's own checks, then the whole sign-off (`SIGNOFF_FLAGS` passes `--record` or `--release`) |
| `make check-cells` | Instances outside the approved list and the SLVT share |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `tb/run.sh` | Every bench run in Verilator (`--four-state` for the four-state simulator) |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
by `make` from committed files. From an empty checkout, the layout through
GDS, views and pictures took 12.5 minutes on eight threads, the project's
own checks 3.5 minutes more, and the whole sign-off 57 minutes (S05).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its
  floorplan and clocking
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them
- [tb/README.rst](tb/README.rst): the testbench, its runs and mutant records
- [runs/](runs/): records of the runs that decided something

## Status

The sign-off of record is S05 (commit 9da0d84): SIGNOFF PASS from an
empty checkout, with the project's own checks passing and nothing pending.
The figures of this README come from that run. Open, and listed in the run
records:

- The global route leaves 57 single-track overflows over the store rows
  after repair; the detailed route has no marker (runs/r09_overflow_attempts.rst,
  runs/s05_port_transition_signoff.rst). The row read path merged along the
  data flow is the next attempt.
- The least hold slack is 3.3 ps, on one ingress input at FF. The flow's
  own timer reads +9.2 ps there, so the ECO stage's hold repair does not
  reach it.
- Mutant survivors 1 (argued equivalent) and 103 (a fourth queued append,
  not reached) are recorded in tb/README.rst.
- The release run passed on commit b969495 (tag v1.0).
- The timing models were timed in a parent wrapper against sign-off
  (runs/r10_views_against_signoff.rst); no parent has placed, routed or
  clocked the block.
