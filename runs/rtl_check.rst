RTL check: register arrays widened by synthesis
===============================================

The rtl check of run 10 (clean checkout of b71b003, final netlist) failed on
registers:

.. code-block:: text

   fail registers: 564 of 18024 registers' next states differ from the RTL
   note: 90 registers of the RTL have no partner: u_track_assoc.group_nearest[2][13], ...
   note: 500 registers of the final netlist have no partner: u_conv_engine.pool[0][11], ...

points.txt of that run lists the 564 as 432 ``differs`` and 132
``unmatched`` points, beside 87 ``undecided`` points and the 590 registers
without a partner. Equivalence between the synthesized and final netlists
passed, and so did gatesim on both. The design is right. Synthesis gave
some flops the names of other RTL elements, and the check trusted the names.

Cause
-----

The slang frontend infers a memory for every unpacked array. Where all elements
of an array are written on the same clock, Yosys merges the write ports of
neighbouring elements into wide ports (memory_share) and then widens the
memory (opt_mem_widen). memory_map numbers the flops by the wide word. The
memory list that synthesis wrote for run 10 (mem.json) shows the widened
arrays:

.. list-table:: Widened arrays in run 10's synthesis
   :header-rows: 1

   * - array in the RTL
     - elements
     - memory after synthesis
   * - u_track_assoc group[g].part_x, part_y
     - 8 x 14 bits
     - 2 x 56 bits
   * - u_track_assoc group[g].total_q
     - 8 x 15 bits
     - 2 x 60 bits
   * - u_track_assoc group_nearest
     - 8 x 15 bits
     - 2 x 60 bits
   * - u_conv_engine pool
     - 32 x 11 bits
     - 8 x 44 bits

So the netlist flop ``group[0].part_x[1][5]`` holds bit 5 of element 4, and
``group[0].part_x[0][14]`` holds bit 0 of element 1. The rtl check reads
the RTL without widening, and partners ``part_x[1][5]`` of the RTL (element 1)
with the netlist flop of the same name. The netlist bits of element 1
(``part_x[0][14]`` to ``[27]``) were left without a partner. In group_nearest
the netlist bits of elements 1 to 3 and 5 to 7 and the RTL elements 2 to 7 were
left without a partner.

Method
------

We took the points of run 10 and traced them in both designs with a
throwaway Yosys and Python script, which is not kept. It flattened the RTL
(arrays mapped one flop per element) and run 10's synthesized netlist, and
listed for each flop the registers and ports in the fan-in of its next state.
A netlist flop was taken to be a given RTL element when the two fan-ins agreed
once every netlist name had been mapped back from word and bit to element and
bit. In the widened arrays, netlist bit b of word w is bit (b mod width) of
element 4w + b / width, rounded down.

A control run of the rtl check alone on run 10's synthesized netlist
(1_synth.odb, before the scan swap) gave the same 564 differing registers and
the same 90 and 500 without a partner. The scan swap and the QN outputs of
DFFHQN and SDFH therefore play no part.

Causes
------

.. list-table:: Points of run 10 by cause
   :header-rows: 1

   * - cause
     - differs
     - unmatched
     - undecided
     - no partner
   * - partner of the same name holds another element of a widened word
     - 425
     - 11
     -
     -
   * - fan-in holds an element of a widened word
     - 7
     - 121
     -
     -
   * - netlist bits of a widened word with no RTL name
     -
     -
     -
     - 500 netlist
   * - RTL elements whose names the netlist lacks (group_nearest[2] to [7])
     -
     -
     -
     - 90 RTL
   * - 8 by 8 multiply of mac_lane (product)
     -
     -
     - 32
     -
   * - register held constant in another module (head_word, bit 7 of each byte)
     -
     -
     - 32
     -
   * - 128-bit masked parity of the CRC data term (term_q)
     -
     -
     - 16
     -
   * - saturated sum of four partial products (exit_classify head_in[254:248])
     -
     -
     - 7
     -

One traced example of each:

* Partner of the same name. The netlist ``u_track_assoc.group[0].part_x[1][5]``
  takes copy_x and ``slot[4].px`` in its fan-in, as RTL element 4 does. The RTL
  ``part_x[1][5]`` takes ``slot[1].px``.
* Fan-in. ``u_conv_engine.embed[32]`` is bit 4 of pool element 4 in both
  designs. In the netlist that flop is named ``pool[1][4]``, which the check
  partners with RTL element 1.
* No partner. ``u_conv_engine.pool[0][11]`` of the netlist is element 1, bit 0,
  and no RTL register has that name.
* Multiply. ``g_lane[0].u_lane.product[11]`` depends on the 16 bits of weight
  and operand, and ABC restructured the multiplier. The multiply points vary
  between runs (78 undecided in the control against 87).
