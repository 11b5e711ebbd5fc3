Run 12: the designed clock tree, routed
=======================================

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
aa72264 with an empty HOME, at 8 threads. It is the first whole run with the
designed core_clk trunk, a buffer at every port and repair on the global
routes with margins. The flow routed to 0 violations. The ECO stage then
stopped on a missing SDC before its final report (below), so the checks ran by
``make signoff SIGNOFF_LAYOUT=base SIGNOFF_FLAGS=--record`` in the same clone,
which found every flow stage up to date. The ECO had made no change, so the
flow's own layout is the one it would have judged.

Two earlier starts of run 12 stopped inside the flow, and each cause was fixed
before the next start.

.. list-table:: Starts of run 12
   :header-rows: 1

   * - commit
     - stopped at
     - cause and fix
   * - 5719195
     - clock tree stage
     - Hold repair stopped with RSZ-3009 on ``scan_in[9]``, whose only load
       was a port buffer that the flow had set dont_touch. The input buffers
       were freed.
   * - 20920db
     - global route repair
     - Slew repair stopped with RSZ-3006 on a net whose load was a kept output
       buffer. No port buffer is kept now. port_buffers.tcl runs again after
       the repair on the global routes and puts back any port buffer that
       repair took out (it found none to add in run 12).
   * - aa72264
     - ECO, at do-6_final.sdc
     - The eco variant had no 5_route.sdc. The ECO now writes its final SDC
       itself (7326529).

Changes from run 11
-------------------

* The top of the core_clk tree is the trunk of flow/clock_trunk.tcl: 58
  BUFx16f buffers and 32 taps, with 89 padding buffers to balance the taps
  (doc/spec.rst, Clock trees). The trunk nets carry double spacing at minimum
  width. With double width the routing trial on run 11's placement stalled at
  86 violations, 81 of them Rect Only on the trunk's M5 joints.
* A buffer on every signal port, placed next to its pin.
* Repair on the global routes with 20% slew and capacitance margin, 10 ps
  setup and 15 ps hold margin.
* The ECO swaps threshold voltage only, and adds buffers with a full reroute
  only where hold is missed.

Flow
----

.. list-table:: Stages of run 12
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 124,613 cells, 16,119.5 um2 (as run 11)
     - 3.7 min
   * - placement
     - chains of 1,166 to 1,197 flops and 95, 16 scan_in buffers, 16 port
       buffers added and 389 moved to their pins; WNS +44.0 ps
     - 8.6 min
   * - clock tree and repair
     - 2,377 hold buffers (run 11: 3,383); setup +2.1 ps, hold +0.4 ps
     - 8.8 min
   * - global route before repair
     - no overflow; setup -32.4 ps, hold -3.2 ps, 791 slew and 3 capacitance
       violations
     -
   * - global route after repair
     - 446 buffers on 172 nets, 16 resized, 1,304 hold buffers; setup +3.5 ps
       (TNS 0), hold +12.8 ps, no slew or capacitance violation, 1,175,568 um,
       no overflow
     - 19.3 min
   * - detailed route
     - 34,451 violations after iteration 0 (21.9 min), 3,413 after iteration 1
       (24.0 min), 1,864, 23, 3, 3 and 0; no antenna violation; peak 38.1 GB
       under jemalloc
     - 69.8 min
   * - extracted timing (ECO input)
     - setup +7.7 ps, hold +4.5 ps, 14 slew violations; the ECO found no
       endpoint short of its targets that a swap could mend (0 swaps)
     - 12 min

Against the global-route estimate, the extracted layout gained 4.2 ps of
setup (+3.5 to +7.7 ps) and lost 8.3 ps of hold (+12.8 to +4.5 ps), which the
15 ps hold margin covered. In run 11 routing took 4.5 ps of setup and 10 ps of
hold.

Clock tree
----------

The project's clock check (scripts/clock_tree_check.tcl) on this run:

.. list-table:: core_clk at SS, own script
   :header-rows: 1

   * -
     - run 11
     - run 12
   * - after the tree, placement estimate
     - 334.0 to 429.2 ps, skew 95.2 ps
     - 267.9 to 333.3 ps, skew 65.4 ps
   * - routed, extracted
     - 303.1 to 402.4 ps, skew 99.3 ps
     - 245.9 to 327.7 ps, skew 81.8 ps (flops alone 47.9 ps)

Insertion now meets its 350 ps limit. The routed skew misses the 80 ps limit
by 1.8 ps, and the latest sink is a requant register
(``u_csr/g_requant[78].requant_q[14]``). The flops alone spread over 47.9 ps,
so the extra spread lies between the flops and the SRAM clock pins.

The check's SPEF fault target failed in this run for a reason in its test
input: its generator looked for a leaf net named after the builder's
``core_clk`` tree, and the designed tree names its leaves after the trunk
(``clknet_leaf_15_clktrunk_6_net``). The generator now takes either name, and
drops that net from run 12's SPEF.

Sign-off
--------

``make signoff SIGNOFF_LAYOUT=base SIGNOFF_FLAGS=--record`` in the same clone
ran the own checks and every sign-off check on the flow's layout
(runs/run12_signoff.txt, runs/signoff.csv).

.. code-block:: text

   SIGNOFF FAIL cromarty_mtc (not signed off): 25 passed; failed: slack;
   open: electrical
   FAIL  slack        fail pending/*: nothing fails under the pending row
                      cromarty_mtc:slack: remove the row
   OPEN  electrical   slew/func/SS: 14 pins over; worst u_conv_engine/place13234/A
                      0.3448 ns (at most 0.32)

Setup is +7.7 ps at SS and hold +4.5 ps at FF, in func and shift, so the
slack check failed only on its stale pending row, which is removed. The only
open sign-off item is slew: 14 pins in u_conv_engine over 320 ps at SS (10 at
TT, 12 at FF), worst 344.8 ps, on a few repair buffers (place13227 to
place13234) and the gates they drive. The run 11 misses on clock-gate SE pins
and scan_out ports are gone. drc, lvs, routing, rtl, gatesim, mutants, power
(73.0 mW) and IR drop (2.69% on VDD, 2.96% on VSS) pass.

The own checks pass except the routed core_clk skew (81.8 ps against 80) and
the SPEF fault target named above. The Liberty check passes at every corner
(1,547 arcs, worst 4.3 ps at SS, 3.4 ps at TT, 2.6 ps at FF), since the port
buffers now stand at their pins, and the abutment check passes (66 pairs).

.. list-table:: Run 11 against run 12
   :header-rows: 1

   * -
     - run 11
     - run 12
   * - setup, SS
     - -3.4 ps, 1 endpoint
     - +7.7 ps
   * - hold, FF
     - -4.5 ps, 3 endpoints
     - +4.5 ps
   * - slew over 320 ps at SS
     - 15 pins, 14 ports without buffer
     - 14 pins
   * - core_clk insertion and skew, routed (own script)
     - 303.1 to 402.4 ps, 99.3 ps
     - 245.9 to 327.7 ps, 81.8 ps
   * - Liberty check, arcs over 10 ps at SS
     - 52
     - 0
   * - router peak memory
     - 43.2 GB
     - 38.1 GB

Not run
-------

* The ECO's hold branch (buffers and a new detailed route) on a full
  layout. Its repair part ran on run 11's layout and mended hold with 50
  buffers (+5.0 ps), but its routing was not run there.
* A slew fix for the 14 pins. A swap of their drivers to SLVT in the ECO
  would keep every wire, and is the next step.
* drc on the other 480 windows of the die.
