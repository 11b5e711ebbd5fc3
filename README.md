# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Placement, run 03: macros grey, track_assoc red, conv_engine blue, csr teal, track_update orange, exit_classify yellow, patch_ingress green, result_chain purple](runs/place_run03.png)

The block is **not signed off**. It is placed, not yet routed. The open items
are listed below and in `signoff/pending`.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | -44.5 ps (TNS -151.3 ps, 5 endpoints, all from chain_out_ready); run 03 of the same netlist gave -28.3 ps | run 04 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,113 | bench `test=workload`, signoff bench |
| starting utilization | 53% | 53.03% | run 03 |
| core aspect (width / height) | 1.5 | 1.5000 (289.2 x 192.8 um) | run 03 |
| cells, synthesized | about 50,000 planned | 122,719 (the specification corrects the plan) | run 03 |
| SLVT share of cells | at most 28% | 18.4% at synthesis | run 03 |
| scan chains | 16, no clock mixing | 16 stitched, chain 15 fab_clk, check_floorplan 20 of 20 | run 03 |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | passed, 4 survivors listed in the record | mutants 02 |
| coverage, lines and branches | 90% | passed | mutants 02 |
| bench time, all runs | 40 s aimed at | 261 s of CPU (not met) | mutants 02 |
| clock insertion delay, skew | 350 ps, 80 ps | not run (no clock tree yet) | |
| hold at FF | no violation | not run (no clock tree yet) | |
| static IR drop | 3% per rail | not run (needs the routed block) | |
| DRC, LVS, antennas | clean | not run | |

Runs and their records are in `runs/`.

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
with OpenROAD and Yosys, Verilator 5, Python 3 and KLayout. The sign-off tool
`signoff` is required: only its SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants) and, side by side, synthesis through placement with the flow checks, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png` | the layout picture of the placed database |

`build/` is not committed.
