Cromarty-MTC specification
==========================

Cromarty-MTC classifies the tracked objects of one area-scan camera on the belt
sorter. It takes blob descriptors and 32x32x3 INT8 patches on a 128-bit stream,
drops patches whose CRC-16 fails, associates each blob with one of up to 64
tracks, runs a three-layer convolution on a 32-lane INT8 MAC engine to get a
32-byte embedding, sums the embeddings of each track, and classifies a track
when it crosses the exit line. Each result is a 64-bit record that joins a
chain running through six abutted instances.

The block is hardened flat as one ASAP7 macro, ``cromarty_mtc``, with nine
SRAM macros. The port and register view is in the interface specification
(doc/interface.rst). This document gives the function, the formats, the
clocking and the floorplan.

Data flow
---------

A packet passes the following stages in order.

#. ``patch_ingress`` frames the packet, checks its CRC and length and writes
   its 192 patch beats into the free half of the patch ping-pong
   (``u_patch_ram0``, ``u_patch_ram1``).
#. An accepted blob is associated by ``track_assoc`` against the 64 tracks.
   It either claims a live track or reserves a free slot.
#. ``conv_engine`` runs layers L1 to L3 on the patch and pools the result to a
   32-byte embedding.
#. ``track_update`` adds the embedding into the sums of the blob's track.
#. At the end of each frame ``track_update`` sweeps all 64 tracks, and
   ``exit_classify`` scales the sums of each exiting track by 1/n, runs the
   head on ``conv_engine`` and queues a record.
#. ``result_chain`` merges the local records into the chain, passing records
   first.

``ahb_slave`` and ``csr`` hold the weights, the requantization parameters, the
thresholds and the counters.

Stream packets
--------------

The stream carries one packet after another. ``patch_last`` marks the last beat
(the trailer) of each packet. A beat is transferred when ``patch_valid`` and
``patch_ready`` are both high at a rising edge of ``core_clk``.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - code
     - beats
     - content
   * - blob
     - 4'h1
     - 194
     - descriptor, 192 patch beats, trailer
   * - frame end
     - 4'h2
     - 2
     - descriptor, trailer

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - [127:124]
     - type
     - 4'h1 blob, 4'h2 frame end; other codes are errors
   * - [123:108]
     - frame
     - unsigned 16 bits, wraps
   * - [107:94]
     - centroid x
     - unsigned Q12.2 pixels
   * - [93:80]
     - centroid y
     - unsigned Q12.2 pixels
   * - [79:72]
     - box width
     - pixels, carried for the host and not used
   * - [71:64]
     - box height
     - pixels, carried for the host and not used
   * - [63:0]
     - reserved
     - ignored

Patch beats 1 to 192 carry the 3,072 bytes of the patch, row by row, with the
R, G and B bytes of each pixel interleaved. Byte k of the patch, for pixel
(row, col) and channel ch, is k = (row x 32 + col) x 3 + ch. It lies in beat
1 + k / 16 at bits [127 - 8 (k mod 16) -: 8], so the first byte is the most
significant. Patch bytes are signed INT8.

The trailer carries the CRC in bits [15:0]. Bits [127:16] are ignored.

CRC
^^^

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an
initial value of 0xFFFF, no reflection and no final XOR. It runs over every beat
before the trailer, bit 127 of each beat first. The ASCII string ``123456789``
gives 0x29B1. A packet passes when the CRC over its beats equals trailer bits
[15:0].

The 128-bit update follows "128-bit scrambling and CRC computations" (the
parallel derivation): the contribution of the data beat is reduced to 16 bits
in a pipeline stage of its own, and only the 16-bit state term stays in the
feedback loop, so the loop is one XOR level of the state and the registered
data term.

Framing errors
^^^^^^^^^^^^^^

A packet ends at its trailer. It is dropped when

* its CRC fails (``CRC_ERRORS`` counts it), or
* its type is not blob or frame end, or its length differs from its type's
  (``LENGTH_ERRORS`` counts it; a CRC failure of such a packet is not counted
  again).

A packet that runs past 194 beats without ``patch_last`` is consumed until its
trailer and then dropped as a length error. A dropped packet changes no track,
no frame number and no buffer content that is still in use.

Frames
^^^^^^

``patch_ingress`` keeps the current frame number and a flag that says whether
it is known. The flag is cleared by the core reset.

* An accepted packet whose frame number differs from the current one, while
  the current one is known, first inserts a frame end of the current frame.
  ``FRAME_GAPS`` counts it. The test is an inequality, so a wrap of the frame
  number does no harm and a lost frame-end packet cannot merge two frames.
* An accepted blob then sets the current frame number to its own.
* An accepted frame-end packet performs a frame end of its own frame and sets
  the current frame number to its frame number plus one (modulo 2^16).

The first rule applies to frame-end packets too. When the frame-end packet of
frame 7 is lost and frame 8 is empty, the frame-end packet of frame 8 finds 7
current and gives two sweeps, 7 and then 8.

