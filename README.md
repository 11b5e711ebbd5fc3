# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Placement after global routing, run 06 (before the macro moves of runs 07 and 08): macros grey, track_assoc red, conv_engine blue, csr teal, track_update orange, exit_classify yellow, patch_ingress green, result_chain purple](runs/grt_run06.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
Runs 06 and 07 stopped in detailed routing at DRT-0255 on SRAM pins, which lay
6 nm off the M4 tracks so that no pin had a planar access point. Run 08 put
every SRAM pin on the M4 tracks and passed pin access and the router's first
pass (46,521 violations left); it was stopped in the second pass for time, so
there is no GDS yet and the layout checks of `signoff` have not run. The open
items are in `signoff/pending` and `runs/run07_macro_pins.rst`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +45.9 ps (TNS 0) | run 08 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 (15 blobs) | bench `test=workload`, signoff bench on a3f5c73 |
| starting utilization | 53% | 52.98% | run 06 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 06 |
| cells, synthesized | about 50,000 planned | 124,114 (the specification corrects the plan) | run 06 |
| SLVT share of cells | at most 28% | 18.4% at synthesis, 14.7% after the clock tree | run 08, cell count on 4_cts.odb |
| clock insertion delay at SS, core_clk | at most 350 ps | 469.9 ps (not met; 403.4 ps in run 06) | run 07 after the tree, own script on 4_cts.odb |
| clock skew, core_clk, registers | at most 80 ps | 126.5 ps (not met; 113.2 ps in run 06) | run 07 after the tree, own script on 4_cts.odb |
| fab_clk insertion, skew | 350 ps, 80 ps | 55.5 ps, 3.1 ps | run 06 after the tree |
| hold at FF after the tree (flow estimate) | no violation | -35.5 ps with 13,754 hold buffers (RSZ-0064 on scan inputs, not met) | run 08 |
| scan chains | 16, no clock mixing, shift intact | 16 stitched, chain 15 fab_clk, `make scan-sim` passes | run 06 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes on run 06's netlist | run 06 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, 4 survivors listed in the record | bench short, signoff on a3f5c73 |
| coverage, lines and branches | 90% | passed | bench short, signoff on a3f5c73 |
| bench time, all runs | 40 s aimed at | 350 s of CPU, 7.6 ms simulated (not met; 495 s before) | bench short, signoff on a3f5c73 |
| global route | no overflow | no overflow, 20.37% used, 1,049,415 um, no antenna violation | run 08 |
| detailed route, DRC, LVS, antennas | clean | first pass done, 46,521 violations; stopped for time in the second pass | run 08 |
| setup and hold at sign-off, static IR drop (3% per rail), power | as the limits | not run (no routed database) | |
| timing ECO on the routed database | last violations fixed | `make eco` written (with a hold step for what repair leaves), not run | |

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
with OpenROAD and Yosys, Verilator 5, Icarus Verilog, Python 3 and KLayout. The sign-off tool
`signoff` is required: only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants) and the four-state check beside synthesis through placement, then the flow checks, `signoff run --early`, the floorplan, feed-point, SLVT and reset-alignment checks and the scan shift simulation, each with its fault case |
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`), as the `eco` variant with its own final report and GDS; not yet run |
| `make signoff` | the whole flow to GDS, the project's own checks on the result (`scripts/own_checks.sh`) and `signoff run` with every check in both modes |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png` | the layout picture of the placed database |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
