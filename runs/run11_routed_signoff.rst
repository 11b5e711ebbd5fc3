Run 11: routed to the end
=========================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 6d28d1a
with an empty HOME, at 8 threads. It is the first run whose detailed routing
went to the end: the router left 0 violations after 62 minutes. The ECO's
routing then rerouted every net instead of the 877 it was given, reached
45.5 GB in its first iteration and was stopped, so ``make signoff`` ended at
the ECO. Sign-off then ran on the flow's own layout with ``make signoff
SIGNOFF_LAYOUT=base SIGNOFF_FLAGS=--record`` in the same clone, which found
every stage up to date and went straight to the checks.

Changes from run 10
-------------------

* Synthesis maps register arrays to one flop per element
  (flow/synth_arrays.tcl). As memories, elements were merged into wide words
  and named by word, which the rtl check read as 564 differing registers
  (runs/rtl_check.rst).
* The outline is the one frozen with the RTL (CORE_WIDTH_UM and
  CORE_HEIGHT_UM). The new netlist starts at 53.04%.
* Each chain starts and ends on the free flop of its clock nearest its scan
  ports, and every scan_in drives its chain through a buffer at the port
  (flow/scan_stitch.tcl).
* Repair on the global routes (flow/grt_post.tcl): design rules, then setup
  with at most 100 passes, then hold, and the changed nets routed again.
* Detailed routing to the end, with antenna repair after it.
* The clock gate split and the gated-net rule of the run 10 trial.

Flow
----

.. list-table:: Stages of run 11
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells, 16,119.5 um2 (run 10: 124,114, 16,086.6)
     - 3.7 min
   * - placement
     - chains of 1,166 to 1,197 flops and 95, 16 scan_in buffers; WNS +46.6 ps
     - 11 min
   * - clock tree and repair
     - 3,383 hold buffers; setup +2.5 ps, hold +7.0 ps (flow estimate)
     - 7.9 min
   * - global route before repair
     - no overflow; setup -42.3 ps, hold -9.5 ps, 471 slew and 3 capacitance
       violations
     -
   * - global route after repair
     - 305 buffers on 120 nets, 3 setup buffers, 360 hold buffers; setup
       +1.1 ps (TNS 0), hold +6.6 ps, no slew or capacitance violation,
       1,183,871 um, no overflow
     - 19.6 min
   * - detailed route
     - 33,375 violations after iteration 0 (20.4 min), 3,481 after iteration 1
       (24.1 min), 2,018 after 2 (11.8 min), 31 after 3 (4.3 min), then 6, 6
       and 0; no antenna violation; peak 43.2 GB
     - 69.6 min
   * - extracted timing (ECO input)
     - setup -3.4 ps on one clock-gate enable, hold -3.4 ps (452 endpoints
       under the 10 ps margin, TNS -15.7 ps)
     -