Every frame end, sent or inserted, is one sweep and counts as one missed frame
for each live track that no blob claimed.

Ordering
^^^^^^^^

Accepted packets are processed in stream order. A frame end waits until every
earlier blob has been associated, convolved and summed. The sweep then runs,
and no later blob is associated until it ends. Every blob of a frame is
therefore associated before any track updates.

A packet may start only when a patch buffer is free. ``patch_ready`` is low
while the core domain is in reset (see Resets), and at a packet boundary while
``CTRL.run`` is low, while both buffers are held by earlier blobs, or while more
than two of the four entries of the event queue to ``track_update`` are in use.
A packet holds two entries of that queue from its first beat until its verdict,
three edges after its trailer, and then one for each event that it queued until
``track_update`` takes it. So ``patch_ready`` can fall for up to three cycles
after a trailer while earlier work waits, and stays low with both buffers free
while frame ends wait for their sweeps. Within a packet ``patch_ready`` stays
high. A frame-end packet also takes a buffer while it is received. It, and a
blob that fails its checks, frees the buffer at its verdict.

Association
-----------

Each track slot t (0 to 63) keeps in flops its predicted position (px, py),
its measured position for the current frame (mx, my), and the flags ``live``,
``reserved``, ``claimed`` and ``reported``. Positions are unsigned Q12.2.

A blob enters the blob register of ``track_assoc`` and is associated as
follows.

#. The candidates are the slots that are live and not claimed. A reported
   track is a candidate like any other, so an object that has been reported
   keeps its track and opens no new one.
#. The distance is d = \|bx - px\| + \|by - py\| (L1, 15 bits unsigned).
#. A candidate matches when d <= ``GATE``.
#. The matching candidate with the least d wins, the lowest index on ties.
#. The winner is claimed and takes (mx, my) = (bx, by).
#. With no match, the lowest slot that is neither live nor reserved is
   reserved, takes (mx, my) = (bx, by) and clears its ``reported`` flag. A
   reserved slot is not a candidate until the sweep makes it live, so no
   other blob of the frame can match it.
#. With no match and no free slot the blob is dropped. ``BLOBS_DROPPED``
   counts it, and its patch is not convolved.

The association pipeline has six stages:

.. list-table:: Association pipeline
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - blob accepted into the blob register
   * - 1
     - blob broadcast to register copies near the slot groups
   * - 2
     - \|dx\| and \|dy\| for all slots
   * - 3
     - sum, gate and candidate mask
   * - 4
     - minimum over each group of eight slots
   * - 5
     - minimum over the eight groups
   * - 6
     - claim or reservation written, result issued

``track_assoc`` accepts no blob until the claim of the previous one is
written, so the claim of a blob is visible to the next one within 6 cycles of
its acceptance. An assertion in ``track_assoc`` checks this bound in
simulation.

Track update
------------

Formats
^^^^^^^

.. list-table:: Track state
   :header-rows: 1

   * - field
     - where
     - format
   * - px, py, mx, my
     - flops in track_assoc
     - unsigned Q12.2, 14 bits
   * - live, reserved, claimed, reported
     - flops in track_assoc
     - 1 bit each
   * - vx, vy
     - u_meta_ram [27:18], [17:8]
     - signed Q7.2, 10 bits, pixels a frame
   * - n
     - u_meta_ram [7:2]
     - embeddings summed, 0 to 63
   * - misses
     - u_meta_ram [1:0]
     - consecutive missed frames
   * - S[0..15]
     - u_sum_ram0, S[j] at [16j+15:16j]
     - unsigned 16 bits, saturating
   * - S[16..31]
     - u_sum_ram1, S[16+j] at [16j+15:16j]
     - unsigned 16 bits, saturating

The memories are not cleared by reset. A slot's memory words are first written
when its reserving blob's embedding is summed, so no word is read before it has
been written.

Embedding sum
^^^^^^^^^^^^^

When the embedding e[0..31] of a blob is ready, its track's words are updated:

* for a reserving blob: S[j] = e[j], n = 1, vx = vy = 0, misses = 0;
* for a claiming blob with n < 63: S[j] = min(65535, S[j] + e[j]),
  n = n + 1;
* for a claiming blob with n = 63: nothing changes, so the mean rests on the
  first 63 embeddings.

Sweep
^^^^^

A frame end sweeps the slots in ascending order. With sat10 saturating to
[-512, 511], clamp14 clamping to [0, 16383] and >>> an arithmetic shift right:

* live and claimed: vx' = sat10(vx + ((mx - px) >>> 2)),
  px' = clamp14(mx + vx'), likewise for y; misses' = 0.
* live and not claimed: px' = clamp14(px + vx), py' = clamp14(py + vy);
  misses' = misses + 1.
