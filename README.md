# Cromarty-MTC

Cromarty-MTC is the tracked-object classifier of one camera of a belt sorter,
hardened as an arrayable ASAP7 macro, `cromarty_mtc`. It takes blob descriptors
and 32x32x3 INT8 patches on a 128-bit stream checked by CRC-16, associates each
blob with one of 64 tracks, runs a three-layer convolution on 32 INT8 MAC lanes,
sums each track's embeddings and classifies the track when it leaves the belt.
Its 64-bit records join a chain that runs through six abutted instances. The
core clock is 1.06 GHz (943 ps at SS), and the block holds nine SRAM macros.

![Routed layout of run 10, M2 to M7 from the final GDS](runs/final_run10.png)

The block is **not signed off**. The RTL is frozen (doc/spec.rst, Floorplan).
Run 10 is the first whole `make signoff` from a clean checkout to GDS and
through every check in both modes (2 hours 49 minutes at 8 threads). Detailed
routing stops after its first iteration so that the run fits in one session,
so routing, drc and lvs are open with the router's violations. Setup, hold,
clock slew and most DRC markers gather around the 96 clock gates of u_csr's
requant registers. The open items and their figures are in `signoff/pending`
and `runs/run10_first_signoff.rst`.

Since run 10 the flow clones a clock gate whose registers are spread over more
than 60 um, and takes the tree's double-spacing rule off the nets behind the
gates. On run 10's placement this cut the routed clock skew from 257.4 to
112.6 ps and setup from -220.8 to -27.2 ps, and the first routing iteration
from 37 to 17 minutes. No whole sign-off run has used these changes yet.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass on the layout (11 of them failed only on a stale pending row), 8 open | run 10, `make signoff` on b71b003 |
| core clock at SS, placed, with scan, clock gates, 5% OCV and 28 ps uncertainty | WNS -47 ps or better before routing | +23.1 ps (TNS 0) | run 10 |
| setup at sign-off, SS, func | no violation | -220.8 ps, 111 of 37,967 endpoints, TNS -10.34 ns | run 10 |
| hold at sign-off, FF | no violation | -128.1 ps, 602 endpoints | run 10 |
| mean core cycles a patch (FIGURE patch_cycles) | at most 20,703 | 18,120 (15 blobs) | run 10, signoff bench |
| starting utilization | 53% | 52.98% | run 06 |
| core aspect (width / height) | 1.5 | 1.5001 (290.412 x 193.590 um) | run 06 |
| cells, synthesized | about 50,000 planned | 124,114 (the specification corrects the plan) | run 10 |
| SLVT share of cells | at most 28% | 15.8% of 129,044 cells, final | run 10, own script |
| clock insertion delay at SS, core_clk | at most 350 ps | 479.7 ps after the tree, 571.7 ps routed (not met) | run 10, own script |
| clock skew, core_clk, registers | at most 80 ps | 126.7 ps after the tree, 257.4 ps routed (not met) | run 10, own script |
| fab_clk insertion, skew | 350 ps, 80 ps | 96.6 ps, 7.0 ps routed | run 10, own script |
| scan chains | 16, no clock mixing, shift intact | 16 chains ordered by leaf clock net, `make scan-sim` passes on the final layout | run 10 |
| no unknown control output after reset (four-state) | none | `make xcheck` passes | run 10 |
| reset assertion aligned to the clock | 2 plain flops after each synchronizer | `make reset-align` passes | run 10 |
| gate-level simulation | every bench run passes | passes on the synthesized and final netlists | run 10, signoff gatesim |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20, 4 survivors listed in the record | bench short, signoff on a3f5c73 |
| coverage, lines and branches | 90% | passed | run 10 |
| bench time, all runs | 40 s aimed at | 156 s (not met) | run 10, signoff bench |
| global route | no overflow | no overflow after a second round, 1,211,702 um, no antenna violation | run 10 |
| detailed route, DRC, LVS | clean | 37,671 router violations after iteration 0; 621 DRC markers on 120 of 600 windows; 1,756 shorts | run 10 |
| antenna, static IR drop, power | as the limits | pass; power 73.1 mW | run 10 |
| timing ECO on the routed database | last violations fixed | repair ran on the trial layout (setup -27.2 to +2.8 ps, hold to the 10 ps margin with 15 buffers); its routing stopped with DRT-1231 on an untouched pin | run 10 record, ECO trial |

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
| `make eco` | the timing ECO on the routed database (`flow/eco.tcl`), as the `eco` variant with its own final report and GDS; its routing has not yet finished |
| `make signoff` | the whole flow to GDS, the project's own checks on the result (`scripts/own_checks.sh`) and `signoff run` with every check in both modes; `SIGNOFF_LAYOUT=eco` judges the ECO's layout, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; run 10 ran it to its end |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make layout-png`, `make layout-png-final` | the layout picture of the placed database, and of the final GDS |
| `make clock-tree`, `make vt-share`, `make scan-sim`, `make xcheck`, `make reset-align`, `make power-sources` | the own checks one at a time; each has a `-fault` target that must see it fail |

`build/` is not committed.
