Run 13: SRAM clock lead and the slew ECO
========================================

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
e226e9a with an empty HOME, at 8 threads. It ran without a stop, from
synthesis to the sign-off verdict, in 3 h 48 min (16:13 to 20:01). Sign-off
judged the ECO's layout, the default. The sign-off lines and the own checks'
verdicts are in runs/run13_signoff.txt, and the figures in runs/signoff.csv.

Changes from run 12
-------------------

* The SRAM clock pins are padded to 25 ps before the registers' mean, in
  place of 40 ps (flow/sram_taps.tcl). Run 12's routed skew of 81.8 ps ran
  from the SRAM pins (245.9 ps) to a requant register (327.7 ps), while the
  registers alone spread over 47.9 ps.
* Design rules are repaired a second time on the global routes, after hold
  repair (flow/grt_post.tcl), since run 12's 14 slew pins sat on one net
  that hold repair had loaded.
* The timing ECO swaps to SL the driver of each net with a pin over the slew
  limit (flow/eco.tcl). On run 12's layout this took 14 pins to 10, by 2
  swaps, with setup and hold unchanged.

Flow
----

.. list-table:: Stages of run 13
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells, as run 12
     - 4.7 min
   * - placement
     - WNS +44.0 ps, as run 12 (the placement repeats exactly)
     - 10.0 min
   * - clock tree and repair
     - trunk of 58 buffers and 32 taps, 89 padding buffers; SRAM pins within
       -8.5 to +7.1 ps of their target after 1 to 3 pads; 2,852 hold buffers
       (run 12: 2,377); setup +2.7 ps, hold +1.3 ps
     - 9.1 min
   * - global route before repair
     - no overflow; setup -30.5 ps, hold -2.3 ps, 766 slew and 4 capacitance
       violations
     -
   * - global route after repair
     - 450 buffers on 174 nets, 16 resized; hold repair added 1 buffer and
       stopped at its margin (RSZ-0064), and the second design repair found
       nothing; setup +10.9 ps (TNS 0), hold +7.2 ps, no slew or capacitance
       violation, 1,177,939 um, no overflow
     - 22.0 min
   * - detailed route
     - 34,384 violations after iteration 0, then 3,386, 1,797, 58, 1, 1 and
       0; peak 39.0 GB under jemalloc
     - 66.6 min
   * - final report
     -
     - 5.9 min
   * - timing ECO
     - setup +18.6 ps, hold +3.7 ps, 20 slew pins; 1 driver to SL, 16 pins
       left, all on one net; no metal change
     - 3.0 min, 9.3 min with its final report and GDS

Clock tree
----------

.. list-table:: core_clk at SS, own script (scripts/clock_tree_check.tcl)
   :header-rows: 1

   * -
     - run 12
     - run 13
   * - after the tree, placement estimate
     - 267.9 to 333.3 ps, skew 65.4 ps
     - 282.3 to 333.3 ps, skew 51.0 ps (flops alone 34.8 ps)
   * - routed, extracted
     - 245.9 to 327.7 ps, skew 81.8 ps
     - 263.5 to 325.3 ps, skew 61.8 ps (flops alone 44.9 ps)

Both limits are now met on the routed block: insertion at most 350 ps and
skew at most 80 ps. The latest sink is a requant register
(``u_csr/g_requant[43].requant_q[18]``). fab_clk is 77.2 to 82.2 ps, skew
5.1 ps. The SPEF fault target now fails as it must, on the SPEF without
``clknet_leaf_15_clktrunk_6_net``.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cromarty_mtc (not signed off): 22 passed; failed: routing,
   drc, lvs, clocks; open: electrical

* **slack passes**: setup +17.7 ps at SS, hold +3.7 ps at FF, in func and
  shift (42 of 42 items).