* reserved: px' = mx, py' = my; the slot becomes live. Its velocity, n and
  misses were written with its embedding.
* neither live nor reserved: nothing.

A track exits when it crosses the exit line at this sweep, that is when the
slot was live before the step, ``reported`` is clear, and py < ``EXIT_Y`` <=
py', with py the position before the step and py' the position after it. An
exiting track is classified and its record is queued. The slot stays live and
sets ``reported``, which keeps the track from giving a second record for the
same object.

A slot that became live at this sweep has no earlier position and does not
exit at this sweep, so a track opened beyond the line never exits. A track
that moves up, or does not move, never exits, and with ``EXIT_Y`` = 0 no track
exits.

Independently of the exit test, a live slot with misses' = 3 is freed. A track
that crosses the line at the sweep of its third miss gives its record and is
freed at the same sweep.

Every slot's ``claimed`` and ``reserved`` flags are cleared by the sweep.
Records of one sweep leave in ascending slot order. A slot is freed only at a
sweep, after every embedding of its frame has been summed.

Convolution engine
------------------

Layers
^^^^^^

All layers are 3x3 with stride 2 and padding 1. Output pixel (oy, ox) of a
layer reads input pixel (2 oy + ky - 1, 2 ox + kx - 1) for ky and kx from 0 to
2, and a pixel outside the input reads as zero. The taps of an output pixel
are ordered t = (ky x 3 + kx) x Cin + ci.

.. list-table:: Layers
   :header-rows: 1

   * - layer
     - input
     - output
     - taps
     - weight words
     - requant channels
   * - L1
     - 32x32x3, patch buffer
     - 16x16x16, u_act_ram0
     - 27
     - 0 to 26
     - 0 to 15
   * - L2
     - 16x16x16, u_act_ram0
     - 8x8x32, u_act_ram1
     - 144
     - 27 to 170
     - 16 to 47
   * - L3
     - 8x8x32, u_act_ram1
     - 4x4x32, pooled to 32 bytes
     - 288
     - 171 to 458
     - 48 to 79
   * - head
     - 32 scaled sums
     - 16 class scores
     - 32
     - 459 to 490
     - 80 to 95

Weight word a holds the weight of tap a - base for each lane, lane j at bits
[8j+7:8j] as signed INT8. Words 0 to 255 lie in ``u_weight_ram0`` and words 256
to 511 in ``u_weight_ram1`` at a - 256. Lane j computes output channel j. In
L1, lanes 0 to 15 compute channels 0 to 15 of pixel (oy, 2q) and lanes 16 to
31 channels 0 to 15 of pixel (oy, 2q + 1), each half with its own bytes of the
word. The host writes the L1 words with both halves equal. In the head lanes 0
to 15 compute classes 0 to 15 and lanes 16 to 31 are unused.

Activation layouts:

* ``u_act_ram0`` word oy x 16 + ox holds the 16 channels of an L1 output
  pixel, channel c at [8c+7:8c].
* ``u_act_ram1`` word (oy x 8 + ox) x 4 + g holds channels 8g to 8g + 7 of an
  L2 output pixel, channel 8g + b at [8b+7:8b].

Arithmetic
^^^^^^^^^^

Each lane multiplies a signed INT8 weight by a signed INT8 activation and
accumulates in INT32, which cannot overflow at these sizes.

Requantization of an accumulator a for channel c takes the signed INT16 scale
``s`` and the shift ``h`` (0 to 31) of that channel:

* p = a x s, a 48-bit signed product;
* r = p when h = 0; otherwise r = (p + 2^(h-1)) >> h for p >= 0 and
  r = -((-p + 2^(h-1)) >> h) for p < 0, which rounds to nearest with ties away
  from zero;
* y = clamp(r, -128, 127);
* layers L1 to L3 then apply ReLU, y = max(y, 0). The head does not.

L3 outputs are averaged over the 16 pixels of each channel:
e[c] = (sum of the 16 values + 8) >> 4. Embedding bytes lie in 0 to 127.

Schedule and throughput
^^^^^^^^^^^^^^^^^^^^^^^

Each cycle the engine reads one weight word and broadcasts one activation byte
to all lanes (two in L1). The word is registered beside the read pins of its
macro and reaches the lanes one cycle later. At the end of each output pixel
the accumulators are copied to shadow registers and drained through requant,
one result a cycle, while the lanes start the next pixel.

.. list-table:: Cycles a patch at 32 lanes
   :header-rows: 1

   * - layer
     - bound by
     - cycles
   * - L1
     - requant, 128 pixel pairs x 32
     - 4,096
   * - L2
     - MAC, 64 pixels x 144
     - 9,216
   * - L3
     - MAC, 16 pixels x 288
     - 4,608
   * - total
     -
     - 17,920

The budget is 1.06e9 / (64 x 800) = 20,703 core cycles a patch. That leaves
2,783 cycles a patch for pipeline fill, layer changes, the sweep and head
runs. Without the two-pixel L1 the MAC cycles alone are 20,736, so it is
required.

