# vitosha-bcd: batch coalescing dispatcher

Version 2.0, the 64-slot derivative `dispatcher_s64` (release run of commit 4914d65, runs/release_2_0.rst). Version 1.1 (release run of commit fefe25e, runs/release_1_1.rst). Version 1.0: release run of commit b969495 (runs/release_1_0.rst).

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

The table gives each target of the specification against the sign-off of
record of each release. Release 1.0 is run S05, on commit 9da0d84 from an
empty checkout (runs/s05_port_transition_signoff.rst). Release 1.1 is run
S06, the ECO of runs/r11_eco1_input_hold.rst on the routed 1.0 database,
built and signed off from an empty checkout of commit ead53a3
(runs/s06_eco1_signoff.rst). Both gave **SIGNOFF PASS** in both modes at
every corner.

| Target | Specification | 1.0 (S05) | 1.1 (S06) |
|---|---|---|---|
| Clock `clk` | 1.1 GHz (909 ps), SS 0.63 V 100 C, 5% OCV | setup +26.5 ps | setup +27.0 ps |
| Clock `ring_clk` | 200 MHz, asynchronous | met | met |
| Hold | SS and FF, both modes | +3.3 ps | +10.9 (register path) ps |
| Input hold at FF | the ECO's own target of 15 ps, both modes | +3.3 ps (+2.9 ps in shift mode, own script) | +21.2 ps (own script) |
| Scan shift mode | 100 MHz, 17 chains | met; every chain shifts (own script) | met; every chain shifts (own script) |
| Ingress throughput | at most 2.0 cycles per descriptor | 2.0 | 2.0 |
| Issue throughput | at most 2.0 cycles per descriptor | 2.0 | 2.0 |
| Join latency | at most 5 cycles after the last beat | met (RTL assertion in every bench run) | met |
| Issue latency | at most 6 cycles after the decision | met (RTL assertion in every bench run) | met |
| Ingress budget | 590 ps in and out | +50.8 ps in, +170.5 ps out | +49.3 ps in, +170.0 ps out |
| Issue and credit budget | 410 ps in and out | +261.0 ps in, +85.2 ps out | +255.8 ps in, +84.8 ps out |
| Size | about 82,000 cells | 82,305 synthesized at `OPEN_SLOTS` = 16 | 82,305, and 168 cells added by the ECO |
| Outline | 4:3, 62% starting utilization | die 303.21 x 227.34 um (frozen), 62.1% at start | unchanged (frozen check) |
| Static IR drop | at most 2% per rail | 1.72% VDD, 1.53% VSS (estimate) | 1.72% VDD, 1.53% VSS (estimate) |
| DRC | no rule beyond a stock block's | none (143 of 713 windows sampled) | none (143 of 713 windows sampled) |
| LVS, routing | clean | clean | clean |
| Fanout | the ECO's own limit of 63 loads | not limited | 63 at most (sign-off electrical) |
| Output edges | the block's own limit of 150 ps at SS | 82 ps worst | met (sign-off electrical) |
| Cell list | no instance outside the approved list | 0 outside | 0 outside (own script) |
| SLVT share | at most 28% of instances | 11.2% | 11.2% (own script) |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| Power | recomputed from the workload | 263.1 mW at TT (estimate) | 263.2 mW at TT (estimate) |

Figures that rest on the typical-only SRAM models, among them every path
through a macro, the power and the drop, are estimates.

## Threshold-voltage mix

The final netlist of S06 (release 1.1) has 104,545 standard-cell instances
without tap, filler and decap cells: RVT 71.8%, LVT 17.0% and SLVT 11.2%.
The ECO added 161 RVT hold buffers and 7 clones of their drivers' flavour
to the 104,377 instances of 1.0 (RVT 71.7%, LVT 17.1%, SLVT 11.2%). No
instance lies outside the approved list. Flops and clock gates are RVT or
LVT only, since the cell list removes their SLVT versions.

## Hand-off views

