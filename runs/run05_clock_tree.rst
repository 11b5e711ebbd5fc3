Run 05: first clock tree and global route
=========================================

Run 05 took the run-03 placement (the RTL before the head, exit and reset
changes) through the clock tree and into global routing, to try the tree
hooks before the frozen RTL reached them. It decided the tree set-up, the
SRAM taps, the reach of legalization after global routing and the setup
exception on the scan inputs. Figures are at SS with clock wires estimated on
M5, read by scripts/clock_tree_check.tcl and the CTS log.

Clock tree
----------

The first tree put the 338 clock gates on a tree of their own and padded the
register tree with four delay buffers to match it. The clock port carried the
SDC's BUFx2 driving cell, which alone gave 57 to 71 ps and a 137 ps slew at
the root:

.. code-block:: text

   2   20.8  137.3   57.0   57.0 ^ core_clk (in)
   1    4.6   22.6   39.1   96.1 ^ delaybuf_72_core_clk/Y (BUFx12_ASAP7_75t_SL)
   ...
   5    7.5   19.5   53.2  447.1 ^ clkbuf_leaf_209_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)

The clock ports were then left without a driving cell. That was reversed
after run 06, because the port limits give every input a BUFx2 driver and
sign-off's sdc check failed without it. The insertion delay is measured from
the pin, after the driver. The gates were made SLVT
(ICGx5 for compact groups, ICGx2 otherwise). A trial (run 05b) that also left
the 220 compact gated groups without a tree of their own changed nothing:

.. list-table:: core_clk at SS after the tree
   :header-rows: 1

   * - figure
     - first tree
     - clock ports undriven, SLVT gates
     - also compact groups untreed (05b)
   * - mean register arrival (ps)
     - 407
     - 337
     - 336
   * - insertion, latest sink (ps)
     - 439
     - 394
     - 397
   * - skew, all sinks (ps)
     - 74 (flops only)
     - 123
     - 128

Both figures miss their targets (350 ps and 80 ps). The latest sinks are
gated groups (track_assoc slots, mac_lane accumulators) and the earliest are
flops of other lanes and the SRAM pins. The tree builder balances the gates
as a separate tree and pads the rest, so the spread follows the gate
placement. This is listed as open.

SRAM taps
---------

flow/sram_taps.tcl hangs each SRAM clock pin on an ungated tree buffer. Seven
of the nine landed within 15 ps of their target (40 ps before the register
mean). The two patch SRAMs found no early buffer nearby and stayed 38 to 82
ps off, late. Of the 12,718 hold buffers the repair inserted after the tree,
22 drive SRAM pins directly; the rest sit on the scan shift paths (6,129 end
on SI pins, 4,538 feed other hold buffers).

Global route
------------

Global routing itself had no overflow (M2 36%, M3 32%, M4 28% used). The
first attempt stopped in legalization after repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire25803
   [ERROR DPL-0036] Detailed placement failed.

A buffer on a long net had been put above an SRAM, out of the legalizer's
default reach of 100 rows. flow/grt_pre.tcl widens the reach for the stage,
and the second attempt legalized. Its timing repair then spent 770 iterations
on -15.6 ps at the SI pin of a csr requantization register, a shift path
through hold buffers timed at 943 ps. The flow SDC now gives the SI pins the
shift period for setup, and run 05 was stopped there.

Not done in this run: detailed routing, extraction and every sign-off check.