LANES is 32. A 24-lane engine would take two passes over the 32-channel layers
(34,560 cycles a patch), and a 40-lane word does not fit the 256-bit weight
macros, so no other value of the accepted 24 to 40 serves this mapping.

Exit and head
-------------

For an exiting track with n embeddings the sums are scaled to the head input
h[j] = min(127, (S[j] x R[n] + 2^14) >> 15), where R[n] = floor((2^15 +
floor(n/2)) / n) for n from 1 to 63 is a constant table (R[1] = 32768).

The head computes acc[k] = sum over j of W[459 + j][lane k] x h[j] for the 16
classes. Each class has its own scale and shift, so the accumulators are
brought to one unit before they are compared. Each acc[k] is requantized with
channel 80 + k as in the arithmetic above up to the rounded value r[k], before
the clamp and without ReLU. The class is the index of the largest r[k] as a
signed integer, the lowest index on ties, and the score is clamp(r[class],
-128, 127), a signed INT8.

The accumulators lie between -520,192 and 516,128 (32 x -128 x 127 and
32 x 127 x 127), so \|r[k]\| is below 2^34. The engine compares r[k] as a
48-bit signed value, which holds the rounded product of any 32-bit
accumulator.

The 16 accumulators pass requant one a cycle in class order while the lanes
drain, and the comparison takes one stage after the last result.

Record
^^^^^^

.. list-table:: Result record
   :header-rows: 1

   * - bits
     - field
   * - [63:61]
     - camera index, ``CTRL.camera``
   * - [60:55]
     - track slot
   * - [54:51]
     - class
   * - [50:43]
     - score, signed INT8
   * - [42:31]
     - exit x, px'[13:2] (whole pixels)
   * - [30:19]
     - exit y, py'[13:2] (whole pixels)
   * - [18:3]
     - frame number of the frame that ended
   * - [2:0]
     - zero

Result chain
------------

The chain enters on the west edge and leaves on the east edge. A two-entry
skid buffer takes ``chain_in_*``, so ``chain_in_ready`` is a flop output. The
skid buffer passes records to a four-entry queue at the east edge on credits,
one credit for each free entry, returned a cycle after the entry is popped.
The east output register loads whenever it is empty or ``chain_out_ready`` is
high, so ``chain_out_ready`` acts on the register and the east queue directly
and no record is lost or repeated. It never has to cross the block, which is
about 290 um wide. A local record from the record queue enters the output
register in any cycle in which the output register and the east queue are
empty, so it can go ahead only of a passing record that is still in the skid
buffer. Passing records keep their order, and so do local records.

The record queue holds four records. While it is full the sweep waits.

Control
-------

Clocks
^^^^^^

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - drives
   * - core_clk
     - 943 ps (1.06 GHz), 10 ns in shift
     - datapath, all SRAMs, patch stream, result chain, control registers
   * - fab_clk
     - 2.5 ns (400 MHz), 10 ns in shift
     - ahb_slave and its half of the crossing

The clocks are asynchronous. The AHB crossing is the only path between them.
The crossing and its reset rules (see Resets and Crossing) hold for a fab_clk
period from one to four times the core_clk period: the link flag is then low
for at least 21 core_clk cycles around a core reset of minimum length, which
covers the three fab_clk cycles (four if the synchronizer resolves late) in
which the fab side sees it. The rated periods (a ratio of 2.65) and the shift
mode's equal periods lie within this range, and the block is used only within
it. At a longer fab_clk period the fab side can raise a request on a stale view
of the link flag that the core then takes after its reset.

Resets
^^^^^^

Each reset pin is active low. It clears the two flops of a synchronizer of its
clock asynchronously, and they release it two edges after the pin rises.
These two flops have an asynchronous clear and are the only non-scan flops.
Their output then passes two plain flops of the same clock before any
synchronous use. The synchronizer output falls between clock edges, and
without these stages two flops of one domain could enter reset one edge apart
(for example the write pointer of a queue cleared while its read pointer moves
once more). Every other flop takes its domain's synchronized reset
synchronously or has none. In test mode the pin itself takes the place of the
two plain flops' output, so a domain is in reset at every edge at which its
pin is low.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - core_rst_n
     - every core_clk unit but result_chain, and the core half of the crossing
     - 4 core_clk cycles
   * - chain_rst_n
     - result_chain
     - 4 core_clk cycles
   * - fab_rst_n
     - ahb_slave and the fab half of the crossing
     - 4 fab_clk cycles

Let E be the first rising edge of the clock at which the pin is low, and R the
first rising edge at which it is high again. The flops of the domain take
their reset values at every edge from E + 2 to R + 3, the domain is in reset
over that span, and a transfer may start in the cycle after R + 3. After edge
E + 2 and until the reset ends, patch_ready, chain_in_ready and
chain_out_valid are low in their domains, and ahb_hreadyout is high and
ahb_hresp low in the fab domain. A transfer into the domain taken at E, E + 1
or E + 2 is lost to the reset, while a record that leaves on chain_out at
those edges is delivered. A pin edge that comes close to a clock edge can be
seen one edge later.

