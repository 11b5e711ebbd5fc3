# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Standard cells of run 15 coloured by unit, SRAM macros outlined (make layout-png-units)](runs/units_run15.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
The figures below come from run 15, a whole `make signoff` on a clean
checkout of commit 2b74e1b, unless a row names another run. Sign-off judged
the timing ECO's layout and passed 26 checks, among them routing, drc, lvs,
slack (setup +4.6 ps, hold +4.9 ps), clocks, power and IR drop. It failed one:

- electrical: 29 pins over the 320 ps slew limit at FF and 12 at SS (worst
  335.4 ps), on one net of 103 loads in `u_result_chain`. The flow's own
  route had that net at 310.9 ps, under the limit, so the ECO did not split
  it, and the ECO's new route of the whole block raised it. The ECO now
  works to 288 ps, a tenth under the limit (commit aa11af0), which no whole
  run has used yet.

The open item is in `signoff/pending`, and the run is recorded in
`runs/run15_eco_route.rst`, with its sign-off lines in
`runs/run15_signoff.txt` and the ECO's routed layout in
`runs/final_run15.png`.

## Release 1.0

Release 1.0 is tagged `v1.0` on commit 18486c2, which records run 12. Its
flow and scripts are those of run 12 (aa72264), plus the ECO's own SDC, the
SPEF fault generator's new net names and the `port-insertion` target, none of
which changes a flow stage (`runs/run12_designed_tree.rst`). `make signoff`
was not run on the release commit itself. The block is not signed off, so
`signoff run --release` was not run. The release goes out from run 12's
routed database, the flow's own layout, which the timing ECO left unchanged.
Open at release: 14 slew pins and 1.8 ps of core_clk skew. Runs 13 and 15,
after the release, close the skew, the clock-pin slew and the ECO's layout
checks, and leave the slew pins.

## Status

Closed in run 15: setup and hold (every corner, func and shift), detailed
routing of the flow and of the ECO (0 violations each), routing, drc and lvs
on the ECO's layout, the clocks check (clock-pin slew and port-register
skew), the own clock insertion and skew limits (264.6 to 332.5 ps routed,
67.9 ps of skew, against 350 and 80), the Liberty check (1,547 arcs at each
corner within 4.40 ps), the abutment check (66 chain pairs), and the own
scan, four-state, reset-alignment, SLVT, floorplan and feed-point checks. The
sign-off checks not named here passed as listed in `runs/run15_signoff.txt`.

Open, with its row in `signoff/pending`:

- 29 slew pins at FF and 12 at SS on `u_result_chain/net10651`
  (electrical). On run 15's layout the changed ECO session made 10 driver
  swaps and split three nets, this one among them; the new route of that
  trial did not run.

Known weaknesses:

- The bench takes 156 s in all (run 12), against the 40 s aimed at when it
  was planned. Two runs (tracks, saturate) need over a million cycles each.
- Four mutants survive the mutant check. Each is shown equivalent in
  runs/mutants04.rst, since none changes an output.
- The Liberty views are nominal: write_timing_model leaves the block's OCV
  derates out, and the chip applies its own (doc/integration.rst).
- Timing of paths through the SRAMs rests on their typical views.
- The ECO's metal branch (hold buffers, load splits or a clock-driver copy,
  then a new detailed route of the whole block) adds about 70 minutes to a
  run, and a whole new route moves every wire, so the ECO's own judgement
  rests on the wires before it.
- Setup fell from +17.7 ps (run 13) to +4.6 ps (run 15), and hold is
  +4.9 ps at FF. The cause of the setup loss was not traced.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical failed; 26 checks passed | run 15 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +44.0 ps (TNS 0) | run 15 |
