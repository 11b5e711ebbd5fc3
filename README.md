# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Standard cells of run 11 coloured by unit, SRAM macros outlined (make layout-png-units)](runs/units_run11.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
The figures below come from run 11, a whole `make signoff` on a clean checkout
of commit 6d28d1a, unless a row names another run. Run 11 is the first run
routed to the end: detailed routing left no violation, and sign-off passes
routing, drc, lvs, clocks, rtl and every other check except two. Setup misses
by 3.4 ps on one clock-gate enable and hold by 4.5 ps on three scan links, and
15 clock-gate SE pins and 14 scan_out ports break the electrical rules. The
own clock-tree check also misses its insertion and skew limits. The open
items are in `signoff/pending`, and the run is recorded in
`runs/run11_routed_signoff.rst` with its routed picture
`runs/final_run11.png`.

Since run 11 the flow builds the top of the clock tree from an insertion
budget, buffers every port at its pin, and repairs on the global routes with
margins for what routing takes. On run 11's placement the new tree met the
own check's limits (243.3 to 320.2 ps, skew 76.9 ps) after the tree stage. No
whole run has used these changes yet.

## Status

Closed in run 11: detailed routing (0 violations, no antenna violation in the
router's own check, since the kit gives sign-off no antenna rules), drc, lvs,
routing, clocks (clock-pin slew and port skew), rtl (every register partnered after
synthesis kept one flop per array element), equiv, gatesim, crossings,
structure, macros, grid, power, ir, corners and parasitics, and the own scan,
four-state, reset-alignment, SLVT, floorplan and feed-point checks. The views
abut (66 chain pairs on their partners).

Open: setup and hold by a few picoseconds, the electrical rules on SE pins
and scan_out ports, the own clock-tree limits, the Liberty check on outputs
whose wire the views leave out, and the timing ECO, whose router rerouted
every net. Each has its row in `signoff/pending` and its attempts in the run
records.

Known weaknesses:

- The bench takes 183 s in all (run 11), against the 40 s aimed at when it
  was planned. Two runs (tracks, saturate) need over a million cycles each.
- Four mutants survive the mutant check. Each is shown equivalent in
  runs/mutants04.rst, since none changes an output.
- The Liberty views are nominal: write_timing_model leaves the block's OCV
  derates out, and the chip applies its own (doc/integration.rst).
- Timing of paths through the SRAMs rests on their typical views.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical open; drc, lvs, routing, clocks and rtl pass and only their stale pending rows failed | run 11 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +46.6 ps (TNS 0) | run 11 |
| setup at sign-off, SS, func | no violation | -3.4 ps, 1 of 38,113 endpoints | run 11 |
| hold at sign-off, FF | no violation | -4.5 ps, 3 endpoints, -8.6 ps in all | run 11 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 | run 11, signoff bench |
| die area | at most 58,331 um2 | 58,330.4 um2 (294.732 x 197.910 um), outline frozen with the RTL | run 11 |
| starting utilization | 53% | 53.04% of the frozen outline | run 11 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 11 |
| cells, synthesized | about 50,000 planned | 124,613 (the specification corrects the plan) | run 11 |
| SLVT share of cells | at most 28% | 16.5% of 129,817 cells, final | run 11, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 429.2 ps after the tree, 402.4 ps routed (not met); 320.2 ps after the designed tree on the same placement | run 11, own script; tree trial |
| clock skew, core_clk, registers | at most 80 ps | 95.2 ps after the tree, 99.3 ps routed (not met); 76.9 ps after the designed tree | run 11, own script; tree trial |
| fab_clk insertion, skew | 350 ps, 80 ps | 81.8 ps, 5.7 ps routed | run 11, own script |
| clock-pin slew at TT, port register skew | 60 ps, 47.15 ps | pass | run 11, signoff clocks |
| scan chains | 16, no clock mixing, shift intact | chains start and end at their ports, `make scan-sim` passes on the final layout | run 11 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 11 |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 11 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists | run 11, signoff gatesim |
| RTL against netlist, register by register | every register | pass | run 11, signoff rtl |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20; the 4 survivors are shown equivalent | mutants 04 |
| coverage, lines and branches | 90% | pass | run 11 |
| global route | no overflow | none, 1,183,871 um | run 11 |
| detailed route | no violation | 0 after 7 iterations, 62 min at 8 threads, peak 43.2 GB | run 11 |
| DRC, LVS, antenna | clean | drc and lvs pass; the router's antenna check finds none (sign-off has no antenna rules for the kit) | run 11 |
| power, static IR drop | as the limits | pass; power 73.6 mW, IR drop 18.8 mV on VDD and 20.7 mV on VSS (2.68% and 2.96%) against 3% | run 11 |
| hand-off views | Liberty arcs within 10 ps, chain pins abutted at zero offset | abutment passes (66 pairs); Liberty misses on 52 of 1,547 arcs at SS (worst 92.1 ps), all on outputs driven from far inside | run 11 layout, own scripts |
| timing ECO on the routed database | last violations fixed | repair fixed setup and hold on run 11 (1 resize, 434 hold buffers, 7 slew buffers), but its router rerouted every net and was stopped at 45.5 GB | run 11 |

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
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`) as the `eco` variant: threshold-voltage swaps only, so no net is rerouted. `make signoff` judges its layout, and `SIGNOFF_LAYOUT=base` the flow's own |
| `make views` | the hand-off views of `FINAL_ODB` in `build/views`: GDS, LEF abstract, database, netlist, SPEF and Liberty at SS, TT and FF, SDC for func and shift |
| `make liberty-check`, `make abutment-check` | each Liberty view's port arcs against the block's own timing within 10 ps, and two abstracts abutted at the die width with every chain pin on its partner; each has a `-fault` target that must see it fail |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow up to each stage, in `build/flow`; each stage saves its database and restarts from the last one |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final`, `make layout-png-units` | the layout picture of the placed database, of the final GDS, and of the cells coloured by unit |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