* A core reset alone aborts the packet in progress, empties both patch
  buffers, clears every track and the record queue and returns every register
  to its reset value. Records already in the chain's skid buffer or output
  register are kept, and the chain keeps forwarding. Weight memory words are
  to be reloaded by the host after a core reset.
* A chain reset alone empties the skid buffer, the east queue and the output
  register, and the records in them are lost. Local records wait in the record
  queue.
* A fab reset alone ends the AHB transfer in progress without a response. A
  crossing request raised before it is either carried out once or not at all.

The minimum length is 4 cycles of the reset's clock, which holds the domain in
reset for at least 6 edges (E + 2 to R + 3, with R at E + 4 or later). One
edge of reset clears every flop that has a reset. The crossing needs no
longer reset, because the link flag stays low from E + 2 until at least 16
cycles after R + 3 (about 20 ns, or eight fab_clk cycles, at the minimum
length), which the fab side sees through its synchronizer in three fab_clk
cycles.

Crossing
^^^^^^^^

An AHB access crosses as a four-phase request and acknowledge, each flag
through a two-flop synchronizer. The fab side holds address, data and
direction until the request falls. The core side holds the read data and the
error flag until the acknowledge falls. A reset of either side drops that
side's flag. After its reset each side ignores the other's flag until it has
seen it low, so a request raised before a short core reset is never carried
out after it.

The core side also drives a link flag. It rises 16 core cycles after the core
reset ends, once the core has seen the request low. The wait lets a request
that the fab side raised on a stale link flag fall before the core can take
it, so such a request is answered with ERROR and never carried out. The link
flag rises at core edge R + 19, or later while the request is still seen high.
An access whose address phase is sampled from the third fab_clk edge after
that (the fourth if the synchronizer resolves late) is carried out; earlier
ones are answered with ERROR. While the link flag, seen through a
synchronizer, is low, the slave answers every access with ERROR and the access
has no effect.

An access answered with ERROR has no effect, with one exception. A core reset
can cut a write of WDATA7 after the core has written the weight word but
before the acknowledge reaches the fab side, and the access is then answered
with ERROR. The weight word that it addressed is then undefined. Every
register returns to its reset value in any case, and the weights must be
reloaded after any core reset, as stated under Resets.

Modes
^^^^^

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - both at speed
   * - shift
     - 1
     - 1
     - both at 10 ns

Capture runs on the functional clocks and is timed in func.

Scan
^^^^

Every flop but the two asynchronous-clear flops of each reset synchronizer is a
scan flop. There are sixteen chains. Chains 0 to 14 hold the core_clk flops,
balanced within 10%, and chain 15 holds the fab_clk flops, so no chain mixes
clocks and no lockup latch is needed. ``scan_in[i]`` and ``scan_out[i]`` are chain i. In the RTL the scan
outputs are tied low. Scan insertion replaces the flops and stitches the
chains by location after global placement.

Once the clock tree is built, the inner flops of each chain are put in order of
their leaf clock net, and the leaf groups keep the order of their mean position
along the stitched chain. Each chain keeps its members, its first flop and its
last flop. A shift link between two leaves can see the full skew between
branches at FF, about 80 ps, and needs hold buffers, while a link within one
leaf needs none. On run 09's placement the order by leaf cut the links between
leaves from 14,024 to 2,729.

Clock gates
^^^^^^^^^^^

Every clock gate is the ICG cell behind the ``clock_gate`` wrapper, with its
test enable on ``scan_en``. Gates stand where a bank of registers loads on one
enable: the MAC lanes, the requantization parameter bank, the weight staging
word, the track position and measurement arrays, and the record queue.

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - content
   * - u_weight_ram0, u_weight_ram1
     - fakeram7_256x256
     - 33.25 x 84.0
     - weight words 0 to 255 and 256 to 511
   * - u_patch_ram0, u_patch_ram1
     - fakeram_256x128
     - 16.72 x 84.0
     - patch ping-pong, 192 words a patch
   * - u_act_ram0
     - fakeram_256x128
     - 16.72 x 84.0
     - L1 output
   * - u_act_ram1
     - fakeram_256x64
     - 16.72 x 42.0
     - L2 output
   * - u_sum_ram0, u_sum_ram1
     - fakeram7_64x256
     - 33.25 x 46.8
     - track sums S[0..15] and S[16..31]
   * - u_meta_ram
     - fakeram7_64x28
     - 14.63 x 6.0
     - velocity, n and misses

