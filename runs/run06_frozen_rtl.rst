Run 06: frozen RTL from a clean checkout to detailed routing
============================================================

Run 06 started as ``make finish`` on a fresh clone of commit cd0ec7c (the
frozen RTL with the clock-tree hooks) with an empty HOME, at 8 threads. It
stopped twice and was resumed from the stage that changed, each time after a
commit pulled into the clone:

* at global route, after commits 9142465 (legalization reach) and 0b66e36
  (setup of the scan inputs at the shift period). The clock-tree stage had
  written its SDC before that change, so the multicycle lines were appended to
  its 4_cts.sdc ahead of the resumed stage, as the committed flow.sdc writes them;
* at global route again, after commit 0cbf314 (repair after global
  routing skipped, since it held at -68.8 ps for over 300 iterations);
* at detailed route, after commit c7e835c cut back the M5 straps along SRAM pin edges
  (flow/drt_pre.tcl), at 14 threads.

The run is therefore not yet a clean rebuild from one commit, and it did not
reach GDS.

Figures
-------

.. list-table:: Run 06 by stage
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 124,114 cells (16,086.6 um2), 18,026 flops, 338 clock gates, SLVT 18.4%
   * - floorplan
     - core 290.412 x 193.590 um, die 294.732 x 197.910 um, 52.98% starting
       utilization, aspect 1.5001
   * - placement with setup repair
     - WNS -21.3 ps, TNS -61.2 ps at SS, ideal clocks
   * - clock tree and repair
     - core_clk insertion 290.1 to 403.4 ps, skew 113.2 ps; fab_clk 52.4 to
       55.5 ps; 13,076 hold buffers; WNS -60.0 ps, TNS -301.5 ps, hold
       +1.0 ps (flow estimate); 137,513 cells, SLVT 14.8%
   * - global route
     - no overflow (20.6% of the resources used), 1,058,016 um of wire,
       137,955 nets, no antenna violation
   * - detailed route
     - stopped at DRT-0255, see below

The worst setup endpoints after the tree are the east queue's pointer
registers in result_chain. The path from chain_out_ready launches with the
port budget at the mean arrival (370.9 ps) and is captured at east_read_q[1],
whose clock arrives at 323.2 ps, so the tree's skew takes 48 ps of the 330 ps
inside the block.

Detailed routing
----------------

The first attempt stopped at 20% of its first pass (34 GB peak):

.. code-block:: text

   Failed to find a path between pin u_weight_ram0/u_macro/wd_in[239] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_weight_ram0/net10028 ...
   Error: detail_route.tcl, 54 DRT-0255

The SRAM signal pins are 24 nm squares on M4 at a 144 nm pitch along the pin
edge, and a VSS M5 strap (99.600 to 99.720 um) ran over the pin edge of
u_weight_ram0 (99.670 um) with a VDD strap beside it. flow/drt_pre.tcl cuts
the M5 straps within 0.5 um of a pin edge back to the macro ends (four
straps, on u_weight_ram0 and u_patch_ram0); check_power_grid still finds VDD
and VSS in one piece. The second attempt routed past u_weight_ram0 but
stopped on 11 nets at the u_patch_ram0 pin edge (rd_out pins and the clock
tap), whose straps had been cut too, so the cause there is another one. The
layout picture (runs/grt_run06.png, after global routing) shows the likely
one: u_patch_ram0 (MY) and u_patch_ram1 (R0) face each other across a channel
of 20.8 um, about 10 um of rows once the halos are taken, and the signal pins
of both macros leave into it, with only a thin column of patch_ingress cells
between them. Global routing saw no overflow at its gcell size there, while
detailed routing finds no way out of some pins. Wider spacing of the two
patch macros, or one of them turned to face away, is the next change to try;
it moves the floorplan, so it needs a new run from the floorplan on.

Not done: detailed routing, fill, GDS, the ECO stage (make eco, written but
not run), the final report and every sign-off check of the layout.
