Design review
=============

Each finding below was found by reading the plan against the requirements,
and came with a failing case. R1 to R12 changed the plan before the RTL was
written. R13 to R17 were found in a second reading of the plan once the RTL
existed, and were settled in the RTL, the reference model and the
specification. The last column names the test or run of this project that
covers the finding. A finding whose cover has not yet run says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 22 6 24 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With chain_out_ready registered, B drops chain_in_ready at edge t while
       A still acts on the ready it registered at t-1 and advances, so B never
       takes record R1, and R2 is taken twice when ready rises.
     - high
     - Every output comes from a flop. chain_out_ready acts directly on the
       load of the east output register, within the 300 ps left inside the
       block. No path runs from any port to any port.
     - bench run ``test=chain`` (random chain_out_ready with passing and local
       records, each delivered once and in order); placed timing of the
       chain_out_ready paths in runs 01 to 03, which led to the east queue of
       the result chain
   * - R2
     - With the AHB inputs registered before decode, an address phase sampled
       at edge 1 cannot affect hreadyout in the next cycle, so a read
       completes with stale data or IDLE gets a wait state.
     - high
     - ahb_hsel, ahb_htrans[1] and ahb_hready are decoded into the D inputs of
       the ahb_hreadyout and ahb_hresp flops.
     - bench run ``test=ahb`` (zero-wait IDLE, back-to-back reads and writes,
       two-cycle ERROR, first access after the fab reset)
   * - R3
     - The frame-end packet of frame F fails its CRC. No sweep runs, each blob
       of F+1 finds its track claimed and opens a second track, and each
       object exits twice.
     - high
     - A packet whose frame number differs from the current one inserts a
       frame end first. The test is an inequality, so a wrap does no harm. The
       event is counted in FRAME_GAPS.
     - bench run ``test=frames`` (corrupted and lost frame-end packets, frame
       number wrap, one record per object, FRAME_GAPS read back)
   * - R4
     - An object in view for 100 frames wraps the 6-bit count n to 36, or n
       saturates at 63 while the sums hold 100 embeddings, so the mean is 1.6
       to 2.8 times too large.
     - high
     - Once n reaches 63 no further embedding is added and n holds.
     - bench run ``test=saturate`` (a track held for 65 frames, with a later
       patch that would change the record if it were added)
   * - R5
     - The AHB request rises at 0 ns and core_rst_n is low from 0.5 to 1.5 ns.
       The core samples the still-high request after its reset and writes,
       while the fab side answers ERROR, so a retry writes twice.
     - high
     - After its reset each side ignores the other's flag until it has seen
       it low. An access answered with ERROR has had no effect. Each reset has
       a minimum length in the specification.
     - bench run ``test=reset_ahb`` (core reset alone, fab reset alone and all
       three together at minimum length, at 44 offsets across a crossing
       write, register state checked after each)
   * - R6
     - Head scores pass through ReLU and INT8 saturation. With every head
       accumulator negative each score is 0 and argmax returns class 0. Two
       large scores saturate to 127 and the lower index wins.
     - medium
     - argmax runs on the INT32 accumulators, the lowest index on ties. Only
       the winner is requantized, without ReLU. R13 later replaced this with
       the argmax of the requantized values.
     - bench run ``test=head`` (negative and large logits, against the model)
   * - R7
     - Records carry no instance identity. Instances 1 and 4 both exit track 5
       in frame 1000 and the sorter cannot tell the records apart.
     - medium
     - A 3-bit camera index register is placed in every record.
     - bench run ``test=head`` (camera index set over AHB, seen in records)
   * - R8
     - Instance 3 resets its core while its skid buffers hold records of
       instances 1 and 2, and they are cleared.
     - medium
     - result_chain has its own reset, chain_rst_n, which the chip drives for
       all instances together. A core reset stops only local records.
     - bench run ``test=reset`` (core reset alone in mid-traffic with passing
       records, none lost; chain reset alone; ready and valid low in reset; a
       transfer offered in the first cycle after each reset); the reset tests
       are listed in the interface specification (Reset tests)
   * - R9
     - The north band leaves the MAC array about 52 um, which is 70 to 80%
       full once hold buffers are added.
     - medium
     - u_act_ram1 moves to the south band. A channel is 10 um of rows clear of
       the halos. The MAC slot is about 68 um, near 50% full.
     - run 01: a MAC slot of 123.7 um between the weight macros (113.7 um of
       rows) on the core sized from the synthesized area; legalization moved
       cells 0.3 um on average
   * - R10
     - The weight read pins cover only the lowest 37 um of each macro. Spread
       over 84 um, lane 31 is 45 um from its byte, and one cycle would hold a
       derated 240 ps read, the select and the multiply-accumulate, about
       1,040 ps against 915.
     - medium
     - The weight word is registered beside each macro's read pins and reaches
       the lanes one cycle later. Lanes lie at a 2.6 um pitch.
     - runs 01 to 03: every path outside result_chain met setup at SS after
       placement, the weight path included
   * - R11
     - LANES can only be 32. 24 lanes take 34,560 cycles a patch and 40 lanes
       do not fit the 256-bit word. About 3,000 scan and up to 7,900 SRAM hold
       buffers are missing from the size estimate.
     - medium
     - LANES is fixed at 32 with its reason in the specification. The size
       table carries the hold buffers. The SRAMs are clocked early to meet
       most of their hold.
     - first synthesis cell count (run 01, 128,863) and placed counts in the run
       table; workload run ``test=workload`` prints FIGURE patch_cycles
   * - R12
     - The block uses the whole IR allowance while the chip grid drops 1.3 to
       2.7% on top of it.
     - low
     - No change. The requirements give the block 3% per rail below its pins.
       The analysis feeds the grid only at the assumed M8 crossing points, and
       the integration notes state that assumption and leave the chip grid's
       drop to the chip.
     - signoff check ir with power.sources at the assumed crossings (not yet
       run: it needs the routed block)
   * - R13
     - Each class has its own requantization scale and shift, so the raw head
       accumulators are in different units. Class 2 with acc 5,000, scale 1
       and shift 8 gives 20, class 9 with acc 4,000, scale 4 and shift 8 gives
       63, yet the argmax of the accumulators returns class 2 with a score of
       20.
     - medium
     - All 16 accumulators are requantized to the rounded value r[k] before
       the clamp. The class is the argmax of r[k], the lowest index on ties,
       and the score is r[class] clamped to INT8. requant hands out r as a
       48-bit value, and the head takes no extra cycles because the 16 values
       stream through it while the lanes drain.
     - bench run ``test=exit_class,exit_once,frames_lost,weight_reset``, case ``exit_class``
   * - R14
     - An object is still in view after it passes EXIT_Y. Its track exits and
       is freed, its next blob finds no track and opens one, and that track
       exits at its first sweep, so the object is reported once every frame
       until it leaves the view.
     - high
     - The exit test is a crossing, py < EXIT_Y <= py', of a slot that was
       live before the sweep. A new per-slot flag, reported, blocks further
       records, and the slot stays live until its third miss. The flag is
       cleared when the slot is reserved again.
     - bench run ``test=exit_class,exit_once,frames_lost,weight_reset``, case ``exit_once``
   * - R15
     - The reset synchronizer output falls between clock edges and reaches
       the synchronous resets through a tree. A queue write pointer sees the
       reset at one edge and its read pointer one edge later, so the read
       pointer moves once more and, after the release, result_chain forwards
       a stale record.
     - high
     - Each synchronizer output passes two plain scan flops of its clock
       before any synchronous use, so every flop of a domain enters reset at
       the same edge. The test-mode bypass stays at the output. A domain is in
       reset from two edges after its pin is first seen low until three edges
       after it is first seen high, and the minimum length stays 4 cycles.
     - structural check ``reset_align``
   * - R16
     - The frame-end packet of frame 7 is lost and frame 8 is empty, so the
       next accepted packet is the frame-end packet of frame 8. Unless that
       packet inserts the frame end of frame 7, frames 7 and 8 share one
       sweep, and a track that missed both counts one miss.
     - medium
     - No change. patch_ingress and the model already insert a frame end for
       every accepted packet, frame-end packets included, whose number differs
       from the known current one, so frame-end 8 gives two sweeps, 7 then 8.
     - bench run ``test=exit_class,exit_once,frames_lost,weight_reset``, case ``frames_lost``
   * - R17
     - A core reset cuts a write of WDATA7 after the core has written the
       weight word. The acknowledge is lost and the access is answered with
       ERROR, although it had an effect.
     - low
     - No RTL change. The specification and the interface state that an
       access answered with ERROR has no effect except that such a write
       leaves its weight word undefined, and the host reloads the weights
       after every core reset.
     - bench run ``test=exit_class,exit_once,frames_lost,weight_reset``, case ``weight_reset``