The views of release 1.1 come from the ECO's database: `make eco1-final
eco1-views` builds them into `build/dispatcher_eco1/views/`. `make final
views` still builds those of 1.0 into `build/dispatcher/views/`. They are
built, not committed. The integration notes are in
[doc/integration.rst](doc/integration.rst).

| View | File | Make target (1.1) | Corner or mode |
|---|---|---|---|
| GDS, filled and merged | `dispatcher.gds` | `make eco1-views` | all |
| Abstract LEF | `dispatcher.lef` | `make eco1-views` | all |
| Liberty timing model | `dispatcher_slow.lib` | `make eco1-views` | SS, 0.63 V, 100 C |
| Liberty timing model | `dispatcher_fast.lib` | `make eco1-views` | FF, 0.77 V, 0 C |
| Routed netlist, logic only (1.1: with tap and fill cells) | `dispatcher.v` | `make eco1-views` | all |
| Routed netlist with physical cells | `dispatcher_physical.v` | `make eco1-views` | all |
| Parasitics | `dispatcher.spef` | `make eco1-views` | one extraction for both corners |
| Constraints | `dispatcher_func.sdc` | `make eco1-views` | func |
| Constraints | `dispatcher_shift.sdc` | `make eco1-views` | shift |
| Port timing of the models in a parent wrapper | `build/dispatcher_eco1/reports/views_compare_slow.txt`, `_fast.txt` | `make eco1-views` | setup at SS, hold at FF |

The constraint views hold the constraints of 1.0. The fanout limit of 1.1
stands in `eco/fanout.sdc`, which the parent may read after them. The
derivative's views, from `make s64-views` into
`build/dispatcher_s64/port_hold/views/`, hold the fanout limit in both
constraint files, and their logic netlist leaves out the tap and fill
cells (integration notes, section 11). The 1.2 GHz grade's views, from
`make g12-views` into `build/dispatcher_s64_g12/port_hold/views/`, carry
the grade's constraints, and their models and SPEF are written from
sign-off's extraction (integration notes, section 12).

## Derivative at 64 open-batch slots

`dispatcher_s64` is the same design at the planned 64 slots, with the same
macros, ports, clocks, modes, budgets and edges and an outline of its own.
Its RTL file list `rtl/s64/files.f` sets the slot count ahead of the shared
RTL, its layout runs the stages of 1.0 with `flow/settings_s64.tcl` and then
the input hold rounds of 1.1, and its bench is that of 1.1 with the cases
that only 64 slots reach (tb/README.rst, section 6). Its sign-off of record
is S08: `make signoff-s64` from an empty checkout of commit 3b4900d, alone
at four threads, gave **SIGNOFF PASS** with nothing pending
(runs/s08_s64_signoff.rst), and the release run of 2.0 on the same build
passed with the tree at commit 4914d65 (runs/release_2_0.rst). Its
closure is recorded in runs/r13_s64_closure.rst.

<img src="doc/floorplan_s64.svg" alt="Placement of the derivative by unit with macro outlines" width="400">

The open-batch table fills the west zone, between the ingress edge and the
store rows, and the ring unit's `ring_clk` side keeps to a box beside its
south pins. The routed layout is in [doc/layout_s64.png](doc/layout_s64.png).

| Target | Specification | Derivative (S08) |
|---|---|---|
| Clock `clk`, hold | 909 ps at SS with 5% OCV; SS and FF | setup +11.7 ps, hold +10.8 ps |
| Scan shift mode | 100 MHz, 17 chains | setup +428.4 ps; every chain shifts (own script) |
| Input hold at FF | 15 ps on every input port, both modes (own script) | 21.0 ps |
| Port setup after the hold rounds | within 18.2 ps of the start (own script) | 7.7 ps lost at most (`ring_rst_n`, shift) |
| Throughput | at most 2.0 cycles per descriptor in and out | 2.0 and 2.0 |
| Size | about 110,000 cells at 64 slots, at most 220,000 | 110,299 synthesized (110,084 without buffers and ties, sign-off's `logic_cells`) |
| Outline | 4:3, 62% starting utilization | die 318.33 x 238.68 um (75,979 um2), 62.0% |
| Static IR drop | at most 2% per rail | 1.94% VDD, 1.33% VSS (estimate) |
| Fanout, output edges | 63 loads, 150 ps | 63 at most, met (sign-off electrical) |
| DRC, LVS, routing | clean | none beyond a stock block's (154 of 768 windows), clean, clean |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 99.3%, 99.2% |
| SLVT share | at most 28% of instances | 8.3% (own script) |
| Power | recomputed from the workload | 272.4 mW at TT (estimate) |

The whole target took 1 hour 57 minutes, 83 minutes of it the sign-off,
with at most 24.2 GB of the machine's memory in use. Open: the
global route leaves 89 single-track overflows after repair (55 of the
store's row read, 24 at the ring box's west edge, 10 over the east
macros), which the detailed router closes. The store with the row read
merged bank by bank and ring pins from the box's west edge each removed
their share but lost timing, and were not adopted (R13). Survivors 1 and
32 are argued equivalent. The cover point of four queued appends runs
only in the RTL builds of `tb/s64/run.sh`.

## Speed grade at 1.2 GHz

`dispatcher_s64_g12` is release 2.0 closed with `clk` at 833 ps for parts
paired with DDR5-4800 memory: the same 64 slots, macros, ports, modes,
function, outline, signal pins, bump plan and feed points, with port
budgets at the same shares of the period, a block drop limit of 1.9% per
rail and its own constraint files in `constraints/g12/`
(doc/specification.rst, section 19; doc/integration.rst, section 12). Its
RTL file list `rtl/g12/files.f` replaces the units that the grade changes,
and its layout runs the derivative's stages with `flow/settings_g12.tcl`.
The trial of 2.0 at 833 ps and the fixes at each path's cause are recorded
in runs/r14_g12_trial_and_fixes.rst, the power grid in
runs/r15_g12_power_grid.rst and runs/r16_g12_drop_margin.rst, the first
full pass S09 in runs/s09_g12_first_full_pass.rst, the scan enable tree
and input hold in runs/r17_g12_scan_enable.rst, and the sign-off of
record S10 in runs/s10_g12_signoff.rst. The grade is **signed off** by S10 (SIGNOFF PASS from an empty clone, nothing pending); release 2.1 is not built yet.

<img src="doc/floorplan_g12.svg" alt="Placement of the 1.2 GHz grade by unit with macro outlines" width="400">

The routed layout is in [doc/layout_g12.png](doc/layout_g12.png).

| Target | Specification | Grade (S10, commit 3dd7331) |
|---|---|---|
| Clock `clk`, hold | 833 ps at SS with 5% OCV; SS and FF | setup +9.6 ps (`scan_en`), +15.2 ps on other paths; hold +9.5 ps |
| Scan shift mode | 100 MHz, 17 chains | setup +411.3 ps; every chain shifts (own script) |
| Input hold at FF | 15 ps on every input port, both modes (own script) | 21.4 ps |
| Port setup after the hold round | within 16.7 ps of the start (own script) | at most 0.7 ps lost |
| Ingress, issue and credit budgets | 542 ps and 376 ps in and out | +15.2 ps in, +49.1 ps issue out, +163.3 ps credit in |
| Throughput | at most 2.0 cycles per descriptor in and out | 2.0 and 2.0 |
| Size | about 110,000 cells at 64 slots, at most 220,000 | 120,203 synthesized |
| Outline | 318.33 x 238.68 um, pins and feed points of 2.0 | unchanged (own script) |
| Static IR drop | at most 1.9% per rail | 1.898% VDD, 1.44% VSS (estimate) |
| SLVT share | at most 28% of instances | 10.3% (own script) |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%); control 17 of 20 (85%) |
| Power | recomputed from the workload | 306.4 mW at TT (estimate) |

S10 gave SIGNOFF PASS with every check passing and nothing pending; its sign-off took 66 minutes with at most 26.9 GB in use. The grade's RTL is frozen at commit 34babc0: a later
RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The project needs the machine's installed tools: the ASAP7 kit and
OpenROAD-flow-scripts platform under `$FLOW_HOME`, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence tools
and their versions are described in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make test` | The CI test: model tests, bench, mutants and coverage through sign-off, flow at full size through detailed routing and ECO, early sign-off, cell-list, floorplan and route checks, equivalence of the routed netlist, scan shift, then the ECO of 1.1, the failing cases of its checks and the equivalence of its netlist, then the derivative's bench, placement, floorplan check, early sign-off and the equivalence of its synthesized netlist, then the 1.2 GHz grade's bench, its drop-in tests against 2.0 with their planted faults, the proof of its slot compare, the failing cases of its pin check, its placement, floorplan check and early sign-off |
| `make place` | Cell list, synthesis and layout through detailed placement |
| `make final views picture` | Layout through routing, ECO and finishing to GDS, the hand-off views and the pictures |
| `make signoff` | Release 1.0 from a clean checkout with the project's own checks and its whole sign-off, then the ECO with its own checks and sign-off (`SIGNOFF_FLAGS` passes `--record` or `--release`) |
| `make eco1` | The ECO of release 1.1 on the routed 1.0 database |
| `make eco1-final eco1-views` | Fill, GDS, views and pictures of the ECO |
| `make eco1-checks` | The ECO's port targets, cell list, floorplan, scan shift, four-state reset check and equivalence |
| `make eco1-signoff` | The ECO's build, checks and whole sign-off (after `make release-1.0`) |
| `make check-cells` | Instances outside the approved list and the SLVT share |
| `make check-floorplan` | Placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `tb/run.sh` | Every bench run in Verilator (`--four-state` for the four-state simulator) |
| `make s64-place`, `make s64-layout` | The derivative through placement, or through routing, input hold rounds, GDS and pictures (any main target as `s64-TARGET`) |
| `make s64-views` | The derivative's hand-off views from its port hold database, the models' port timing in a parent wrapper and its difference from the layout's |
| `make s64-checks` | The derivative's floorplan, route, port, cell list, scan, reset and equivalence checks |
| `make signoff-s64` | The derivative from an empty build folder to its whole sign-off, alone at four threads |
| `tb/s64/run.sh` | Every run of the derivative's bench in Verilator |
| `make g12-place`, `make g12-layout` | The 1.2 GHz grade through placement, or through routing, input hold rounds, GDS and pictures (any main target as `g12-TARGET`) |
| `make g12-bench` | The grade's design description and bench: the derivative's bench with the grade's patches of `tb/g12/` for its mutant survivors, in copies in its build folder |
| `make g12-views` | The grade's hand-off views from its port hold database, the models' port timing in a parent wrapper and its difference from the layout's |
| `make g12-class-paths`, `make g12-table-paths` | The grade's worst path of each path class, and of each step of the table loop, placed and routed |
| `make g12-checks` | The grade's floorplan, route, port, cell list, scan, reset, equivalence and pin checks |
| `make g12-dropin`, `make g12-dropin-long` | The grade and 2.0 in lockstep on random traffic, the open-batch table and the whole block, short with the planted faults, or long for the record |
| `make g12-proof-slot` | The proof that the slot compare's surviving mutant needs two deadlines exactly 2^23 apart, and its failure without that assumption |
| `make signoff-g12` | The grade from an empty build folder to its whole sign-off, alone at four threads |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
by `make` from committed files. From an empty checkout, the layout through
GDS, views and pictures took 12.5 minutes on eight threads, the project's
own checks 3.5 minutes more, and the whole sign-off 57 minutes (S05). The
ECO of 1.1 with its GDS, views and pictures took 24 minutes more, its own
checks 15 and its whole sign-off 58 (S06).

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