| setup at sign-off, SS, func and shift | no violation | +4.6 ps | run 15 |
| hold at sign-off, FF | no violation | +4.9 ps | run 15 |
| slew at sign-off | at most 320 ps | 29 pins over at FF and 12 at SS, worst 335.4 ps (not met) | run 15 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 | run 15, signoff bench |
| die area | at most 58,331 um2 | 58,330.4 um2 (294.732 x 197.910 um), outline frozen with the RTL | run 15 |
| starting utilization | 53% | 53.04% of the frozen outline | run 13 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 15 |
| cells, synthesized | about 50,000 planned | 124,613 (the specification corrects the plan) | run 15 |
| SLVT share of cells | at most 28% | 15.9% of 129,914 cells, final | run 15, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 284.2 to 333.3 ps after the tree, 264.6 to 332.5 ps routed | run 15, own script |
| clock skew, core_clk, registers and SRAM pins | at most 80 ps | 49.1 ps after the tree, 67.9 ps routed (flops alone 53.0 ps) | run 15, own script |
| fab_clk insertion, skew | 350 ps, 80 ps | 77.1 to 81.5 ps, 4.3 ps routed | run 15, own script |
| clock-pin slew at TT, port register skew | 60 ps, 47.15 ps | both pass | run 15, signoff clocks |
| scan chains | 16, no clock mixing, shift intact | chains start and end at their ports, `make scan-sim` passes on the final layout | run 15 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 15 |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 15 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists (24 items) | run 15, signoff gatesim |
| RTL against netlist, register by register | every register | pass | run 15, signoff rtl |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the 4 survivors are shown equivalent | mutants 04 |
| coverage, lines and branches | 90% | pass | run 15 |
| global route | no overflow | none, 1,179,404 um | run 15 |
| detailed route | no violation | 0 after 7 iterations, 71 min at 8 threads, peak 39.0 GB; the ECO's route 0 after 7, 60 min | run 15 |
| DRC, LVS, routing rules on the signed-off layout | pass | pass on the ECO's layout (drc on 120 of 600 windows) | run 15 |
| power, static IR drop | pass; power 71.2 mW, IR drop 18.7 mV on VDD and 20.7 mV on VSS (2.68% and 2.96%) against 3% | run 15 |
| hand-off views | Liberty arcs within 10 ps, chain pins abutted at zero offset | both pass: 1,547 arcs at each corner within 4.40 ps (SS), 3.45 ps (TT) and 2.70 ps (FF); 66 chain pairs abutted | run 15 layout, own scripts |
| timing ECO on the routed database | last violations fixed | one clock pin moved to a copy of its driver, 5 hold buffers, new route; the slew net was not split (within the limit before the new route) | run 15 |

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
| `make test` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants) and the four-state check beside synthesis through placement, then the flow checks, `signoff run --early`, the floorplan, feed-point, SLVT and reset-alignment checks and the scan shift simulation, each with its fault case |
| `make signoff` | the whole flow to GDS, the project's own checks on the result (`scripts/own_checks.sh`, the views and their Liberty and abutment checks among them) and `signoff run` with every check in both modes; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco` | the timing ECO on the routed database as the `eco` variant, with the flow's final SPEF: threshold-voltage swaps, which keep every wire, and where hold or slew is still missed, hold buffers or a buffer for a net's farther loads and a new detailed route from the guides (`flow/eco.tcl`, `flow/eco_route.tcl`). `make signoff` judges its layout, and `SIGNOFF_LAYOUT=base` the flow's own |
| `make views` | the hand-off views of the layout that sign-off judges (`FINAL_ODB`, which follows `SIGNOFF_LAYOUT`, by default the ECO's) in `build/views`: GDS, LEF abstract, database, netlist, SPEF and Liberty at SS, TT and FF, SDC for func and shift |
| `make liberty-check`, `make abutment-check` | each Liberty view's port arcs against the block's own timing within 10 ps, and two abstracts abutted at the die width with every chain pin on its partner; each has a `-fault` target that must see it fail |
| `make port-insertion` | clock insertion from the clock pins to the port registers at SS, TT and FF on `FINAL_ODB` (the layout that sign-off judges), for the integration notes; `port-insertion-fault` must see it fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage, in `build/flow`; each stage saves its database and restarts from the last one |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final`, `make layout-png-units` | the layout picture of the placed database, of the final GDS, and of the cells coloured by unit |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