All are single-port with one cycle of read latency and no write mask. A read
returns the old word when it meets a write at the same address. The read data
is valid only in the cycle after a read with the chip enable high and is
unknown otherwise, so every reader registers it in that cycle. The Liberty
views are typical only, so timing through the macros carries a 10% derate and
every figure that rests on them is an estimate. fakeram7_64x256 and
fakeram7_64x28 ship no simulation model; ours are in sim/.

Each macro sits behind a wrapper of its type (ram_256x256, ram_256x128,
ram_256x64, ram_64x256, ram_64x28) with the ports en, we, addr, wdata and
rdata.

Unit interfaces
---------------

conv_engine
^^^^^^^^^^^

.. list-table:: conv_engine ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n, scan_en
     - in
     - 1
     - core clock, synchronized core reset, scan enable for its clock gates
   * - patch_start
     - in
     - 1
     - one-cycle pulse while idle: run L1 to L3 on buffer patch_sel
   * - patch_sel
     - in
     - 1
     - patch buffer of the job, sampled with patch_start
   * - head_start
     - in
     - 1
     - one-cycle pulse while idle: run the head on head_in
   * - head_in
     - in
     - 256
     - h[j] at [8j+7:8j], sampled with head_start
   * - busy
     - out
     - 1
     - high from the cycle after a start to the cycle of its done pulse
   * - embed_valid, embed
     - out
     - 1, 256
     - one-cycle pulse with e[c] at [8c+7:8c]
   * - head_valid, head_class, head_score
     - out
     - 1, 4, 8
     - one-cycle pulse with the class and score
   * - patch_rd_en, patch_rd_sel, patch_rd_addr
     - out
     - 1, 1, 8
     - patch buffer read; data in patch_rd_data the next cycle
   * - patch_rd_data
     - in
     - 128
     - patch buffer word
   * - weight_wr_en, weight_wr_addr, weight_wr_data
     - in
     - 1, 9, 256
     - weight word write, given only while the engine is idle
   * - rq_scale, rq_shift
     - in
     - 96x16, 96x5
     - channel c at [16c+15:16c] and [5c+4:5c]
   * - wram0_*, wram1_*, act0_*, act1_*
     - out, in
     -
     - en, we, addr, wdata out and rdata in, to the four SRAM wrappers

The engine owns u_weight_ram0, u_weight_ram1, u_act_ram0 and u_act_ram1.
patch_ingress owns both patch buffers and serves the engine's read port from
the buffer that patch_rd_sel names.

Size
----

The first synthesis of the full RTL (run 01 in runs/) gave 128,863 cells and
17,100 flops, with 16,397 um2 of standard cells and 13,702 um2 of macros. The
plan estimated about 50,500 cells. The difference lies in the association
array and the lanes, which hold what the specification asks of them, so the
planned size is corrected to about 130,000 synthesized cells, and no function
was cut.

.. list-table:: Cells at the first synthesis (run 01)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - clock gates
   * - track_assoc
     - 54,403
     - 6,795
     - 155
   * - conv_engine with 32 mac_lane copies and requant
     - 52,310
     - 5,748
     - 73
   * - csr
     - 8,527
     - 2,625
     - 104
   * - track_update
     - 5,368
     - 476
     - 1
   * - exit_classify
     - 3,672
     - 638
     - 5
   * - patch_ingress
     - 3,190
     - 520
     - 0
   * - result_chain
     - 945
     - 199
     - 0
   * - ahb_slave, reset synchronizers, top
     - 448
     - 99
     - 0

track_assoc holds 64 x 60 bits of track state and the registers of the
six-stage distance pipeline for all 64 slots (\|dx\|, \|dy\|, totals and the
partial minima), about 6,800 flops. Each mac_lane is about 1,150 cells with
its product, accumulator and shadow registers. LANES stays 32 for the reasons
given under the convolution engine.

Floorplan
---------

The core area is (standard-cell area + macro area) / 0.53, both taken from the
synthesized netlist, at an aspect of 1.5 (width over height). The macros take
13,702 um2. With the synthesized 16,397 um2 of standard cells (run 01) the core
is 56,850 um2, or 292.0 x 194.7 um. The outline is fixed at RTL freeze.

The RTL is frozen at the head, exit and reset changes of the second plan
reading (findings R13 to R15 of the design review). Its synthesized netlist
(run 06) has 124,114 standard cells of 16,086.6 um2 (LEF footprints) beside
the nine macros of 13,701.7 um2. At 53% starting utilization and an aspect of
1.5 that gives the frozen outline, on which the floorplan starts at 52.98%:

.. list-table:: Frozen outline (run 06)
   :header-rows: 1

   * - 
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 290.412
     - 193.590
     - 56,220.9
   * - die (2.16 um margin)
     - 294.732
     - 197.910
     - 58,330.4

A change of the RTL after the freeze needs a reason from a report, a finding
or a failing test, and moves the outline only if the synthesized area does.

