# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Placement after global routing, run 09: macros grey, track_assoc red, conv_engine blue, csr teal, track_update orange, exit_classify yellow, patch_ingress green, result_chain purple](runs/grt_run09.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
Run 09 orders each scan chain by leaf clock net once the tree is built, which
cut the hold buffers after the tree from 13,754 (run 08) to 4,243 and met hold
at FF in the flow's estimate. Its detailed routing left 52,050 violations,
mostly on M2, after a first iteration of 84 minutes at 8 threads, and was
stopped in the second for time, so there is still no GDS and the layout checks
of `signoff` have not run. The open items are in `signoff/pending` and
`runs/run09_scan_order.rst`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +37.7 ps (TNS 0) | run 09 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 (15 blobs) | bench `test=workload`, signoff bench on a3f5c73 |
| starting utilization | 53% | 52.98% | run 06 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 06 |
| cells, synthesized | about 50,000 planned | 124,114 (the specification corrects the plan) | run 06 |
| SLVT share of cells | at most 28% | 18.4% at synthesis, 15.8% of 128,525 cells after the clock tree | run 09, own script on 4_cts.odb |
| clock insertion delay at SS, core_clk | at most 350 ps | 478.0 ps (not met; 469.9 ps in run 07) | run 09 after the tree, own script on 4_cts.odb |
| clock skew, core_clk, registers | at most 80 ps | 143.6 ps, flops alone 128.4 ps (not met; 126.5 ps in run 07) | run 09 after the tree, own script on 4_cts.odb |
| fab_clk insertion, skew | 350 ps, 80 ps | 81.6 ps, 2.9 ps | run 09 after the tree, own script on 4_cts.odb |
| hold at FF after the tree (flow estimate) | no violation | +3.1 ps with 4,243 hold buffers (13,754 and -35.5 ps in run 08) | run 09 |
| scan chains | 16, no clock mixing, shift intact | 16 stitched, chain 15 fab_clk, ordered by leaf clock net after the tree, `make scan-sim` passes | run 09 after the tree |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes on run 06's netlist | run 06 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, 4 survivors listed in the record | bench short, signoff on a3f5c73 |
| coverage, lines and branches | 90% | passed | bench short, signoff on a3f5c73 |
| bench time, all runs | 40 s aimed at | 350 s of CPU, 7.6 ms simulated (not met; 495 s before) | bench short, signoff on a3f5c73 |
| global route | no overflow | no overflow, 21.51% used, 1,101,646 um, no antenna violation | run 09 |
| detailed route, DRC, LVS, antennas | clean | 52,050 violations after the first iteration (84 minutes, 42.4 GB); stopped for time in the second | run 09 |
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
| `make signoff` | the whole flow to GDS, the project's own checks on the result (`scripts/own_checks.sh`) and `signoff run` with every check in both modes; `SIGNOFF_LAYOUT=eco` judges the ECO's layout, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; not yet run to its end |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final` | the layout picture of the placed database, and of the final GDS |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
