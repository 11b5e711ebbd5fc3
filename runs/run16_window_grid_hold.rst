Run 16: power on the convolution window, M7 straps at 5.4 um, hold margin in the ECO
=====================================================================================

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
bbfb850 with an empty HOME, at 8 threads, started at 14:32. Its flow ran
without a stop to the timing ECO's layout. Sign-off of that layout found a
hold miss of 0.9 ps and was stopped; the ECO was changed (7a8c3ee, 79f8ebc)
and run again on the same routed base layout in the same clone, which was
then checked out at 79f8ebc. The flow inputs of 79f8ebc equal those of
bbfb850 except flow/eco.tcl and a comment in flow/pdn.tcl, so ``make
signoff`` on a clean checkout of 79f8ebc makes the same base layout at 8
threads and then this ECO. The sign-off lines and the own checks' verdicts
are in runs/run16_signoff.txt, and the figures in runs/signoff.csv.

Changes from run 15
-------------------

* Power and IR drop take the activity of the workload run from its first
  patch beat to its last record (76,512 to 332,818 ns), the span of FIGURE
  patch_cycles, in which the engine convolves 15 blobs back to back. Run 15
  took the whole run, whose first 23% loads weights with the MAC lanes'
  clocks off.
* The M7 supply straps stand at 5.4 um instead of 10.8 um (flow/pdn.tcl), 54
  a rail, with 270 feed points a rail. The M7 straps carry the current north
  and south from the chip's M8 crossings, 40 um apart on each rail.
* The timing ECO works to a slew limit of 288 ps (aa11af0, not in run 15).
* ``FINAL_ODB`` follows ``SIGNOFF_LAYOUT``, so the views, port insertion, own
  checks and pictures are of the layout that sign-off judges.
* The pending list was emptied before the run.

Flow
----

.. list-table:: Stages of run 16
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells (16,119.5 um2), as run 15
     - 3.0 min
   * - placement
     - WNS +47.7 ps
     - about 9 min
   * - clock tree and repair
     - setup +3.4 ps, hold +7.4 ps; 2,751 hold buffers
     - 7.0 min
   * - global route and repair
     - no overflow, 1,177,022 um; M7 at 1.9% of its capacity; 439 buffers
       on 170 nets for slew and capacitance, 1,563 hold buffers; setup
       +4.9 ps, hold +4.1 ps, no slew or capacitance violation
     - 19.6 min
   * - detailed route
     - 35,409 violations after iteration 0, then 3,652, 1,861, 36, 1, 1 and
       0; peak 38.2 GB under jemalloc
     - 61.3 min
   * - final report
     -
     - 6.0 min

Timing ECO, first version (bbfb850)
-----------------------------------

On the flow's SPEF the ECO read setup +9.0 ps, hold +0.1 ps and 52 pins over
288 ps. It swapped 3 drivers to SL and split ``net14268``, a 101-load net
from a placement buffer to the requant clock gates, at 50 loads. Hold was
not missed, so no hold buffer was added. The whole block was routed again
(35,222 violations after iteration 0, 0 after 9 iterations, 56.0 min, peak
37.6 GB).

On that layout the own checks all passed (routed core_clk 277.4 to 344.3 ps,
skew 66.9 ps, flops alone 57.5 ps; SLVT 16.0% of 129,821 cells; Liberty
within 4.89, 3.89 and 3.13 ps; abutment 66 pairs). Sign-off passed
electrical (13 of 13 items, no slew over 320 ps), lvs, crossings, equiv,
coverage and bench, and read setup +4.6 ps at SS, but failed slack on hold
at FF: -0.9 ps at 4 endpoints, 2.2 ps in all, in func and shift. Two are
scan links into requant registers (``u_conv_engine/g_lane[21].u_lane/
accumulator[18]`` to ``u_csr/g_requant[37].requant_q[5]/SI``, -0.9 ps, and
``u_csr/g_requant[1].requant_q[5]`` to ``u_csr/g_requant[51]``, -0.5 ps),
two the conv_slot inputs of ``u_sum_ram0`` (-0.5 and -0.3 ps). Each already
had one to three hold buffers. The run was stopped there, before the other
checks.