* **routing, drc and lvs fail on the ECO's layout.** lvs: 15 wires, vias or
  pins of the database are missing from the GDS, all on M2. drc: among
  others, 34,058 V1.M2.EN.2 (via enclosure by M2), 1,856 M3.S.6 and 284
  M2.S.6 markers in the 120 windows that ran. routing: 957 to 6,960 corner
  spacing violations on M2 to M4. The sign-off notes that no wire has a
  patch and that extract_parasitics drops them. The ECO extracted the routed
  database itself and wrote it back, and the eco variant's DEF then joined
  17 M2 paths on its way to the GDS (warnings in its 6_1_merge.log, none in
  the flow's own). Run 12's sign-off judged the flow's own layout and passed
  all three. The flow's own layout of run 13 was not judged. The ECO now
  reads the flow's final SPEF and extracts nothing (b44b3f1).
* **clocks**: one clock pin, ``u_csr/g_requant[3].requant_q[18]$_DFF_P_/CLK``,
  has 69.7 ps of slew at TT against 60, in func and shift. The flow's own
  layout has the same slew there (67.1 to 73.4 ps at FF and SS, read in
  OpenROAD with the flow's SPEF). Its leaf net
  ``clknet_1_0__leaf_u_csr/requant_clk[3]`` reaches five flops over about
  40 um, with 16.5 fF of wire. The tree builder now keeps leaf clusters
  within 30 um (flow/cts_pre.tcl, b44b3f1), which has not yet run.
* **electrical (open)**: 16 pins over 320 ps at FF, in func and shift, worst
  324.0 ps at ``u_result_chain/_3808_/A2``, none at SS. All are loads of
  ``u_result_chain/net10651``, 103 loads driven by a BUFx10 (SL) at the west
  edge, which the ECO could not swap further.
* drc passes every rule outside the ECO's damage, and rtl, gatesim, mutants,
  power (73.0 mW at TT) and IR drop (2.69% on VDD, 2.96% on VSS) pass.

Own checks
----------

All pass: clock tree after the tree and routed (above), SLVT 16.1% of
130,205 cells, scan shift through all 16 chains (143 s), four-state,
reset alignment, floorplan (20 items), feed points (135 a rail), Liberty at
SS, TT and FF (1,547 arcs, worst 4.24, 3.39 and 2.66 ps) and abutment (66
chain pairs). Each fault target failed as it must.

Run 12 against run 13
---------------------

.. list-table::
   :header-rows: 1

   * -
     - run 12
     - run 13
   * - setup, SS
     - +7.7 ps
     - +17.7 ps
   * - hold, FF
     - +4.5 ps
     - +3.7 ps
   * - slew over 320 ps
     - 14 pins at SS, worst 344.8 ps
     - 16 pins at FF, worst 324.0 ps, none at SS
   * - core_clk routed insertion and skew (own script)
     - 245.9 to 327.7 ps, 81.8 ps
     - 263.5 to 325.3 ps, 61.8 ps
   * - hold buffers after the tree
     - 2,377
     - 2,852
   * - layout judged
     - the flow's own
     - the ECO's, with its wires damaged by extraction

ECO trial on run 13's layout
----------------------------

After the run, the ECO of b44b3f1 ran on run 13's routed database in a copy
of its build folder. It read the flow's SPEF and found the same figures as
in the run (setup +18.6 ps, hold +3.7 ps, 20 slew pins, 16 after one swap).
It put 51 of the 103 loads of ``u_result_chain/net10651`` behind a new
BUFx10 (SL) at their centre and removed every signal wire for a new
detailed route. The first attempt was stopped by the kernel for memory
beside the sign-off run; the second ran alone. Its result is below.

.. list-table:: ECO trial on run 13's layout (b44b3f1's ECO)
   :header-rows: 1

   * - step
     - result
     - time
   * - ECO session
     - 1 driver to SL, 1 net split (51 of 103 loads), 130,807 nets' wires
       removed
     - 2.6 min
   * - detailed route of the whole block
     - 34,157 violations after iteration 0, then 3,351, 1,765, 41, 3, 3 and
       0
     - 66.3 min
   * - final report and GDS
     - no joined path in the GDS merge (run 13's ECO layout had 17); DEF of
       161.7 MB, as the flow's own (the damaged one was 91.7 MB)
     - 5.9 min
   * - timing in OpenROAD, the new layout's SPEF, SS and FF
     - setup +19.8 ps, hold +3.9 ps, 0 slew and 0 capacitance violations
     -
   * - ``signoff run --only lvs`` on the trial's layout, own --out
     - lvs passes (7 of 7 items)
     - 2.7 min
   * - ``signoff run --only electrical`` on the trial's layout, own --out
     - every slew, capacitance and fanout item passes (13 items); the check
       failed only on the pending row of run 12 in that checkout, which
       nothing fails under
     - 7.4 min
   * - ``signoff run --only routing`` on the trial's layout, own --out
     - routing passes (6 of 6 items)
     - 12.9 min

The clock pin of the clocks row keeps its slew in the trial (65.1 to
71.4 ps at FF and SS), since the ECO does not touch the tree. Sign-off's
drc and clocks checks did not run on the trial's layout, for time.

Not run
-------

* Sign-off on the flow's own layout of run 13, and every sign-off check but
  lvs, electrical and routing on the ECO trial's layout.
* The leaf cluster limit of 30 um, which changes the tree stage.
* drc on the other 480 windows of the die.
