Run 10: first whole sign-off run
================================

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of b71b003
with an empty HOME, at 8 threads. It ran from RTL to GDS and through every
check of ``signoff`` and the own scripts in 2 hours 49 minutes, with no step
run by hand. The verdict is SIGNOFF FAIL, so the block is not signed off, but
every miss is now known with its figure.

Changes from run 09
-------------------

* Placement density 0.52 in place of 0.62. The standard cells take about 45%
  of the area beside the SRAMs and their halos, and at 0.62 they sat in dense
  blocks with empty channels between them.
* Global-route layer adjustment 0.50 on M2 and 0.40 on M3 (flow/grt_pre.tcl),
  to move through routes off the layer where the pins are reached. The placer
  keeps the platform's 0.25.
* Detailed routing stops after iteration 0 and skips the antenna reroute, so
  that a whole run fits in one session (flow/config.mk). The layout is left
  with the router's violations, which drc, lvs and routing then report.

.. list-table:: Stage times and results, run 10 against run 09
   :header-rows: 1

   * -
     - run 09
     - run 10
   * - placed WNS at SS
     - +37.7 ps
     - +23.1 ps
   * - hold buffers after the tree
     - 4,243
     - 2,579
   * - setup and hold after the tree (flow estimate)
     - +4.3 ps, +3.1 ps
     - +1.9 ps, +4.6 ps
   * - global route
     - no overflow, 1,101,646 um
     - no overflow after a second round, 1,211,702 um
   * - first routing iteration
     - 84 minutes, 52,050 violations, 42.4 GB
     - 37 minutes, 37,671 violations, 43.9 GB
   * - M2 end-of-line keep-out after it
     - 13,149
     - 10,380

Global routing used 52.0% of M2, 43.5% of M3, 36.2% of M4 and 13.5% of M5
after the adjustment (run 09: 38.2, 31.3, 29.0 and 8.7%, of a larger M2 and
M3 capacity). Its first 30 rounds left overflow of up to 194 tracks a cell at
x 175 um, y 150 um. There the 96 clock gates of u_csr's requant registers
stand in a 15 by 9 um patch, and each drives the root net of its own subtree
with the tree's double-spacing rule. The router dropped that rule on those
root nets and cleared the overflow in a second round.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cromarty_mtc (not signed off): 10 passed; failed: gatesim, equiv,
   crossings, macros, grid, antenna, power, ir, corners, parasitics, record; open:
   rtl, structure, routing, drc, lvs, slack, clocks, electrical

The own checks and the sign-off summary are kept in run10_signoff.txt.
The lock check had nothing to compare in the clone, and its line is left out
there.

Every check in the "failed" list failed only because its pending row was no
longer needed. Those eleven checks pass on this layout, and their rows were
removed. The ``[[allow]]`` entry for ahb_htrans[0] then took structure to a
pass in a run of that check alone on run 10's netlist. The open items are:

.. list-table:: Open items of run 10
   :header-rows: 1

   * - check
     - figure
   * - routing
     - 22,227 markers in 34 rules and 3,157 shorts (router: 37,671)
   * - drc
     - 621 markers in 16 rules on 120 of 600 windows, nearly all at the requant gates
   * - lvs
     - 1,756 shorts
   * - slack
     - setup -220.8 ps at SS (111 endpoints), hold -128.1 ps at FF (602 endpoints)
   * - clocks
     - clock pin slew 283.4 ps at TT against 60, port skew 132.9 ps against 47.15
   * - electrical
     - 608 pins over the 320 ps slew limit at SS, 9 scan_in ports without a buffer
   * - rtl
     - 564 of 18,024 registers differ from the RTL, 87 undecided
   * - own clock_tree
     - core_clk 571.7 ps insertion, 257.4 ps skew on the routed layout

The passing figures are power 73.1 mW, static IR drop within its limit at the
135 feed points of each rail, and gatesim on the synthesized and final netlists
(12 bench runs from four seeds each). Mutants were 2 of 2 items with the same
four survivors as before, and coverage and the bench passed.

