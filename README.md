# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Standard cells of run 12 coloured by unit, SRAM macros outlined (make layout-png-units)](runs/units_run12.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
The figures below come from run 12, a whole `make signoff` on a clean checkout
of commit aa72264, unless a row names another run. Run 12 routed with the
designed clock tree to 0 router violations and meets setup and hold at every
corner in both modes. Sign-off fails on one check that counts: 14 pins in
u_conv_engine are over the 320 ps slew limit (worst 344.8 ps). The slack
check failed only because its pending row was no longer needed, and the row
is removed. The own clock-tree check misses its skew limit by 1.8 ps (81.8
ps against 80). The open items are in `signoff/pending`, and the run is
recorded in `runs/run12_designed_tree.rst` with its routed picture
`runs/final_run12.png`.

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that records run 12. Its flow
and scripts are those of run 12 (aa72264), plus the ECO's own SDC, the SPEF fault generator's
new net names and the `port-insertion` target, none of which changes a flow
stage (`runs/run12_designed_tree.rst`). `make signoff` was not run again on
the release commit itself. The block
is not signed off, so `signoff run --release` was not run. The release goes
out from run 12's routed database, the flow's own layout, which the timing
ECO left unchanged. Open at release: the 14 slew pins and the 1.8 ps of
core_clk skew.

## Status

Closed in run 12: setup and hold (every corner, func and shift), detailed
routing (0 violations, no antenna violation in the router's own check), lvs,
clocks (clock-pin slew and port skew), the own clock insertion limit
(245.9 to 327.7 ps routed against 350), the Liberty check (1,547 arcs at each
corner within 4.3 ps), the abutment check (66 chain pairs), and the own scan,
four-state, reset-alignment, SLVT, floorplan and feed-point checks. The
sign-off checks not named here passed as listed in `runs/run12_signoff.txt`.

Open: 14 slew pins in u_conv_engine (electrical) and the core_clk skew of
81.8 ps against 80 (own script). Each has its row in `signoff/pending` and
its attempts in the run records.

Known weaknesses:

- The bench takes 156 s in all (run 12), against the 40 s aimed at when it
  was planned. Two runs (tracks, saturate) need over a million cycles each.
- Four mutants survive the mutant check. Each is shown equivalent in
  runs/mutants04.rst, since none changes an output.
- The Liberty views are nominal: write_timing_model leaves the block's OCV
  derates out, and the chip applies its own (doc/integration.rst).
- Timing of paths through the SRAMs rests on their typical views.
- The timing ECO acts on setup and hold only. Its hold branch, which adds
  buffers and routes the block again, has not run on a full layout, since run
  12 needed no hold fix.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical open (14 slew pins); slack passes and failed only on its stale pending row | run 12 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +44.0 ps (TNS 0) | run 12 |
| setup at sign-off, SS, func and shift | no violation | +7.7 ps | run 12 |
| hold at sign-off, FF | no violation | +4.5 ps | run 12 |
| slew at sign-off | at most 320 ps | 14 pins over at SS, worst 344.8 ps, all in u_conv_engine (not met) | run 12 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 | run 11, signoff bench |
| die area | at most 58,331 um2 | 58,330.4 um2 (294.732 x 197.910 um), outline frozen with the RTL | run 12 |
| starting utilization | 53% | 53.04% of the frozen outline | run 12 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 12 |
| cells, synthesized | about 50,000 planned | 124,613 (the specification corrects the plan) | run 12 |
| SLVT share of cells | at most 28% | 16.2% of 129,408 cells, final | run 12, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 267.9 to 333.3 ps after the tree, 245.9 to 327.7 ps routed | run 12, own script |
| clock skew, core_clk, registers | at most 80 ps | 65.4 ps after the tree, 81.8 ps routed (not met; flops alone 47.9 ps) | run 12, own script |
| fab_clk insertion, skew | 350 ps, 80 ps | 77.0 to 81.7 ps, 4.7 ps routed | run 12, own script |
| clock-pin slew at TT, port register skew | 60 ps, 47.15 ps | pass | run 12, signoff clocks |
| scan chains | 16, no clock mixing, shift intact | chains start and end at their ports, `make scan-sim` passes on the final layout | run 12 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 12 |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 12 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists (24 items) | run 12, signoff gatesim |
| RTL against netlist, register by register | every register | pass (48 of 55,805 compare points rest on random simulation) | run 12, signoff rtl |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the 4 survivors are shown equivalent | mutants 04 |
| coverage, lines and branches | 90% | pass | run 12 |
| global route | no overflow | none, 1,175,568 um | run 12 |
| detailed route | no violation | 0 after 7 iterations, 64 min at 8 threads, peak 38.1 GB | run 12 |
| DRC, LVS, antenna | drc and lvs pass; the router's antenna check finds none (sign-off has no antenna rules for the kit) | run 12 |
| power, static IR drop | pass; power 73.0 mW, IR drop 18.8 mV on VDD and 20.7 mV on VSS (2.69% and 2.96%) against 3% | run 12 |
| hand-off views | Liberty arcs within 10 ps, chain pins abutted at zero offset | both pass: 1,547 arcs at each corner within 4.3 ps (SS), 3.4 ps (TT) and 2.6 ps (FF); 66 chain pairs abutted | run 12 layout, own scripts |
| timing ECO on the routed database | last violations fixed | no setup or hold endpoint to mend, so 0 swaps; the stage then stopped on a missing SDC, since fixed | run 12 |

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
| `make eco` | the timing ECO on the routed database as the `eco` variant: threshold-voltage swaps, which keep every wire, and where hold is missed, hold buffers and a new detailed route from the guides (`flow/eco.tcl`, `flow/eco_route.tcl`). `make signoff` judges its layout, and `SIGNOFF_LAYOUT=base` the flow's own |
| `make views` | the hand-off views of `FINAL_ODB` in `build/views`: GDS, LEF abstract, database, netlist, SPEF and Liberty at SS, TT and FF, SDC for func and shift |
| `make liberty-check`, `make abutment-check` | each Liberty view's port arcs against the block's own timing within 10 ps, and two abstracts abutted at the die width with every chain pin on its partner; each has a `-fault` target that must see it fail |
| `make port-insertion` | clock insertion from the clock pins to the port registers at SS, TT and FF on `FINAL_ODB`, for the integration notes; `port-insertion-fault` must see it fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage, in `build/flow`; each stage saves its database and restarts from the last one |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final`, `make layout-png-units` | the layout picture of the placed database, of the final GDS, and of the cells coloured by unit |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
