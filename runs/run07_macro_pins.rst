Runs 07 and 08: SRAM pin access in detailed routing
===================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` on one fresh clone with
an empty HOME, at 8 threads. Neither reached GDS, so ``scripts/own_checks.sh``
and ``signoff run`` did not run in either.

Run 07
------

Run 07 started at commit ca670ea: both patch macros facing east into channels
of their own, every pin edge at least 1 um from the M5 straps
(flow/macros.tcl), and the six east-queue flops that hang on chain_out_ready
fixed beside that port (flow/chain_ends.tcl). Commit c4257e4 (flow/tree_trim.tcl,
sourced by flow/cts_post.tcl) was pulled into the clone before the clock-tree
stage began; no earlier stage reads either file.

.. list-table:: Run 07 by stage
   :header-rows: 1

   * - stage
     - figure
   * - placement with setup repair
     - WNS +41.6 ps, TNS 0 at SS, ideal clocks (run 06: -21.3 ps); chain ends:
       128 west, 65 east and 6 queue flops fixed
   * - clock tree
     - the tree trim took out 45 padding buffers (flow estimate with derates,
       362.3 to 475.2 ps before, 362.3 to 456.4 ps after); 224 of 338 clock
       gates ICGx5
   * - repair after the tree
     - setup WNS +4.8 ps; 5,442 hold buffers, hold WNS -29.9 ps at FF
       (RSZ-0064: repair held at -30.1 ps on the scan input of
       u_conv_engine/pixel_x[0] for over 5,000 iterations); 300 of the 301
       hold misses are scan inputs
   * - clock tree, nominal SS, placement estimate (own script on 4_cts.odb)
     - core_clk registers 343.4 to 469.9 ps, skew 126.5 ps, mean 397.2 ps
       (run 06: 290.1 to 403.4 ps)
   * - global route
     - no overflow after 9 extra iterations, 1,057,578 um, no antenna violation
   * - detailed route
     - DRT-0255 on 22 nets at the pin edges of u_patch_ram1 and
       u_weight_ram0 in the first pass; stopped at 20% (30.8 GB)

The core_clk tree came out about 55 ps later than run 06's. Its latest
registers hang on the ungated core_clk_regs tree, whose trunk runs from the
clock port at the south centre through three padding buffers to the middle of
the core (165 ps) and then through seven levels with wires of up to 50 um.
The cause of the difference to run 06 was not found.

Cause of DRT-0255
^^^^^^^^^^^^^^^^^

No strap stood near the failing pin edges, so the straps were not the cause
(or not the only one). The router's pin access report of run 07 read::

   #macroGenAp            = 21267
   #macroValidPlanarAp    = 0
   #macroValidViaAp       = 3093

so no SRAM pin had a planar access point. The pins' centres lie at 12 nm
across a 48 nm period from each macro's origin, the M4 tracks at 12 + 48k nm,
and the north band stood at y = 111.510 um, 6 nm off the tracks. Every pin was
then reached by a via from M5 alone. In runs 06 and 07 the four macros that
failed had an M5 track crossing their pins. Of the seven macros that did not
fail in run 07, six had none and u_sum_ram0 had one; run 06's u_patch_ram1 had
one too and did not fail. The track crossing is therefore a correlation seen
on these runs, not a proven cause; the missing planar access is the cause the
router's report shows.

Commit ab67c2c reads the M4 and M5 track patterns in flow/macros.tcl, steps
each macro by rows until its pins' centres lie on M4 tracks, and by sites
until no M5 track crosses a pin.

Run 08
------

Run 08 is run 07's clone pulled to ab67c2c, with the results from macro
placement on removed; synthesis and the first floorplan step were kept, since
none of their inputs changed.

.. list-table:: Run 08 by stage
   :header-rows: 1

   * - stage
     - figure
   * - placement with setup repair
     - WNS +45.9 ps, TNS 0 at SS, ideal clocks
   * - clock tree
     - the tree trim took out 33 padding buffers (383.6 to 463.3 ps before,
       460.1 ps after, flow estimate with derates); SRAM clock taps within
       2.5 to 33.2 ps of target except u_patch_ram0 (79.7 ps) and
       u_patch_ram1 (53.2 ps)
   * - repair after the tree
     - setup WNS +3.0 ps; 13,754 hold buffers, hold WNS -35.5 ps at FF
       (RSZ-0064 again); 137,983 cells, 18,887.4 um2, SLVT 14.7%
   * - global route
     - no overflow, 20.37% used, 1,049,415 um, no antenna violation
   * - detailed route, pin access
     - all 3,347 macro access points planar and valid, none by via
   * - detailed route, first pass
     - no DRT-0255; 46,521 violations after 63 minutes (42.4 GB peak)
   * - detailed route, first repair pass
     - 34,992 violations at 30% after 26 minutes (44.0 GB); stopped there,
       since it could not end within the session

Run 08's placed database then failed check-floorplan (channels): the south
macros, stepped down onto the tracks, left 1.5 and 2.0 um strips of rows
under the north band, and the check counted edge gaps smaller than the halo
as strips. Commit 7c71101 steps the south band up instead (the halos of the
two bands then overlap and no rows lie between) and mends the check. The
floorplan of 7c71101 was checked for track alignment on run 08's first
floorplan step (all nine macros aligned). A dry run of .ci/run (make test) on
a fresh clone of 7c71101 with an empty HOME placed it: WNS +48.2 ps, TNS 0 at
SS with ideal clocks, and check-floorplan, its fault case, the flow checks and
signoff --early passed. It has not been routed.

Not done
--------

Detailed routing to the end, fill, GDS, the ECO stage (make eco), the
project's own checks on the layout and every sign-off check of the layout.
The detailed router used 42 to 44 GB of the machine's 47 GB at 8 threads.