The fakeram pins lie on one vertical edge on M4, so every macro is placed R0
(pins west) or MY (pins east) and none is rotated. Macros keep a 5 um halo, and
a channel is at least 10 um of rows clear of the halos. Each channel takes
the pins of one macro only. Every pin edge stands at least 1 um clear of the
core grid's M5 straps, which run over the macros, so that the router can leave
each 24 nm pin on M4 or M5 (a strap over a pin edge left pins with no way out in
run 06). Each macro stands on a row that puts its pins' centres on the M4
tracks, and at an x where no M5 track crosses a pin, so that the router reaches
every pin on M4 (in run 07 the pins lay 6 nm off the tracks, no pin had a planar
access point and detailed routing stopped at pins of two macros). The south
band steps up onto the tracks, so that its halos overlap the north band's and
no thin strip of rows lies between the bands.

* North band, against the north edge, west to east: u_patch_ram0 (MY) and
  u_patch_ram1 (MY), each facing east into a channel of its own with the patch
  read and write logic, u_weight_ram0 (MY), the MAC array, u_weight_ram1 (R0),
  and u_act_ram0 (R0) at the east end facing the activation logic.
* The 32 lanes are stacked as horizontal slices over the 84 um between the
  weight macros. The weight registers sit level with the read pins in the
  lowest 37 um of each macro. The activation broadcast runs as a vertical spine
  through the middle of the array.
* South band: patch_ingress under the patch pins, track_assoc in the centre
  under the MAC array, u_act_ram1 under u_act_ram0, track_update and
  exit_classify in the east between u_sum_ram0 (MY) and u_sum_ram1 (R0) with
  u_meta_ram beside them, ahb_slave and csr under the AHB pins.
* The chain pins lie 5 to 35 um above the south-west and south-east corners,
  and result_chain runs along the south band between them.

Pins
^^^^

Each chain_in pin lies on the west edge at exactly the y of its chain_out
partner on the east edge, on the same layer, in the order valid, data[0] to
data[63], ready, on M4 and M6 alternately. Abutted instances then connect with
no routing. The patch stream takes the west third of the south edge, the
clocks, resets and test ports its centre and AHB-Lite its east third. The north
edge has no pins.

Power
^^^^^

The grid has M1 and M2 follow-pins, M5 and M6 straps, and M7 straps that are
the block's VDD and VSS pins. Nothing is drawn on M8 or M9, which belong to the
chip grid. The macros' M4 supply pins join the M5 straps. Static IR drop is at
most 3% per rail (21 mV at 0.7 V) below the M7 pins, analysed with the supply
fed only where the chip's M8 straps cross the M7 straps. The integration notes
give the M8 pitch that this assumes.

Clock trees
^^^^^^^^^^^

core_clk enters at the south centre. The top of its tree is a trunk of our
own, and the tree builder works only below the trunk's taps and the clock
gates. Insertion delay at SS is at most 350 ps and skew at most 80 ps, so that
neighbours in the chain see the same latency. fab_clk has a small tree of the
builder's near ahb_slave.

* A root buffer stands at the port, so that the port's BUFx2 driver sees one
  short net. A spine runs north to the middle of the register area.
* From there an H-tree of two levels fans out to 16 points on a 4 by 4 grid
  over the register area, each point in the middle of a 73 by 48 um cell.
  Every branch point feeds one buffer for each of its four arms, so the arms
  of a level have the same length, driver and load.
* Each point has two taps, one for the clock gates and one for the ungated
  registers. Every gate and register joins the nearest tap of its kind, as
  placed. A tap whose point falls on a macro stands at the macro's edge, and
  registers beyond the macro go to the next point.
* The builder then builds a tree for each tap net and each gated net. Its root
  buffer below a tap or a gate drives a single load and is taken out.
* Every gate is an ICGx5 and stands in the middle of its registers. A gate
  with more than 32 registers, or whose registers span more than 60 um, is
  split into copies, so that each gate drives one level of leaf buffers.
* The trunk nets carry a rule of double spacing at minimum width. With double
  width the router left Rect Only violations at the trunk's M5 joints, since
  M2 to M7 take rectangles only. The tree is timed
  with its wires on M5. Global routing does not yet keep the clock nets on
  M5 and above.

Trunk buffers
"""""""""""""

The trunk is built from BUFx16f (SLVT) at a pitch of at most 70 um. We timed
chains of each candidate on run 10's placement at SS, with clock wires
estimated on M5, each stage driving the next of its type:

.. list-table:: Stage delay at SS by repeater pitch (ps), run 10's placement
   :header-rows: 1

   * - cell
     - 30 um
     - 50 um
     - 75 um
     - 100 um
   * - BUFx12 SLVT
     - 26.9
     - 34.6
     - 46.3
     - 60.8
   * - BUFx16f SLVT
     - 23.6
     - 30.9
     - 42.4
     - 56.2
   * - BUFx24 SLVT
     - 28.0
     - 35.6
     - 47.4
     - 61.9
   * - BUFx12 LVT
     - 31.0
     - 39.9
     - 53.5
     - 70.2
   * - BUFx16f LVT
     - 27.2
     - 35.7
     - 48.7
     - 64.3
   * - BUFx24 LVT
     - 31.8
     - 40.3
     - 53.7
     - 70.2