The router's memory stayed near 39 to 42 GB from the middle of iteration 0
to the end (peak 43.2 GB). A ``malloc_trim`` call on an earlier router
process, at 40.6 GB in its second iteration, returned 18 GB to the system, so
about half of that figure is memory its workers had freed and glibc kept.
The same iteration 0 under jemalloc (run 10's trial layout, 8 threads) gave
the same 33,624 violations and fell back to 4.5 GB at its end, but its own
peaks inside the iteration still reached 25 to 37 GB, at intervals of about a
fifth of the iteration. At 6 threads the first 10% took 12.9 GB against 13.2
GB at 8, so the thread count is not what sets those peaks. The flow now routes
under jemalloc at 8 threads, and nothing else large may run beside iteration
0: two trial routers beside it were stopped by the kernel at 25.9 and 36.3 GB.

Most of iteration 0's violations are M2 end-of-line keep-out (9,894) and
rechecks (7,740), and iterations 1 to 3 cleared them. They are not a sign of
a layout that cannot route.

Sign-off
--------

The ECO stage failed, so ``make signoff`` stopped before the checks. The
sign-off run on the flow's own layout (``SIGNOFF_LAYOUT=base``) gave the
following (runs/run11_signoff.txt, runs/signoff.csv).

.. code-block:: text

   SIGNOFF FAIL cromarty_mtc (not signed off): 20 passed; failed: rtl, routing,
   drc, lvs, clocks; open: slack, electrical
   OPEN  slack        setup/func/SS: -0.003374 ns, u_patch_ingress/event_count_q[0]
                      to u_csr/g_requant[76].u_requant_gate/u_icg_split1/ENA, 1 of 38113
                      hold/func/FF: -0.004463 ns, u_conv_engine/g_group[0].scale_pick[5]
                      to u_csr/g_requant[25].requant_q[5]/SI, 3 of 38107
   OPEN  electrical   slew/func/SS: 15 pins over, worst u_csr/g_requant[22]
                      .u_requant_gate/u_icg_split1/SE 0.3343 ns (at most 0.32)
                      port_buffers: 14 ports meet logic with no buffer: scan_out[0] ...

rtl, routing, drc, lvs and clocks failed only because their pending rows from
run 10 were no longer needed. Each passes on this layout, and the rows are
removed. drc reads 120 of 600 windows and judges none of the 48,150 markers
that lie in rules stock blocks break too. Power is 73.6 mW and the static IR
drop 2.68% on VDD and 2.96% on VSS. gatesim passes on both netlists, and the
mutants keep their four survivors (runs/mutants04.rst).

.. list-table:: Run 10 against run 11
   :header-rows: 1

   * -
     - run 10
     - run 11
   * - setup, SS
     - -220.8 ps, 111 endpoints
     - -3.4 ps, 1 endpoint
   * - hold, FF
     - -128.1 ps, 602 endpoints
     - -4.5 ps, 3 endpoints
   * - slew over 320 ps at SS
     - 608 pins
     - 15 pins
   * - router violations
     - 37,671 after iteration 0
     - 0
   * - drc, lvs
     - 621 markers, 1,756 shorts
     - pass
   * - rtl
     - 564 registers differ
     - pass
   * - core_clk insertion and skew, routed (own script)
     - 571.7 ps, 257.4 ps
     - 402.4 ps, 99.3 ps
   * - clock-pin slew, port skew (signoff clocks)
     - 283.4 ps, 132.9 ps
     - pass

The setup miss is the same path as run 10's, much reduced: a requant clock
gate's enable, whose clock arrives early, so the enable has less of the
period. The hold misses are scan links into requant registers at FF.
The electrical misses come from two causes. Timing repair after the tree
removed 14 of the 16 buffers that stood between the chains' last flops and
their scan_out ports, and 15 SE pins of the split clock gates were within the
10% margin of global-route repair but over the limit once routed.

ECO
---

The ECO read the routed layout with extracted parasitics (setup -3.4 ps,
hold -3.4 ps) and repaired it: 7 buffers on 6 slew violations, one cell
swapped to SLVT for setup (+10.3 ps), and 434 hold buffers on 452 endpoints.
It then removed the wires of the 877 nets on changed cells. Its router
(flow/eco_route.tcl) assigned tracks to every net of the design, not only to
those 877, reported 1,498,050 violations at 30% of its first iteration and
reached 45.5 GB, and it was stopped. On the flow's gcd design the same
sequence with one resized buffer also rerouted every net, and with the guides
of the other nets removed it routed only the changed ones but broke another
net's connectivity and crashed. This is the third failed attempt at a routed
ECO (run 10 trial: DRT-1231 on an untouched pin). The flow now repairs on the
global routes with margins for what routing took here (10 ps setup, 15 ps
hold, 20% slew), so that a routed layout needs no ECO, and sign-off judges the
flow's own layout.

Designed clock tree (trial on run 11's placement)
-------------------------------------------------

The trunk of flow/clock_trunk.tcl (doc/spec.rst, Clock trees) was built on
run 11's placement in build/t12, through the tree stage and global-route
repair. Two attempts to route it beside other runs were stopped by the kernel
for memory. A third, under jemalloc at 8 threads, left 35,598 violations
after iteration 0, then 3,747, 2,223, 217, 147, 126, 116, 108, 102, 98, 86
and 86, and was stopped in its twelfth iteration for time, so no
routed clock figure exists for this tree. Run 11 had 31 after iteration 3
and 0 after 7; the violations left here were not read. The router held 4.2 GB
between iterations and peaked at 37.9 GB.

.. list-table:: Tree stage on run 11's placement
   :header-rows: 1

   * -
     - run 11 (builder with trims)
     - designed trunk
   * - core_clk insertion at SS (own script)
     - 334.0 to 429.2 ps
     - 243.3 to 320.2 ps
   * - skew (flops alone)
     - 95.2 ps (77.0)
     - 76.9 ps (46.2)
   * - hold buffers after the tree
     - 3,383
     - 2,187
   * - setup, hold after global-route repair
     - +1.1 ps, +6.6 ps
     - +1.7 ps, +3.4 ps

Views
-----

On run 11's layout ``make views`` wrote every view. The abutment check passes:
66 chain_out pins on their chain_in partners at the 294.732 um edge. The
Liberty check fails on 52 of 1,547 arcs at SS (47 at TT, 36 at FF), all
clock-to-output transitions and delays of outputs whose driver stands far
from the pin (worst scan_out[14] transition, 125.9 ps in the view against
218.0 ps, and patch_ready). write_timing_model leaves out the wire between a
port and its driver, so the flow now places every port buffer next to its pin.
Every other arc agrees within 10 ps once the SDC's derates are left out, as
the views are nominal.

Not run
-------

* A whole run with the designed tree, the port buffers, the new repair
  margins and jemalloc.
* A routed ECO that passes routing, drc and lvs.
* drc on the other 480 windows of the die.
