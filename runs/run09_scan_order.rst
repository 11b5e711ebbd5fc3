Run 09: scan order on the clock tree, first routed database
===========================================================

Run 09 is ``make finish`` on one fresh clone with an empty HOME, at 8 threads,
started at commit fac73d3. Commit 88ad55b (flow/scan_reorder.tcl, sourced by
flow/cts_post.tcl) was pulled into the clone after the first clock-tree stage
was stopped, and the stage was run again from 3_place.odb; no earlier stage
reads either file. The sign-off run did not start in this run.

Hold repair after the tree
--------------------------

The chains are stitched by location after global placement, before any tree
exists. With that order the first clock-tree stage of run 09 went the way of
run 08. Repair started at -90.0 ps hold at FF and was still at -43.1 ps after
it had inserted more than 11,400 hold buffers, on the scan input of
u_conv_engine/u_requant/shift_0[4], when it was stopped::

   Iter | Removed | Resized | Inserted | ... |   WNS   |   StTNS   | ...
   9170 |       0 |   11450 |        0 | ... | -43.120 | -1564.483 | u_conv_engine/u_requant/shift_0[4]$_DFF_P_/SI

A shift link joins two flops that the tree builder put on different branches
in most cases. The branches differ by up to about 80 ps at FF, and a BUFx2 adds
about 9 ps, so each such link needs several buffers, and some need more than
the legalizer can place near the pin.

Once the tree is built, flow/scan_reorder.tcl puts the inner flops of each
chain in order of their leaf clock net. The leaf groups keep the order of
their mean position along the stitched chain, and each chain keeps its members
and its first and last flop, so the scan ports and the chain-end rules are
unchanged. A trial on a copy of run 09's placement at 4 threads gave the same
figures as the stage at 8 threads.

.. list-table:: Repair after the tree, run 09's placement
   :header-rows: 1

   * -
     - order by location (fac73d3)
     - order by leaf (88ad55b)
   * - shift links between leaves
     - 14,024
     - 2,729
   * - hold WNS at FF before repair
     - -90.0 ps
     - -80.1 ps
   * - hold buffers
     - over 11,450, stopped
     - 4,243 (run 08: 13,754)
   * - hold WNS at FF after repair
     - -43.1 ps, stopped
     - +3.1 ps
   * - setup WNS at SS after repair
     - not reached
     - +4.3 ps, TNS 0

``make scan-sim`` on the reordered database passed on all 16 chains (15 of
1,195 core_clk flops, one of 95 fab_clk flops, 353 s).

Clock tree
----------

.. list-table:: Run 09 after the tree, own script on 4_cts.odb (SS, nominal, placement estimate)
   :header-rows: 1

   * - clock
     - sinks
     - insertion
     - skew
   * - core_clk
     - 17,938 (15,003 behind gates, 9 SRAMs)
     - 334.4 to 478.0 ps
     - 143.6 ps (flops alone 128.4 ps)
   * - fab_clk
     - 97
     - 78.6 to 81.6 ps
     - 2.9 ps

Both core_clk limits (350 ps, 80 ps) are missed. The path to the latest
register (u_track_update/meta_word[5]) shows two causes::

   delaybuf_66_core_clk         BUFx12   94.7 ps   at 141.6, 24.0
   delaybuf_67_core_clk         BUFx12  120.9 ps   at 143.5, 47.8
   delaybuf_68_core_clk         BUFx12  145.1 ps   at 145.4, 71.6
   clkbuf_regs_0_core_clk       BUFx12  167.5 ps   at 147.2, 95.0
   clkbuf_0_core_clk_regs       BUFx12  192.6 ps   at 147.0, 94.2
   clkbuf_1_1_0_core_clk_regs   BUFx8   225.9 ps   at 182.1, 105.8
   clkbuf_2_3_0_core_clk_regs   BUFx8   260.0 ps   at 207.1, 84.2
   clkbuf_2_3_1_core_clk_regs   BUFx8   298.0 ps   at 190.4, 113.4
   clkbuf_3_7_0_core_clk_regs   BUFx8   368.1 ps   at 216.0, 118.8
   clkbuf_5_28_0_core_clk_regs  BUFx8   439.7 ps   at 197.3, 106.1
   clkbuf_leaf_138_core_clk_regs BUFx12 477.5 ps   at 206.4, 82.6