BUFx16f SLVT is the fastest at every pitch. Per micron it falls from 0.79 ps
at 30 um to 0.56 ps at 75 um and more, while the slew at the next input rises
from 18 ps at 30 um to 56 ps at 75 um and 88 ps at 100 um. With the 70 um
limit the trunk's segments come out at 50 to 61 um, near 0.6 ps/um, with
slews under 40 ps.

Insertion budget
""""""""""""""""

The farthest registers lie about 340 um from the port, so distance alone costs
about 200 ps of the 350. The levels below the trunk must fit in the rest.

.. list-table:: core_clk insertion budget at SS, run 10's placement
   :header-rows: 1

   * - level
     - distance (um)
     - cells
     - delay (ps)
     - arrival (ps)
   * - port driver
     - 0
     - BUFx2 (SDC)
     - 8
     - 8
   * - spine
     - 104
     - root and 1 BUFx16f
     - 54
     - 62
   * - H-tree, first level
     - 121
     - 2 BUFx16f
     - 58
     - 120
   * - H-tree, second level
     - 60
     - 1 BUFx16f
     - 27 to 33
     - 147 to 153
   * - tap and builder tree
     - up to 40
     - BUFx16f, 1 or 2 BUFx8 or BUFx12
     - 77 to 110
     - 224 to 257
   * - clock gate and leaf
     - up to 20
     - ICGx5, 1 BUFx12
     - 43 to 65
     - 274 to 316

The trunk reaches every tap point at 147 to 153 ps. A register tap lacks the
gate and its tree, about 55 ps, and the builder's trees differ in depth with
their number of sinks. After the tree, each tap is therefore padded
with BUFx2 buffers of about 18 ps at its input until the middle of its
registers' arrivals meets the latest tap's, and the taps then agree within
half a pad. The arrivals in the table are those of the tree stage on run 10's
placement, with the placement estimate.

SRAM clock pins
"""""""""""""""

The SRAM clock pins are taken off the clock net before the tree is built,
since the builder would clock them on a tree of their own well ahead of the
registers. After the tree, each pin gets a BUFx12 of its own at the macro's
edge, hung on the nearest tree net that is early enough, and padded to arrive
25 ps before the registers' mean. This gives the macros' inputs half of their
50 ps hold, and hold buffers the rest. With a lead of 40 ps, run 12's routed
SRAM pins arrived 245.9 to 249.6 ps at SS and its latest register 327.7 ps,
81.8 ps of skew against the limit of 80, while the registers alone spread
47.9 ps. A pin takes about 25 fF, and hung straight on a leaf net
it delayed the gates on that net by 60 ps.

Result
""""""

.. list-table:: core_clk after the tree stage and its repair, run 10's placement
   :header-rows: 1

   * - figure
     - builder alone, gates split
     - trunk
   * - insertion at SS (ps)
     - 325.0 to 420.3
     - 245.1 to 316.4
   * - skew at SS (ps), flops alone
     - 95.3, 66.8
     - 71.3, 42.6
   * - port registers from the mean at SS (ps)
     - 16.7
     - 8.5
   * - clock pins over 60 ps of slew at TT
     - 37 (worst 136.4)
     - 6 (worst 68.7)
   * - hold buffers after repair
     - 3,551
     - 1,847
   * - setup and hold after repair (ps)
     - +19.6, +4.4
     - +2.1, +7.8

Insertion counts from the port's arrival and includes the port's driver. The
figures use the placement estimate with clock wires on M5. The six slow clock
pins are gates on leaf nets of 60 to 75 um. The layout with the trunk was not
yet routed, so no figure above is confirmed on a routed layout.

Timing budgets
--------------

.. list-table:: Budgets
   :header-rows: 1

   * - path
     - budget
   * - core_clk
     - 943 ps, setup uncertainty 28 ps, hold 8 ps, 5% OCV
   * - fab_clk
     - 2.5 ns, setup uncertainty 75 ps, hold 8 ps
   * - chain ports
     - 613 ps outside, about 300 ps inside after uncertainty
   * - patch ports
     - 425 ps outside
   * - AHB ports
     - 1.25 ns outside
   * - other ports in func
     - 472 ps outside
   * - every port in shift
     - 5 ns outside, at 10 ns

Port delays count from the mean clock arrival at the port registers. Every
output comes straight from a flop, and no path runs from an input port to an
output port. Placed timing at SS, with scan, clock gates, 5% OCV and the
uncertainty, is held within 47 ps (5%) of the period before routing starts.
Cells are LVT first, with SLVT on at most 28% of them.