* Constant register. The RTL ``head_word[7]`` takes ``u_exit_classify.head_in[7]``
  on a load. That register is 0 once 32 bytes have been shifted in, because
  head_byte never exceeds 127, and synthesis removed it. Since conv_engine is
  synthesized apart, its own flop stays and sees a tied-low port. The two
  agree only after the first 32 bytes, which a proof of one step cannot see.
* Parity. ``u_patch_ingress.term_q[0]`` is the parity of 53 bits of beat_data_q.
* Sum. ``u_exit_classify.head_in[248]`` depends on 76 bits of the four partial
  products.

Merging explains none of the points. Synthesis merged three registers of
u_requant with equal ones: value_0[0] and triple_0[0] into minus_0[0] (all
bit 0 of in_value), and value_0[31] into triple_0[33] (the sign). Run 10 also
holds four clones that memory_dff made from read addresses (``u_csr._11820_``
to ``_11822_`` copy word_q[2:0], ``u_result_chain._4007_`` copies
read_slot_q). Four bits of ``u_requant.nibble_1`` lost their names, and 98 RTL
registers were removed as constant or unread, 64 of them bit 7 of embed and
head_in, which is always 0. The check partnered or accepted all of these, and
none is in points.txt.

Fix
---

The arrays are mapped to flops one element at a time before synthesis starts,
with a script in SYNTH_CANONICALIZE_TCL, so that memory_share and
opt_mem_widen never see them. The change is in flow/config.mk, under
SYNTHESIS, after ABC_CLOCK_PERIOD_IN_PS:

.. code-block:: make

   # Register arrays are mapped to flops per element before synthesis, so that
   # each flop keeps the name of its RTL element for the rtl check.
   export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_arrays.tcl

and the new flow/synth_arrays.tcl:

.. code-block:: tcl

   # REGISTER ARRAYS
   # Arrays are mapped one flop per element before synthesis. As memories,
   # elements written on the same clock are merged into wide words, and the
   # flops are then named by word (group[0].part_x[1] held element 4).
   # proc is Tcl's own command here, so the pass is called through yosys.
   yosys proc
   memory_collect
   memory_map
   opt_clean

It was tested by a synthesis with this change at 4 threads (4 min 25 s)
and the rtl check alone on its 1_synth.odb, through a copy of
signoff/cromarty_mtc.toml whose [files] point at that netlist:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 310 s
         fail pending/*: nothing fails under the pending row cromarty_mtc:rtl: remove the row
         note: not a full proof: 48 of 55805 compare points rest on 20000 random cycles

.. list-table:: rtl check before and after
   :header-rows: 1

   * -
     - run 10, final
     - control, run 10 synthesized
     - array trial, synthesized
   * - registers differing
     - 564 of 18,024
     - 564 of 18,024
     - 0 (18,061 of 18,109 proved)
   * - undecided
     - 87
     - 78
     - 48 (head_word 32, term_q 16)
   * - without a partner (RTL, netlist)
     - 90, 500
     - 90, 500
     - 0, 0
   * - random runs
     - not reported
     - not reported
     - 0 differences in 64 runs of 20,000 cycles
   * - check time
     - 2,594 s
     - 377 s
     - 310 s

.. list-table:: Synthesis before and after
   :header-rows: 1

   * -
     - run 10
     - array trial
   * - standard cells
     - 124,114
     - 124,613
   * - flops
     - 18,026
     - 18,022
   * - standard-cell area
     - 16,086.6 um2
     - 16,119.5 um2
   * - SLVT share of cells
     - 18.4%
     - 18.7%

The four flops fewer are the read-address clones, which memory_dff no longer
makes. Synthesis now warns that 16 bits of the read mux of u_csr's counter_q
are undriven. counter_q has seven words, and the mux of the eighth is tied low.
The read is guarded by the word range, and the check found no register or
output that differs. The six undriven bits that run 10 reported in u_track_assoc are gone.

The 32 head_word points also go when Yosys optimizes across the hierarchy
(SYNTH_OPT_HIER = 1 with the same script). That trial left 16 undecided
points (term_q), with 17,990 flops, 124,881 cells and 20.9% SLVT. It also
removed the reset gates of the three sync_2ff instances whose rst_n is tied
high, which changes the synchronizer structure that crossings judges.
Crossings was not run on it, so it is not proposed.

Not checked
-----------

The trials ran synthesis and the rtl check only. equiv, gatesim, structure,
crossings, timing and the layout were not run on the new netlist. The check
was run on the synthesized database and not on a routed one. The pending row
cromarty_mtc:rtl stays until a whole run with the change passes. The
48 undecided points rest on the random runs.
