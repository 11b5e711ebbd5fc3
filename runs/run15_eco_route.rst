Run 15: the ECO's new route, with load splits and a clock-driver copy
=====================================================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
2b74e1b with an empty HOME, at 8 threads. It ran without a stop, from
synthesis to the sign-off verdict, in 4 h 43 min (22:48 to 03:31). Sign-off
judged the ECO's layout, the default. The sign-off lines and the own checks'
verdicts are in runs/run15_signoff.txt, and the figures in runs/signoff.csv.

Changes from run 13
-------------------

* The timing ECO reads the flow's final SPEF and extracts nothing
  (flow/eco.tcl). In run 13 its own extraction rewrote the routed wires
  without the router's patches, and sign-off's routing, drc and lvs failed
  on the ECO's layout.
* A net still over the slew limit after the driver swaps gets a BUFx10 (SL)
  for the farther half of its loads, at their centre.
* A register whose clock pin reads over 58 ps at SS gets a copy of its leaf
  driver beside it, driven from the driver's own input net, so that the
  register stays at the same level of the tree. Sign-off limits clock-pin
  slew to 60 ps at TT, and run 13's requant register read 73.4 ps at SS and
  69.7 ps at TT on a leaf route of 3.1 kohm.
* With any such edit, or a hold miss, the ECO removes every signal wire and
  the block is routed again from the incremental global route's guides.
* The tree builder's leaf clusters are limited to 30 um across
  (flow/cts_pre.tcl). The tree stage gave the same leaf net for the requant
  register as in run 13, so this limit changed nothing there.
* The pending list was emptied before the run.

A run of 67af87c, which had the first three changes but not the clock-driver
copy, was stopped during its global route, once its tree stage had shown
the same leaf net as run 13. Run 15 replaced it.

Flow
----

.. list-table:: Stages of run 15
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells, as run 13
     - 3.9 min
   * - placement
     - WNS +44.0 ps, as run 13
     - about 10 min
   * - clock tree and repair
     - trunk of 58 buffers and 32 taps, 89 padding buffers; 2,835 hold
       buffers (run 13: 2,852); setup +3.2 ps, hold +1.3 ps
     - 8.4 min
   * - global route and repair
     - no overflow, 1,179,404 um; 789 slew and 4 capacitance violations
       before repair, none after; 446 buffers on 168 nets; hold repair added
       1,625 buffers (run 13: 1, stopped at RSZ-0064); setup +12.2 ps,
       hold +8.9 ps
     - 20.2 min
   * - detailed route
     - 33,889 violations after iteration 0, then 3,413, 1,866, 49, 7, 7 and
       0; peak 39.0 GB under jemalloc
     - 71.0 min
   * - final report
     -
     - 5.5 min
   * - timing ECO session
     - setup +18.7 ps, hold +1.4 ps, no slew violation on the flow's SPEF;
       one clock pin at 59.1 ps at SS
       (``u_csr/g_requant[54].requant_q[7]``) moved to a copy of its leaf
       driver; hold then read -0.9 ps, and hold repair added 5 buffers at 4
       endpoints; every signal wire removed
     - about 3 min
   * - ECO detailed route
     - 34,293 violations after iteration 0, then 3,371, 1,868, 42, 3, 3 and
       0; peak 37.4 GB
     - 59.6 min
   * - ECO final report and GDS
     - no joined path in the GDS merge
     - 6.1 min

Clock tree
----------

.. list-table:: core_clk at SS, own script (scripts/clock_tree_check.tcl)
   :header-rows: 1

   * -
     - run 13
     - run 15
   * - after the tree, placement estimate
     - 282.3 to 333.3 ps, skew 51.0 ps
     - 284.2 to 333.3 ps, skew 49.1 ps (flops alone 34.8 ps)
   * - routed, extracted (ECO layout)
     - 263.5 to 325.3 ps, skew 61.8 ps
     - 264.6 to 332.5 ps, skew 67.9 ps (flops alone 53.0 ps)

