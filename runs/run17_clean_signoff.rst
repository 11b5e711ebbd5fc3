Run 17: whole make signoff on a clean checkout
==============================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
1e8b6c7 with an empty HOME, at 8 threads, from 21:00 to 01:03 (4 h 3 min).
The recipe ran without a stop and without a step by hand: the flow to GDS,
the timing ECO and its new route of the whole block, the project's own
checks (``scripts/own_checks.sh``) and ``signoff run`` on the ECO's layout.
It exited 0. The sign-off lines and the own checks' verdicts are in
runs/run17_signoff.txt, and the figures in runs/signoff.csv, which the run
wrote.

The RTL, constraints, flow and ECO scripts are those of 79f8ebc; 1e8b6c7
adds records, documents and pictures only.

Flow
----

.. list-table:: Stages of run 17
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells
     - 3.7 min
   * - floorplan
     - macros, pins, taps and grid
     - 1.0 min
   * - placement
     - WNS +47.7 ps
     - 8.4 min
   * - clock tree and repair
     - setup +3.4 ps, hold +7.4 ps; 2,751 hold buffers
     - 8.3 min
   * - global route and repair
     - no overflow, 1,177,016 um; M7 at 1.92% of its capacity; 439 buffers
       on 170 nets for slew and capacitance, 1,561 hold buffers; setup
       +4.9 ps, hold +4.1 ps
     - 22.6 min
   * - detailed route
     - 35,215 violations after iteration 0, then 3,685, 2,050, 20, 1, 1 and
       0; peak 38.2 GB under jemalloc
     - 55.2 min (60.2 min with loading and writing)
   * - final report
     -
     - 6.6 min

Timing ECO
----------

On the flow's SPEF the ECO read setup +10.7 ps, hold -0.7 ps and 56 pins
over its 288 ps slew limit. Setup was above the +10 ps aim, so no cell was
swapped for setup. It swapped 3 drivers to SL for slew, split ``net14268``
(50 of 101 loads, to the requant clock gates) and ``u_conv_engine/net13324``
(19 of 38 loads) behind new BUFx10 (SL) buffers, and added 27 hold buffers
where hold was short of 5 ps. The whole block was then routed again:
35,631 violations after iteration 0, then 3,513, 2,003, 31, 5, 5 and 0, in
55.3 min (peak 37.5 GB). The final report and GDS took 4.7 min.

Own checks
----------

All pass, and each fault target failed as it must:

* core_clk 289.9 to 345.6 ps after the tree (skew 55.8 ps), 277.3 to
  345.8 ps routed (skew 68.6 ps, flops alone 59.1 ps); fab_clk 90.6 to
  94.6 ps routed (skew 4.0 ps);
* SLVT 16.0% of 129,847 cells;
* scan shift through all 16 chains on the final netlist;
* Liberty at SS, TT and FF: 1,547 arcs, worst 4.78, 3.83 and 3.09 ps;
* abutment: 66 chain pairs;
* four-state, reset alignment, floorplan, flow checks, feed points (270 a
  rail).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cromarty_mtc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* slack: setup +4.5 ps at SS (``chain_out_ready`` to
  ``u_result_chain/chain_out_data[3]``, func), hold +4.7 ps at FF (a scan
  link into ``u_csr/g_requant[33].requant_q[11]``, func and shift).
* electrical: 13 of 13 items; worst slew 315.4 ps at FF against 320 ps.
* clocks: clock-pin slew 51.5 ps at TT (at most 60); core_clk port
  registers within 19.5 ps at SS (at most 47.15).
* power: 75.8 mW on the convolution window (SRAM macros 43.5, clock 12.0,
  registers 10.0, logic 10.3, leakage 1.7 mW), 100% of 463,791 pins
  annotated.
* ir: 15.5 mV (2.21%) on VDD and 16.9 mV (2.42%) on VSS, both worst at
  ``u_meta_ram``.
* routing, drc (120 of the die's 600 windows) and lvs pass.
* rtl, gatesim (24 items), mutants (27 of 30, 19 of 20 control), bench,
  coverage (lines 99.2%, branches 98.1%), equiv and crossings pass.

``make port-insertion``, ``make layout-png-final`` and ``make
layout-png-units`` were then run in the same clone on the ECO's layout,
for the clock insertion table of doc/integration.rst and the pictures
runs/final_run17.png and runs/units_run17.png.

Repeatability
-------------

Run 16 ran the same flow inputs (bbfb850 differs from 1e8b6c7 in the ECO
script and a comment of the power-grid script) at the same thread count.
The synthesized netlist and the floorplan and placed databases of the two
runs are equal byte for byte. The clock tree stage's databases differ: its
detailed placement mirrored 41,988 cells in run 17 and 41,989 in run 16.
From there the layouts differ by small amounts (global route 1,177,016 um
against 1,177,022 um; the ECO read setup +10.7 and hold -0.7 ps here
against +9.0 and +0.1 ps in run 16). The flow is therefore not repeatable
bit for bit at 8 threads from the clock tree stage on, and the signed-off
layout is this run's.

Release bars
------------

``signoff run signoff/cromarty_mtc.toml -D layout=eco --release --out
build/signoff_release`` then ran in the same clone on the same layout, from
01:04 to 01:56, beside a CI run of .ci/run: SIGNOFF PASS, 28 passed. Its
record check found the 14 figures of runs/signoff.csv equal to those
measured, with none missing on either side. Its lines are in runs/run17_release.txt.

Not run
-------

* drc on the other 480 windows of the die.