* The tree builder takes the 339 clock-gate inputs as macro sinks and builds
  the 2,926 ungated registers as a tree of their own. It then pads the register
  tree to the later gate tree, here with three buffers on the trunk from the
  south clock port, so the register root is reached only at 192.6 ps.
* Below the root the branches bend round u_meta_ram (x 201 um, y 95 um), so
  three stages drive wires of 30 to 50 um and take 38 to 72 ps each.

No change was made to the tree in this run.

Global route
------------

No overflow after the extra iterations, 21.51% of the resources used,
1,101,646 um of wire (run 08: 1,049,415 um with 9,500 more hold buffers; the
order by leaf makes some shift links longer), no antenna violation.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)
   M2       1155719   441065     38.16%
   M3       1551550   484988     31.26%
   M4       1189612   344690     28.97%
   M5       1286818   112228      8.72%
   M6        949581   128359     13.52%
   M7        959732    14422      1.50%

.. figure:: grt_run09.png

   Placement after global routing (make layout-png on 5_1_grt.odb): macros
   grey, track_assoc red, conv_engine blue, csr teal, track_update orange,
   exit_classify yellow, patch_ingress green, result_chain purple.

The standard cells sit at the placement density of 0.62 in a few large blocks,
track_assoc densest, while the channels between the north SRAMs stay nearly
empty.

Detailed route
--------------

The first detailed routing ran with the stock 64 iterations. Pin access took
10 minutes, and the first iteration 84 minutes at 8 threads, with a peak of
42.4 GB of the machine's 47 GB. It left 52,050 violations, most of them on M2::

   Viol/Layer       M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl         0      0      0      0      0    648      0    493      0
   EOL               0      0   2366      0    572      0    406      0     73
   Metal Spacing   142      0   1228      0   3000      0   1342      0    370
   Recheck          37      0   8747      0   5509      0   1302      0    321
   Short             0      2   4304    186   1314     35   1118     36    250
   eolKeepOut        0      0  13149      0   2024      0   2145      0    436

At that pace the iterations that follow would not have ended in the time
set for the run, and the router cannot save its state, so it was stopped at
the start of the second iteration.

The stage was started again from 5_1_grt.odb with
``DETAILED_ROUTE_END_ITERATION=1`` on the command line, to reach a routed
database with its violations left in. The first iteration repeated exactly
(52,050 violations, peak 42.4 GB, 84 minutes). The router then began a second
iteration, since ``-droute_end_iter 1`` ends after iteration 1 and not after
the first one, and that iteration did not end in the time set either. It
had reached 30% in 32 minutes, with 39,926 violations and 42.9 GB::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 52050 violations.
       elapsed time = 00:27:03, memory = 42260.14 (MB).
       Completing 30% with 39926 violations.
       elapsed time = 00:32:06, memory = 42876.30 (MB).

There is still no routed database, no GDS and no sign-off run.

Not run or not checked
----------------------

* Detailed routing to the end, fill, GDS, the ECO stage (``make eco``),
  ``scripts/own_checks.sh`` on a final database and ``signoff run``.
* The clock tree limits were not worked on.
* The order by leaf makes some shift links longer. The flow times its own
  constraints only, and shift mode was not timed on the new order.

Next
----

* The first iteration alone takes 84 minutes at 8 threads, and more threads
  do not fit in memory, so the first iterations must leave far fewer
  violations. The violations lie mostly on M2 (eolKeepOut, shorts, end of
  line), where the cell pins are reached, while global routing leaves M5 to M7
  nearly empty. A lower placement density, cell padding in detailed placement
  and a larger layer adjustment on M2 and M3 are to be tried, judged on the
  first iteration.
* The clock gates' tree and the register tree are to be balanced without the
  trunk padding, and the tree kept off u_meta_ram.
