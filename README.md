# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Standard cells of run 17 coloured by unit, SRAM macros outlined (make layout-png-units)](runs/units_run17.png)

The block is **signed off**. Run 17, `make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of 1e8b6c7 with an empty HOME, built the block from its
sources to GDS, ran the timing ECO and its new route, the project's own
checks and `signoff run` in one recipe, and gave SIGNOFF PASS with 27 checks
passed, an empty pending list and every own check passing. The RTL,
constraints, flow and ECO scripts of 1e8b6c7 are those of this commit. The
run is recorded in `runs/run17_clean_signoff.rst`, with its verdict lines in
`runs/run17_signoff.txt` and the routed layout in `runs/final_run17.png`.
`signoff run --release` on the same layout then also gave SIGNOFF PASS, 28
checks passed, with the 14 recorded figures matching (`runs/run17_release.txt`).

The bench changed after run 17: it now also builds under Icarus Verilog and
reports a record, an AHB read or a control output with unknown bits, tests
that never fire under Verilator's two states. On the changed bench, design,
bench, coverage and mutants passed in `make test` (CI-like run on 8a7710d);
gatesim has not been run on it.

## Status

Every sign-off check passes on the ECO's layout: routing, drc (120 of the
die's 600 windows), lvs, slack (setup +4.5 ps at SS, hold +4.7 ps at FF, in
func and shift), electrical (worst slew 315.4 ps at FF against 320), clocks
(clock-pin slew 51.5 ps at TT, port registers within their window), power
(75.8 mW on the workload's convolution window) and IR drop (15.5 mV on VDD
and 16.9 mV on VSS, 2.21% and 2.42%), rtl, gatesim, mutants, bench,
coverage, equiv and crossings. The own checks pass: routed core_clk
insertion 277.3 to 345.8 ps and 68.6 ps of skew (against 350 and 80), SLVT
16.0%, the Liberty check (1,547 arcs at each corner within 4.78 ps), the
abutment check (66 chain pairs), and the scan, four-state,
reset-alignment, floorplan and feed-point checks.

Known weaknesses:

- Setup closes with 4.5 ps at SS, on `chain_out_ready` into the output
  register, one of the chain ports whose 300 ps budget sits inside the
  block. The timing ECO aims its swaps at +10 ps; it read +10.7 ps, swapped
  nothing for setup, and sign-off read +4.5 ps after the new route of the
  whole block.
- The flow is not repeatable bit for bit at 8 threads from the clock tree
  stage on: two runs of the same flow inputs gave equal netlists and placed
  databases and slightly different trees and routes (runs 16 and 17). Only
  a whole run's own layout is signed off.
- The bench takes 96 to 129 s in all (runs 16 and 17), against the 40 s
  aimed at when it was planned. Two runs (tracks, saturate) need over a
  million cycles each.
- Four mutants survive the mutant check. Each is shown equivalent in
  runs/mutants04.rst, since none changes an output.
- The Liberty views are nominal: write_timing_model leaves the block's OCV
  derates out, and the chip applies its own (doc/integration.rst).
- Timing of paths through the SRAMs rests on their typical views, and the
  SRAMs' power on their typical Liberty and the specification's figures.
- Any ECO edit (hold buffers, a load split or a clock-driver copy) brings a
  new detailed route of the whole block, about 55 minutes, and the new wires
  move slack by a few picoseconds from what the ECO judged; the ECO keeps
  margins of 10 ps in setup and 5 ps in hold for that.
- Routed core_clk insertion reaches 345.8 ps at SS against the limit of
  350 ps.
- drc runs on 120 of the die's 600 windows, as the sign-off command samples
  them.
- Verilator, which runs the bench for sign-off (bench, gatesim, mutants),
  has two states and gives a bit that nothing drives the value 0, so a
  missing assignment of zero passes there. The four-state bench
  (`make xbench`) shows such a bit at the ports, but runs only four of the
  twelve bench runs (head, workload, reset, ahb), 74 to 212 s each in the
  CI-like run on 8a7710d; the other eight run in two states alone.

## Release 1.0

Release 1.0 is tagged `v1.0` on commit 18486c2, which records run 12, a
layout that was not signed off (`runs/run12_designed_tree.rst`).

## Targets and results

The figures come from run 17 unless a row names another run
(`runs/run17_clean_signoff.rst`).

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS from one whole `make signoff` | SIGNOFF PASS, 27 checks passed, in one `make signoff` on a clean checkout of 1e8b6c7 | run 17 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +47.7 ps | run 17 |
| setup at sign-off, SS, func and shift | no violation | +4.5 ps | run 17 |
| hold at sign-off, FF, func and shift | no violation | +4.7 ps | run 17 |
| slew, capacitance at sign-off | at most 320 ps, Liberty limits | no violation (13 of 13 items), worst slew 315.4 ps at FF | run 17 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 | run 17, signoff bench |
| die area | at most 58,331 um2 | 58,330.4 um2 (294.732 x 197.910 um), outline frozen with the RTL | run 17 |
| starting utilization | 53% | 53.04% of the frozen outline | run 13 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 17 |
| cells, synthesized | about 50,000 planned | 124,613 (the specification corrects the plan) | run 17 |
| SLVT share of cells | at most 28% | 16.0% of 129,847 cells, final | run 17, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 289.9 to 345.6 ps after the tree, 277.3 to 345.8 ps routed | run 17, own script |
| clock skew, core_clk, registers and SRAM pins | at most 80 ps | 55.8 ps after the tree, 68.6 ps routed (flops alone 59.1 ps) | run 17, own script |
| fab_clk insertion, skew | 350 ps, 80 ps | 110.2 to 113.8 ps after the tree, 90.6 to 94.6 ps routed, skew 4.0 ps | run 17, own script |
| clock-pin slew at TT, port register skew | 60 ps, 47.15 ps | 51.5 ps at TT; port registers within 19.5 ps at SS | run 17, signoff clocks |
| scan chains | 16, no clock mixing, shift intact | chains start and end at their ports, `make scan-sim` passes on the final layout | run 17 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 17 |
| no unknown bit in a record, an AHB read or a control output, four-state bench runs head, workload, reset and ahb | none | `make xbench` passes; `make xbench-fault` (requant's zero multiple undriven) fails in head | make test, CI-like run on 8a7710d (`runs/xbench_8a7710d.txt`) |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 17 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists (24 items) | run 17, signoff gatesim |
| RTL against netlist, register by register | every register | pass (48 of 55,805 compare points on 20,000 random cycles) | run 17, signoff rtl |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the 4 survivors are shown equivalent | mutants 04 |
| coverage, lines and branches | 90% | pass (lines 99.2%, branches 98.1%) | run 17 |
| global route | no overflow | none, 1,177,016 um | run 17 |
| detailed route | no violation | 0 after 7 iterations, 55 min at 8 threads, peak 38.2 GB; the ECO's route 0 after 7, 55 min | run 17 |
| DRC, LVS, routing rules on the signed-off layout | pass | pass on the ECO's layout (drc on 120 of 600 windows) | run 17 |
| power on the workload's convolution window | reported | 75.8 mW (SRAM macros 43.5, clock 12.0, registers 10.0, logic 10.3) | run 17 |
| static IR drop per rail | at most 3% (21 mV) | 15.5 mV (2.21%) on VDD, 16.9 mV (2.42%) on VSS | run 17 |
| hand-off views | Liberty arcs within 10 ps, chain pins abutted at zero offset | both pass: 1,547 arcs at each corner within 4.78 ps (SS), 3.83 ps (TT) and 3.09 ps (FF); 66 chain pairs abutted | run 17, own scripts |
| timing ECO on the routed database | last violations fixed | 3 swaps to SL for slew, two nets split (101 and 38 loads), 27 hold buffers, new route of the whole block | run 17 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cromarty_mtc` |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC: `flow.sdc` for the flow, `func.sdc` and `shift.sdc` for sign-off modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hook scripts |
| `scripts/` | the project's own checks and utilities |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The build needs OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`)
with OpenROAD and Yosys, Verilator 5, Icarus Verilog, Python 3 and KLayout.
Routing runs under jemalloc (Debian package `libjemalloc2`), which returns the
detailed router's memory between iterations. The sign-off tool `signoff` is
required: only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants) and the four-state checks (after reset, and four runs of the bench) beside synthesis through placement, then the flow checks, `signoff run --early`, the floorplan, feed-point, SLVT and reset-alignment checks and the scan shift simulation, each with its fault case |
| `make signoff` | the whole flow to GDS, the project's own checks on the result (`scripts/own_checks.sh`, the views and their Liberty and abutment checks among them) and `signoff run` with every check in both modes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco` | the timing ECO on the routed database as the `eco` variant, with the flow's final SPEF: threshold-voltage swaps to +10 ps of setup and to a slew of 288 ps, which keep every wire; where hold is short of +5 ps, or slew is still over 288 ps, hold buffers or a buffer for a net's farther loads, and then a new detailed route of the whole block from the guides (`flow/eco.tcl`, `flow/eco_route.tcl`). `make signoff` judges its layout, and `SIGNOFF_LAYOUT=base` the flow's own |
| `make views` | the hand-off views of the layout that sign-off judges (`FINAL_ODB`, which follows `SIGNOFF_LAYOUT`, by default the ECO's) in `build/views`: GDS, LEF abstract, database, netlist, SPEF and Liberty at SS, TT and FF, SDC for func and shift |
| `make liberty-check`, `make abutment-check` | each Liberty view's port arcs against the block's own timing within 10 ps, and two abstracts abutted at the die width with every chain pin on its partner; each has a `-fault` target that must see it fail |
| `make port-insertion` | clock insertion from the clock pins to the port registers at SS, TT and FF on `FINAL_ODB` (the layout that sign-off judges), for the integration notes; `port-insertion-fault` must see it fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage, in `build/flow`; each stage saves its database and restarts from the last one |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final`, `make layout-png-units` | the layout picture of the placed database, of the final GDS, and of the cells coloured by unit |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make xbench`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |
| `make xbench` | the bench under Icarus Verilog in four states, runs head, workload, reset and ahb (`XBENCH_TESTS`): a bit that nothing drives or no reset sets is x there and fails a record, an AHB read or a control output, where Verilator's two states give it 0; `xbench-fault` leaves requant's zero multiple undriven and must see head fail |

`build/` is not committed.