fab_clk is 77.1 to 81.5 ps routed, skew 4.3 ps. Both limits (350 ps, 80 ps)
are met. Sign-off's clocks check passes: no clock pin is over 60 ps at TT,
and the port registers are within their window.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cromarty_mtc (not signed off): 26 passed; failed: electrical

* **routing, drc and lvs pass** on the ECO's layout, after the whole block
  was routed again. drc ran on 120 of the die's 600 windows.
* **clocks passes** (16 of 16 items).
* **slack passes**: setup +4.6 ps, hold +4.9 ps (runs/signoff.csv), in func
  and shift. Setup was +17.7 ps in run 13.
* **power and IR pass**: 71.2 mW; IR drop 18.7 mV (2.68%) on VDD and
  20.7 mV (2.96%) on VSS.
* **electrical fails**: 29 pins over the 320 ps slew limit at FF and 12 at
  SS, in func and shift, worst 335.4 ps at ``u_result_chain/_3810_/A2``.
  All the worst pins are loads of the 103-load net of run 13
  (``u_result_chain/net10651``). On the flow's own layout, with its SPEF,
  OpenROAD reads that pin at 310.9 ps (FF) and 301.9 ps (SS), within the
  limit, and so the ECO saw no slew violation and did not split the net.
  The ECO's new route of the whole block then moved the pin to 335.4 ps,
  read the same in OpenROAD with the ECO layout's SPEF.

Cause and change after the run
------------------------------

The ECO judged slew on wires that its own reroute then replaced. The ECO
now works to 288 ps, a tenth under the limit (aa11af0), so that a net that
the reroute can push over is split first. A net with one load gets its
buffer halfway along it, and a port over the limit is left to its port
buffer with a warning. On run 15's routed layout, in a copy of the build
folder, the changed ECO session made 10 driver swaps to SL (98 pins over
288 ps, then 50) and split three nets: ``u_result_chain/net10651`` (51 of
103 loads), ``u_conv_engine/_03259_`` (22 of 45) and
``u_conv_engine/net13806`` (25 of 50). The reroute of that trial did not
run, for time.

Own checks
----------

All pass: clock tree after the tree and routed (above), SLVT 15.9% of
129,914 cells, scan shift through all 16 chains (162 s), four-state, reset
alignment, floorplan, feed points (135 a rail), Liberty at SS, TT and FF
(1,547 arcs, worst 4.40, 3.45 and 2.70 ps) and abutment (66 chain pairs).
Each fault target failed as it must.

After the run, ``make port-insertion`` on the ECO's layout, in the run's
clone, gave the clock insertion table of doc/integration.rst (latest
core_clk register 332.5 ps at SS).

Run 13 against run 15
---------------------

.. list-table::
   :header-rows: 1

   * -
     - run 13
     - run 15
   * - sign-off
     - FAIL: routing, drc, lvs, clocks; electrical open
     - FAIL: electrical
   * - setup, SS
     - +17.7 ps
     - +4.6 ps
   * - hold, FF
     - +3.7 ps
     - +4.9 ps
   * - slew over 320 ps
     - 16 pins at FF, worst 324.0 ps
     - 29 pins at FF and 12 at SS, worst 335.4 ps
   * - clock-pin slew at TT
     - 69.7 ps at one pin
     - within 60 ps
   * - core_clk routed insertion and skew (own script)
     - 263.5 to 325.3 ps, 61.8 ps
     - 264.6 to 332.5 ps, 67.9 ps
   * - layout judged
     - the ECO's, with wires damaged by its extraction
     - the ECO's, routed again from the guides

Not run
-------

* The reroute of the ECO trial with the 288 ps target.
* drc on the other 480 windows of the die.
* ``signoff run --release``, since the block is not signed off.
* The cause of the setup loss from +17.7 to +4.6 ps was not traced. The
  worst setup path at SS runs inside MAC lane 26, from
  ``accumulate_first`` through a BUFx3 (L) with 26 loads (113 ps of slew)
  to ``shadow_out[26]``, over 872 ps of data path. It was not compared with
  run 13's worst path.