Release 1.1 is signed off: S06 gave SIGNOFF PASS on the ECO from an empty
checkout of commit ead53a3, with the project's own checks passing and
nothing pending, and the release run passed on commit fefe25e. Release
1.0 stays buildable with `make final views`, and S05 is its sign-off of
record. Open, and listed in the run records:

- The global route of 1.0 leaves 57 single-track overflows over the store
  rows after repair; the detailed route has no marker
  (runs/r09_overflow_attempts.rst). The row read merged bank by bank was
  built for the derivative and lost timing at global route (R13), so 1.0
  keeps its store.
- The ECO times its ports in OpenROAD because the router's timer reads
  input hold about 1 ps higher than sign-off on the same parasitics. In
  shift mode the ECO's timer picks another reference register than
  sign-off and reads input hold up to 0.4 ps lower (runs/r11_eco1_input_hold.rst).
- Mutant survivor 1 is argued equivalent in tb/README.rst. Survivor 103
  is now killed by the bench of 1.1; the bench of 1.0 keeps its twelve
  runs as they were.
- The whole sign-off of 1.0 inside `make signoff` was not run again in
  S06; S05 stands for it.
- The timing models were timed in a parent wrapper against the layout's
  port timing (doc/integration.rst, section 10); no parent has placed,
  routed or clocked the block.