The worst setup, hold, clock slew and port skew paths all end at u_csr's
requant registers or their clock gates, in the same patch as the overflow and
most DRC markers. That patch is the next target, ahead of more routing
iterations. The slew misses elsewhere (716.6 ps at a conv_engine weight
register) come from long routed nets, which nothing repairs once global
routing is done, since SKIP_INCREMENTAL_REPAIR is set and the ECO did not run.

The rtl check compares the RTL's registers with the final netlist's by name.
It left 90 RTL and 500 netlist registers without a partner (u_track_assoc
group totals and u_conv_engine embed and pool words). Equivalence between
the synthesized and final netlists passes, and so does gatesim on both, so
we suspect registers that synthesis merged or renamed. This was not yet
shown.

Own scripts
-----------

.. code-block:: text

   check_floorplan: 20 passed, 0 failed
   CHECK vt_share PASS SLVT 15.8% of 129044 cells (limit 28%)
   CHECK scan_sim PASS chains 16, 15 on core_clk of 1195 to 1195 flops, 1 on fab_clk of 95 to 95 flops (157 s)
   CHECK clock_tree FAIL core_clk insertion 479.7 ps over 350; core_clk skew 126.7 ps over 80 (4_cts.odb)
   CHECK clock_tree FAIL 1352 clock net drivers not in the SPEF (clkload0/Y ...) (6_final.odb)

The second clock_tree failure came from the tree builder's dummy loads, whose
outputs drive no other pin, so extraction leaves them out of the SPEF. The
check now skips such drivers (aea0e38). On the same layout it then reports
insertion 314.3 to 571.7 ps and skew 257.4 ps. A new fault case, which drops
one clock leaf net from the SPEF, makes it fail as it must.

Clock tree trials
-----------------

The tree alone was rebuilt from run 10's placement with other options of the
tree builder and measured by the own script at SS, before SRAM taps and
repair.

.. list-table:: core_clk after the tree builder alone, run 10's placement
   :header-rows: 1

   * - options
     - insertion
     - skew
   * - flow's own (run 10)
     - 371.1 to 460.6 ps
     - 89.5 ps
   * - -delay_buffer_derate 0.5 or 0
     - 370.2 to 459.9 ps
     - 89.8 ps
   * - -no_insertion_delay
     - 307.9 to 488.1 ps
     - 180.2 ps
   * - clock gates clustered 10 at most within 50 um
     - 318.9 to 437.4 ps
     - 118.5 ps
   * - the same with -balance_levels
     - 318.9 to 437.4 ps
     - 118.5 ps
   * - the same, delay buffers then removed
     - 288.4 to 428.6 ps
     - 140.2 ps
   * - a BUFx12 at the clock port before the tree
     - 366.0 to 808.3 ps
     - the builder skipped the net (CTS-0105)

The flow's own tree clusters the gates by four within 168 um, with an average
sink wire of 272 um, and then pads the ungated registers' tree by about 70 ps.
Tighter gate clusters remove the padding but leave the gates' subtrees
unbalanced, from 319 to 437 ps. None of the options meets both limits, so the
flow was not changed.

Clock gate split
----------------

Each of u_csr's 96 requant words has its own gate, and its 21 registers sit
beside their bits' consumers, spread over about 55 by 40 um. The gates
themselves stood in one 15 by 9 um patch, so 96 subtrees, each with the
double-spacing rule on its root net, crossed the whole csr area from there.
Two flow changes followed (1586907):

* flow/gate_split.tcl clones every gate whose registers span more than 60 um,
  one copy for each cluster of its registers, placed among them. On run 10's
  placement it split 150 gates into 160 more copies.
* Nets behind a gate lose the tree's double-spacing rule, while the trunks
  from the ports keep it (996 nets).

