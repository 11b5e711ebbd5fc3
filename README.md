# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Standard cells of run 13 coloured by unit, SRAM macros outlined (make layout-png-units)](runs/units_run13.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
The figures below come from run 13, a whole `make signoff` on a clean
checkout of commit e226e9a, unless a row names another run. Run 13 routed to
0 router violations, meets setup (+17.7 ps) and hold (+3.7 ps) at every
corner in both modes, and meets the clock insertion and skew limits (263.5
to 325.3 ps, 61.8 ps of skew). Sign-off judged the timing ECO's layout and
failed on five checks:

- routing, drc and lvs, because the ECO extracted the routed database itself,
  which dropped the router's patches from the wires it wrote back. The ECO
  now reads the flow's own SPEF instead (commit b44b3f1); sign-off has not
  judged a layout since that change. Run 12, judged on the flow's own
  layout, passed all three.
- electrical: 16 pins over the 320 ps slew limit at FF (worst 324.0 ps),
  all on one net of 103 loads.
- clocks: one clock pin with 69.7 ps of slew at TT, against 60.

The open items are in `signoff/pending`, and the run is recorded in
`runs/run13_skew_slew.rst`, with its sign-off lines in
`runs/run13_signoff.txt` and the flow's routed layout in
`runs/final_run13.png`.

## Release 1.0

Release 1.0 is tagged `v1.0` on commit 18486c2, which records run 12. Its
flow and scripts are those of run 12 (aa72264), plus the ECO's own SDC, the
SPEF fault generator's new net names and the `port-insertion` target, none of
which changes a flow stage (`runs/run12_designed_tree.rst`). `make signoff`
was not run on the release commit itself. The block is not signed off, so
`signoff run --release` was not run. The release goes out from run 12's
routed database, the flow's own layout, which the timing ECO left unchanged.
Open at release: 14 slew pins and 1.8 ps of core_clk skew. Run 13, after
the release, closes the skew.

## Status

Closed in run 13: setup and hold (every corner, func and shift), detailed
routing of the flow (0 violations, no antenna violation in the router's own
check), the own clock insertion and skew limits (263.5 to 325.3 ps routed,
61.8 ps of skew, against 350 and 80), the Liberty check (1,547 arcs at each
corner within 4.24 ps), the abutment check (66 chain pairs), and the own
scan, four-state, reset-alignment, SLVT, floorplan and feed-point checks. The
sign-off checks not named here passed as listed in `runs/run13_signoff.txt`.

Open, each with its row in `signoff/pending`:

- routing, drc and lvs on the ECO's layout (cause found and changed, not yet
  judged again);
- 16 slew pins at FF on `u_result_chain/net10651` (electrical). The ECO now
  splits such a net's loads and routes the block again. That has run only as
  a trial on run 13's layout (`runs/run13_skew_slew.rst`): it routed to 0
  violations in 66 min, OpenROAD then read setup +19.8 ps, hold +3.9 ps and
  no slew violation at SS and FF, and sign-off's lvs, routing and electrical items passed on its layout;
- one clock pin over the 60 ps clock slew limit at TT (clocks). The tree
  builder's leaf clusters are now limited to 30 um across, which no run has
  used yet.

Known weaknesses:

- The bench takes 156 s in all (run 12), against the 40 s aimed at when it
  was planned. Two runs (tracks, saturate) need over a million cycles each.
- Four mutants survive the mutant check. Each is shown equivalent in
  runs/mutants04.rst, since none changes an output.
- The Liberty views are nominal: write_timing_model leaves the block's OCV
  derates out, and the chip applies its own (doc/integration.rst).
- Timing of paths through the SRAMs rests on their typical views.
- The ECO's metal branch (hold buffers or load splits, then a new detailed
  route of the whole block) adds about 75 minutes to a run, and has run only
  as the trial on run 13's layout, with load splits and no hold buffers.
- Hold is +3.7 ps at FF. The hold repair on the global routes stopped at its
  margin in run 13 (RSZ-0064) after one buffer.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: routing, drc, lvs and clocks failed, electrical open; 22 checks passed | run 13 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +44.0 ps (TNS 0) | run 13 |
| setup at sign-off, SS, func and shift | no violation | +17.7 ps | run 13 |
| hold at sign-off, FF | no violation | +3.7 ps | run 13 |
| slew at sign-off | at most 320 ps | 16 pins over at FF, worst 324.0 ps, none at SS (not met) | run 13 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 | run 13, signoff bench |
| die area | at most 58,331 um2 | 58,330.4 um2 (294.732 x 197.910 um), outline frozen with the RTL | run 13 |
| starting utilization | 53% | 53.04% of the frozen outline | run 13 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 13 |
| cells, synthesized | about 50,000 planned | 124,613 (the specification corrects the plan) | run 13 |
| SLVT share of cells | at most 28% | 16.1% of 130,205 cells, final | run 13, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 282.3 to 333.3 ps after the tree, 263.5 to 325.3 ps routed | run 13, own script |
| clock skew, core_clk, registers and SRAM pins | at most 80 ps | 51.0 ps after the tree, 61.8 ps routed (flops alone 44.9 ps) | run 13, own script |
| fab_clk insertion, skew | 350 ps, 80 ps | 77.2 to 82.2 ps, 5.1 ps routed | run 13, own script |
| clock-pin slew at TT, port register skew | 60 ps, 47.15 ps | clock-pin slew 69.7 ps at one pin (not met); port skew passes | run 13, signoff clocks |
| scan chains | 16, no clock mixing, shift intact | chains start and end at their ports, `make scan-sim` passes on the final layout | run 13 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 13 |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 13 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists (24 items) | run 13, signoff gatesim |
| RTL against netlist, register by register | every register | pass (49 of 55,805 compare points rest on random simulation) | run 13, signoff rtl |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the 4 survivors are shown equivalent | mutants 04 |
| coverage, lines and branches | 90% | pass | run 13 |
| global route | no overflow | none, 1,177,939 um | run 13 |
| detailed route | no violation | 0 after 7 iterations, 67 min at 8 threads, peak 39.0 GB | run 13 |
| DRC, LVS, routing rules on the signed-off layout | pass | fail on the ECO's layout, whose patches its extraction dropped; pass on the flow's own layout in run 12 | run 13, run 12 |
| power, static IR drop | pass; power 73.0 mW, IR drop 18.8 mV on VDD and 20.8 mV on VSS (2.69% and 2.96%) against 3% | run 13 |
| hand-off views | Liberty arcs within 10 ps, chain pins abutted at zero offset | both pass: 1,547 arcs at each corner within 4.24 ps (SS), 3.39 ps (TT) and 2.66 ps (FF); 66 chain pairs abutted | run 13 layout, own scripts |
| timing ECO on the routed database | last violations fixed | 1 driver to SL; 16 slew pins left, which the ECO did not yet split in run 13 | run 13 |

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
| `make views` | the hand-off views of `FINAL_ODB` in `build/views`: GDS, LEF abstract, database, netlist, SPEF and Liberty at SS, TT and FF, SDC for func and shift |
| `make liberty-check`, `make abutment-check` | each Liberty view's port arcs against the block's own timing within 10 ps, and two abstracts abutted at the die width with every chain pin on its partner; each has a `-fault` target that must see it fail |
| `make port-insertion` | clock insertion from the clock pins to the port registers at SS, TT and FF on `FINAL_ODB`, for the integration notes; `port-insertion-fault` must see it fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage, in `build/flow`; each stage saves its database and restarts from the last one |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final`, `make layout-png-units` | the layout picture of the placed database, of the final GDS, and of the cells coloured by unit |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
