Runs
====

Each run is named by its number. The flow runs use flow/config.mk at 8
threads. Timing is at the slow corner with ideal clocks, scan flops, clock
gates, 5% OCV and the 28 ps setup uncertainty in. Hold is at the fast corner
before any clock tree, so it only shows where repair will be needed, except
where a row says after the tree.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard cell area (um2)
     - record
   * - 01
     - detailed placement
     - -108.8
     - -3,421.6
     - -13.7
     - 0.9407 routability congestion, met
     - not routed
     - 17,597 (131,002 cells)
     - run01_first_placement.rst
   * - 02
     - detailed placement with setup repair
     - -41.2
     - -346.6
     - -13.4
     - as run 01
     - not routed
     - 17,587 (130,849 cells)
     - run02_placement_repair.rst
   * - 03
     - detailed placement with setup repair, east queue in result_chain
     - -28.3
     - -82.2
     - -16.1
     - not read
     - not routed
     - 17,154 (125,256 cells)
     - run03_chain_credits.rst
   * - 04
     - clean checkout, make test, detailed placement
     - -44.5
     - -151.3
     - -15.2
     - not read
     - not routed
     - 17,153 (125,253 cells)
     - run04_clean_checkout.rst
   * - mutants 01
     - signoff lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants01.rst
   * - mutants 02
     - signoff lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - mutants02.rst
   * - 05
     - run-03 placement through the clock tree and global route (RTL before the freeze)
     - -65.4 after the tree
     - -311.9
     - -4.9 after the tree
     - none at global route
     - not routed
     - 135,728 cells after the tree
     - run05_clock_tree.rst
   * - 06
     - frozen RTL, clean checkout, through global route; detailed route stops at DRT-0255
     - -21.3 placed, -60.0 after the tree
     - -61.2 placed, -301.5 after the tree
     - +1.0 after the tree
     - none (20.6% used)
     - not reached
     - 18,871 (137,513 cells) after the tree
     - run06_frozen_rtl.rst
   * - 07
     - patch macros in channels of their own, queue flops by chain_out_ready, tree trim; detailed route stops at DRT-0255
     - +41.6 placed, +4.8 after the tree
     - 0 placed, 0 after the tree
     - -29.9 after the tree
     - none (9 extra iterations)
     - not reached
     - 5,442 hold buffers after the tree
     - run07_macro_pins.rst
   * - 08
     - SRAM pins on the M4 tracks; detailed route stopped in its first repair pass for time
     - +45.9 placed, +3.0 after the tree
     - 0 placed, 0 after the tree
     - -35.5 after the tree
     - none (20.37% used)
     - 46,521 after the first pass, 34,992 at 30% of the second
     - 18,887.4 (137,983 cells) after the tree
     - run07_macro_pins.rst
   * - CI 7c71101
     - make test on a fresh clone: south band stepped up onto the tracks, placement
     - +48.2
     - 0
     -
     - not read
     - not routed
     -
     - run07_macro_pins.rst
   * - mutants 03
     - signoff lock, design, bench, coverage, mutants on the frozen RTL
     -
     -
     -
     -
     -
     -
     - mutants03.rst
   * - 09
     - scan chains ordered by leaf clock net after the tree; detailed route stopped in its second iteration for time
     - +37.7 placed, +4.3 after the tree
     - 0 placed, 0 after the tree
     - +3.1 after the tree (4,243 hold buffers)
     - none (21.51% used)
     - 52,050 after the first iteration
     - 18,198.9 (128,525 cells) after the tree
     - run09_scan_order.rst
   * - bench short
     - signoff lock, design, bench, coverage, mutants on a3f5c73, with shorter bench cases
     -
     -
     -
     -
     -
     -
     - bench_short.rst
   * - 10
     - whole sign-off run from a clean checkout; routing stopped after iteration 0
     - +23.1 placed, +1.9 after the tree, -220.8 at sign-off
     - 0 placed, -10,340 at sign-off
     - +4.6 after the tree (2,579 hold buffers), -128.1 at sign-off
     - none (second round)
     - 37,671 after iteration 0; signoff drc 621 on 120 of 600 windows
     - 18,249.2 (129,044 cells) final
     - run10_first_signoff.rst
   * - 10 trial
     - run 10's placement with clock gates split and the rule off behind gates, routed to iteration 0; ECO repair
     - -27.2 at sign-off (slack check alone), +2.8 after ECO repair
     - -172 at sign-off
     - -25.7 at FF, sign-off (slack check alone)
     - none (4 extra rounds)
     - 33,624 after iteration 0
     - 18,335.9 (128,828 cells) final
     - run10_first_signoff.rst
   * - mutants 04
     - signoff bench, coverage, mutants on c442e92 with the reset tests completed
     -
     -
     -
     -
     -
     -
     - mutants04.rst
   * - 11
     - whole run from a clean checkout of 6d28d1a, routed to the end; ECO routing stopped, sign-off on the flow's layout
     - +46.6 placed, +2.5 after the tree, +1.1 after global-route repair, -3.4 at sign-off
     - 0 placed, -3.4 at sign-off
     - +7.0 after the tree (3,383 hold buffers), +6.6 after global-route repair, -4.5 at sign-off (3 endpoints)
     - none (1,183,871 um)
     - 0 after 7 iterations (62 min); signoff drc and lvs pass
     - 18,433.9 (129,817 cells) final
     - run11_routed_signoff.rst
   * - 11 tree trial
     - run 11's placement with the designed clock trunk, through global-route repair
     - +1.5 after the tree, +1.7 after global-route repair
     - 0
     - +0.8 after the tree (2,187 hold buffers), +3.4 after global-route repair
     - none
     - 86 after 12 iterations, stopped for time (two earlier attempts stopped by the kernel for memory)
     -
     - run11_routed_signoff.rst
   * - 12
     - whole run from a clean checkout of aa72264 with the designed clock trunk; ECO made no swap and stopped on a missing SDC, sign-off on the flow's layout
     - +44.0 placed, +2.1 after the tree, +3.5 after global-route repair, +7.7 at sign-off
     - 0
     - +0.4 after the tree (2,377 hold buffers), +12.8 after global-route repair, +4.5 at sign-off (FF)
     - none (1,175,568 um)
     - 0 after 7 iterations (64 min, peak 38.1 GB); signoff lvs passes
     - 18,373.2 (129,408 cells) final
     - run12_designed_tree.rst
   * - 13
     - whole run from a clean checkout of e226e9a with the SRAM clock lead at 25 ps; ECO swapped 1 driver, sign-off on the ECO's layout
     - +44.0 placed, +2.7 after the tree, +10.9 after global-route repair, +17.7 at sign-off
     - 0
     - +1.3 after the tree (2,852 hold buffers), +7.2 after global-route repair, +3.7 at sign-off (FF)
     - none (1,177,939 um)
     - 0 after 7 iterations (67 min, peak 39.0 GB); signoff routing, drc and lvs fail on the ECO's layout, whose patches its extraction dropped
     - 18,430.7 (130,205 cells) final
     - run13_skew_slew.rst
   * - 14
     - whole run from a clean checkout of 67af87c, stopped during its global route once its tree showed run 13's requant leaf net again; replaced by run 15
     - +44.0 placed, +3.2 after the tree
     - 0
     - +1.3 after the tree (2,835 hold buffers)
     -
     -
     -
     - run15_eco_route.rst
   * - 15
     - whole run from a clean checkout of 2b74e1b; ECO moved one clock pin to a copy of its leaf driver, added 5 hold buffers and routed the block again; sign-off on the ECO's layout
     - +44.0 placed, +3.2 after the tree, +12.2 after global-route repair, +4.6 at sign-off
     - 0
     - +1.3 after the tree (2,835 hold buffers), +8.9 after global-route repair (1,625 hold buffers), +4.9 at sign-off (FF)
     - none (1,179,404 um)
     - 0 after 7 iterations (71 min, peak 39.0 GB), ECO route 0 after 7 (60 min); signoff routing, drc and lvs pass
     - 18,382.6 (129,914 cells) final
     - run15_eco_route.rst
   * - 16
     - whole run from a clean checkout of bbfb850 (power on the convolution window, M7 straps at 5.4 um); its ECO read hold +0.1 ps, split one net and routed again, and sign-off read hold -0.9 ps; the ECO of 79f8ebc (hold to +5 ps, setup to +10 ps) then ran on the same base layout, and sign-off passed on its layout
     - +47.7 placed, +3.4 after the tree, +4.9 after global-route repair, +4.6 at the first ECO's sign-off, +17.4 at sign-off
     - 0
     - +7.4 after the tree (2,751 hold buffers), +4.1 after global-route repair (1,563 hold buffers), -0.9 at the first ECO's sign-off, +3.6 at sign-off (FF)
     - none (1,177,022 um)
     - 0 after 7 iterations (61 min, peak 38.2 GB), second ECO route 0 after 7 (46 min); signoff routing, drc and lvs pass
     - 18,383.2 (129,842 cells) final
     - run16_window_grid_hold.rst
   * - 17
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1e8b6c7, in one recipe with no step by hand: flow, timing ECO (3 slew swaps, 2 load splits, 27 hold buffers, new route of the whole block), own checks and sign-off; SIGNOFF PASS, 27 checks
     - +47.7 placed, +3.4 after the tree, +4.9 after global-route repair, +4.5 at sign-off
     - 0
     - +7.4 after the tree (2,751 hold buffers), +4.1 after global-route repair (1,561 hold buffers), +4.7 at sign-off (FF)
     - none (1,177,016 um)
     - 0 after 7 iterations (55 min, peak 38.2 GB), ECO route 0 after 7 (55 min); signoff routing, drc and lvs pass
     - 18,383.6 (129,847 cells) final
     - run17_clean_signoff.rst