Both were tried from run 10's placement, through the tree stage and global
routing. In the trial the rule was cleared by net name (999 nets) on the
database after the tree stage, where the flow now clears it inside that stage.

.. list-table:: Tree stage and global route on run 10's placement
   :header-rows: 1

   * -
     - run 10
     - gates split
     - gates split, rule off behind gates
   * - core_clk after the tree, own script
     - 353.0 to 479.7 ps, skew 126.7 ps
     - 325.0 to 420.3 ps, skew 95.3 ps (flops alone 66.8)
     - as split
   * - hold buffers, setup and hold after repair
     - 2,579, +1.9 ps, +4.6 ps
     - 3,551, +19.6 ps, +4.4 ps
     - as split
   * - global route
     - overflow left after 30 extra rounds, cleared in a second round
     - the same
     - no overflow after 4 extra rounds, 74 s
   * - wire length after global route
     - 1,211,702 um
     - 1,193,434 um
     - 1,157,385 um

The trial layout was then routed to the end of iteration 0 and finished to
GDS, with the same flow settings, and the own clock check and
``signoff run --only slack,clocks,electrical`` ran on it. The clocks check
was stopped unfinished, to give its memory to the ECO trial below.

.. list-table:: Routed trial against run 10
   :header-rows: 1

   * -
     - run 10
     - trial (gates split, rule off behind gates)
   * - routing iteration 0
     - 37 minutes, 37,671 violations, peak 43.9 GB
     - 17 minutes, 33,624 violations, peak 39.2 GB
   * - core_clk on the routed layout, own script
     - 314.3 to 571.7 ps, skew 257.4 ps
     - 294.5 to 407.0 ps, skew 112.6 ps (flops alone 92.8)
   * - setup at SS, func
     - -220.8 ps, 111 endpoints, TNS -10.34 ns
     - -27.2 ps, 10 endpoints, TNS -0.17 ns
   * - hold at FF
     - -128.1 ps, 602 endpoints
     - -25.7 ps, 51 endpoints (worst at SS -38.6 ps, from scan_in[14])
   * - pins over the 320 ps slew limit at SS
     - 608 (worst 716.6 ps)
     - 425 (worst 585.6 ps)
   * - SLVT share, own script
     - 15.8% of 129,044 cells
     - 16.3% of 128,828 cells

ECO trial
---------

``make eco-run`` then ran on the trial layout, the first run of the ECO stage
on a routed database. Its repair, with parasitics extracted in the stage,
read setup -27.2 ps at SS (the same as signoff's), TNS -0.17 ns, and hold
-43.3 ps against the 10 ps margin at 462 endpoints. Setup repair took WNS to
+2.8 ps with 16 resized cells and 8 pin swaps, and hold repair reached the
margin with 15 buffers. The stage's own hold step had nothing left. 1,059
nets were marked for rerouting.

* The first attempt ran the router in the same session as the repair, and the
  kernel stopped it for memory at 49 GB, in its first iteration. The router
  now runs in a session of its own (flow/eco_route.tcl), from the repaired
  database that flow/eco.tcl writes.
* The second attempt passed pin access and reached 20% of iteration 0. It
  then stopped with DRT-1231 at u_conv_engine/g_lane[24].u_lane/shadow_out[20]
  SI, a pin that the ECO did not touch, with no changed cell within 3 um.
  The layout around it still holds iteration 0's violations.

So the ECO stage has no routed result yet. Its next attempt needs a layout
routed to the end, or the wires of the nets at each such pin removed and the
router run again.

Not run or not checked
----------------------

* Detailed routing past iteration 0, and a routed result of the ECO stage.
* A whole sign-off run of the flow with the clock gate split, and the
  signoff checks other than slack and electrical on the trial layout.
* The 8 scan_in ports that meet a chain's first flop with no buffer, and the
  hold misses from scan_in[14], were found and not fixed.
* The full sign-off run gave the own check on the routed layout before the
  dummy-load fix. The fix and its fault case ran by hand on run 10's layout.