Power and IR drop on the convolution window were then run alone
(``signoff run --only power,ir``) on that layout: 75.8 mW, and 15.5 mV
(2.21%) on VDD and 16.9 mV (2.42%) on VSS, both worst at ``u_meta_ram``.

Cause and change
----------------

The new route of the whole block, which any ECO edit brings, moved hold by
-1.0 ps and setup by -4.4 ps from what the ECO had read before it. The ECO
repaired hold only below 0 ps and aimed its setup swaps at +3 ps. It now
repairs hold wherever it is short of 5 ps (7a8c3ee) and aims setup at
+10 ps (79f8ebc).

Timing ECO, second version (79f8ebc)
------------------------------------

On the same flow SPEF the ECO swapped 6 cells of one path to SL (setup
+18.1 ps), made the same 3 slew swaps and the same split, and added 21 hold
buffers at the 21 endpoints short of 5 ps.

The whole block was routed again: 35,520 violations after iteration 0, then
3,647, 2,006, 50, 5, 5 and 0, in 46.3 min (peak 37.5 GB). The final report
and GDS took 5 min.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cromarty_mtc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off and the own checks ran side by side (19:09 to 19:56), outside
``make signoff``, with the same commands and arguments as its recipe
(``--record``).

* slack: setup +17.4 ps at SS, hold +3.6 ps at FF, in func and shift.
* electrical: 13 of 13 items, no pin over the 320 ps slew limit.
* clocks: clock-pin slew 54.6 ps at TT (at most 60), core_clk port registers
  within 19.0 ps at SS (at most 47.15).
* power: 75.8 mW on the convolution window (SRAM macros 43.5, clock 12.0,
  registers 10.0, logic 10.3, leakage 1.7 mW), 100% of 463,781 pins
  annotated.
* ir: 15.5 mV (2.21%) on VDD and 16.9 mV (2.42%) on VSS, both worst at
  ``u_meta_ram``.
* routing, drc (120 of the die's 600 windows) and lvs pass.
* rtl, gatesim, mutants (27 of 30, 19 of 20 control), bench, coverage
  (lines 99.2%, branches 98.1%), equiv and crossings pass.

Own checks
----------

All pass: core_clk 289.9 to 345.6 ps after the tree (skew 55.8 ps), 277.1 to
346.1 ps routed (skew 68.9 ps, flops alone 58.8 ps); fab_clk 90.7 to 94.6 ps
routed (skew 4.0 ps); SLVT 16.0% of 129,842 cells; scan shift through all 16
chains; four-state; reset alignment; floorplan; feed points (270 a rail);
Liberty at SS, TT and FF (1,547 arcs, worst 4.90, 3.89 and 3.13 ps);
abutment (66 chain pairs). Each fault target failed as it must.
``make port-insertion`` on the same layout gave the clock insertion table of
doc/integration.rst.

Run 15 against run 16
---------------------

.. list-table::
   :header-rows: 1

   * -
     - run 15
     - run 16
   * - sign-off
     - FAIL: electrical
     - PASS
   * - setup, SS / hold, FF
     - +4.6 ps / +4.9 ps
     - +17.4 ps / +3.6 ps
   * - slew over 320 ps
     - 29 pins at FF, worst 335.4 ps
     - none
   * - power
     - 71.2 mW, whole workload run
     - 75.8 mW, convolution window
   * - IR drop VDD / VSS
     - 18.7 / 20.7 mV (M7 at 10.8 um)
     - 15.5 / 16.9 mV (M7 at 5.4 um)
   * - core_clk routed insertion and skew (own script)
     - 264.6 to 332.5 ps, 67.9 ps
     - 277.1 to 346.1 ps, 68.9 ps

Not run
-------

* ``make signoff`` from a clean checkout of 79f8ebc: the layout comes from
  bbfb850's flow and 79f8ebc's ECO in one clone, as above.
* drc on the other 480 windows of the die.
* ``signoff run --release``.
* The first ECO layout's sign-off after slack (exceptions, clocks, rtl,
  routing, drc, mutants, gatesim) was stopped; only its power and IR drop
  were run, as above.