- The logic-only netlist view of 1.0 and 1.1 (`dispatcher.v`) still holds
  the tap and fill cells, because the view script picked them by Liberty
  cell and they have none. The derivative's view leaves them out by
  master; the 1.x views are kept as issued.

The derivative `dispatcher_s64` is signed off by S08 (commit 3b4900d,
empty checkout, SIGNOFF PASS, nothing pending) and released as 2.0
(release run on commit 4914d65). The figures of this README for the
derivative come from S08 at commit 3b4900d. The 1.2 GHz grade changed
shared flow scripts, each with a default that keeps the earlier levels as
they were: releases 1.0, 1.1 and 2.0 rebuilt from an empty clone of
commit bff37f4 gave S06's six MD5 sums and S08's final DEF
(4e13a155a895903d9ff8ebec4cddb1f4) byte for byte, and the grid script of
R16, since taken out again, left their `2_pdn.def` unchanged.

The 1.2 GHz grade `dispatcher_s64_g12` is signed off by S10 (commit
3dd7331, empty clone, SIGNOFF PASS, nothing pending), and its figures in
this README come from S10. S11 (commit 2d614c2, empty clone beside the
locked files) repeated it with the lock check applied: SIGNOFF PASS, 28
checks, the same final DEF. The own checks passed on the same build:
floorplan, route, ports, cell list, scan shift, reset, equivalence and
the pins and feed points of 2.0. The drop-in tests compare the grade with
2.0 at the table and at the block's ports (specification, section 19.7).
Open or noted:

- The grade's bench additions for its mutant survivors are patches of its
  own (`tb/g12/`), applied to copies of the bench in its build folder; the
  bench files of `tb/` equal their locked copies, and the lock check
  passes. The grade's bench is byte for byte the one S10 ran.
- The static drop on `VDD` is 1.898% against 1.9%; the aim of 1.85% is
  not met. M6 straps over the level 7 heap macros read 1.71% on another
  layout (R16), but in six layouts with them (R19) the far scan enables
  of the heap missed by 2.9 to 65 ps at the router's ECO stage. The cause
  is the tree's long edges, which the repair before routing over-buffers
  and only S10's draw of the repair on global routes rebuilt; it was not
  the straps themselves (the same miss without them, R19 x5).
- One mutant survivor of 30 is proved out of reach; control survivor 92
  has no stimulus yet.
- Release 2.1 is not built; the views are built by `make g12-views`.
- Layout results move by 10 to 40 ps between runs of nearly equal input
  (R14, section 8; R16, section 7; R19).
