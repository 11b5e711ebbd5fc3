Cromarty-MTC interface
======================

The block has five interfaces: the patch stream, the result chain in and out,
the AHB-Lite slave, and the clock, reset and test pins. Every output comes
straight from a flop, and no path runs from an input port to an output port.
Formats of packets and records are given in the specification (doc/spec.rst).

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 943 ps
   * - fab_clk
     - in
     - 1
     -
     - south
     - fabric clock, 2.5 ns
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - fab_rst_n
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - chain_rst_n
     - in
     - 1
     - async
     - south
     - result chain reset, active low
   * - patch_valid
     - in
     - 1
     - core_clk
     - south
     - stream beat valid
   * - patch_data
     - in
     - 128
     - core_clk
     - south
     - stream beat
   * - patch_last
     - in
     - 1
     - core_clk
     - south
     - last beat (trailer) of a packet
   * - patch_ready
     - out
     - 1
     - core_clk
     - south
     - stream beat accepted when high with patch_valid
   * - chain_in_valid
     - in
     - 1
     - core_clk
     - west
     - record from the western neighbour
   * - chain_in_data
     - in
     - 64
     - core_clk
     - west
     - record
   * - chain_in_ready
     - out
     - 1
     - core_clk
     - west
     - skid buffer has room
   * - chain_out_valid
     - out
     - 1
     - core_clk
     - east
     - record to the eastern neighbour
   * - chain_out_data
     - out
     - 64
     - core_clk
     - east
     - record
   * - chain_out_ready
     - in
     - 1
     - core_clk
     - east
     - eastern neighbour takes the record
   * - ahb_hsel
     - in
     - 1
     - fab_clk
     - south
     - slave select
   * - ahb_haddr
     - in
     - 16
     - fab_clk
     - south
     - byte address
   * - ahb_htrans
     - in
     - 2
     - fab_clk
     - south
     - IDLE, BUSY, NONSEQ, SEQ
   * - ahb_hwrite
     - in
     - 1
     - fab_clk
     - south
     - write when high
   * - ahb_hsize
     - in
     - 3
     - fab_clk
     - south
     - must be 3'b010 (32 bits)
   * - ahb_hwdata
     - in
     - 32
     - fab_clk
     - south
     - write data
   * - ahb_hready
     - in
     - 1
     - fab_clk
     - south
     - previous transfer complete
   * - ahb_hreadyout
     - out
     - 1
     - fab_clk
     - south
     - transfer complete
   * - ahb_hrdata
     - out
     - 32
     - fab_clk
     - south
     - read data
   * - ahb_hresp
     - out
     - 1
     - fab_clk
     - south
     - ERROR when high
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable; also the clock gates' test enable
   * - test_mode
     - in
     - 1
     -
     - south
     - reset synchronizers follow their pins
   * - scan_in
     - in
     - 16
     -
     - south
     - chain inputs
   * - scan_out
     - out
     - 16
     -
     - south
     - chain outputs

Patch stream
------------

A beat moves at a rising edge of core_clk where patch_valid and patch_ready are
both high. patch_ready does not depend on patch_valid or patch_data in the same
cycle. The source may raise patch_valid at any time and must hold the beat
until it is taken.

Result chain
------------

A record moves at a rising edge where valid and ready are both high, on either
side. chain_in_ready is high while the skid buffer has a free entry.
chain_out_valid and chain_out_data change only at an edge where chain_out_ready
was high or chain_out_valid was low. Every record is delivered once, passing
records in their order and local records in theirs.

AHB-Lite slave
--------------

A transfer starts in an address phase with ahb_hsel, ahb_htrans[1] and
ahb_hready high. IDLE and BUSY transfers, and cycles without ahb_hsel, get a
zero-wait OKAY. A started transfer is answered as follows.

* ahb_hsize other than 3'b010, or ahb_haddr[1:0] other than zero: ERROR.
* The core domain in reset or not linked: ERROR.
* Otherwise the access crosses to the core, with wait states, and returns OKAY
  or, for an unmapped address or a refused write, ERROR.

An ERROR takes two cycles: ahb_hresp high with ahb_hreadyout low, then both
high. An access answered with ERROR has had no effect, except a write of
WDATA7 cut by a core reset, which leaves the weight word it addressed undefined.
During the fab reset ahb_hreadyout is high and ahb_hresp low. The
synchronizers of the acknowledge and link flags keep sampling through a fab
reset, so after a fab reset alone the core is still seen linked, and an access
whose address phase is sampled in the first cycle after the reset is carried
out and answered OKAY.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide, and bits not
listed read as zero. Reset values are those of the core reset.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4D544331
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] run, [6:4] camera
   * - 0x0008
     - STATUS
     - RO
     - 0x1
     - [0] idle: no packet in progress or queued and the engine stopped; [1] both buffers held
   * - 0x000C
     - GATE
     - RW
     - 0
     - [14:0] L1 gate distance, Q12.2
   * - 0x0010
     - EXIT_Y
     - RW
     - 0x3FFF
     - [13:0] exit line, Q12.2
   * - 0x0020
     - BLOBS_ACCEPTED
     - RW
     - 0
     - [15:0] count of blobs accepted
   * - 0x0024
     - CRC_ERRORS
     - RW
     - 0
     - [15:0] count of packets dropped by CRC
   * - 0x0028
     - LENGTH_ERRORS
     - RW
     - 0
     - [15:0] count of packets dropped by type or length
   * - 0x002C
     - FRAME_GAPS
     - RW
     - 0
     - [15:0] count of inserted frame ends
   * - 0x0030
     - BLOBS_DROPPED
     - RW
     - 0
     - [15:0] count of blobs dropped with every slot in use
   * - 0x0034
     - RECORDS
     - RW
     - 0
     - [15:0] count of local records queued
   * - 0x0038
     - FRAMES
     - RW
     - 0
     - [15:0] count of sweeps
   * - 0x0100 + 4k, k = 0 to 7
     - WDATA0 to WDATA7
     - RW
     - 0
     - bits [32k+31:32k] of the staged weight word
   * - 0x0120
     - WADDR
     - RW
     - 0
     - [8:0] weight word address
   * - 0x0200 + 4c, c = 0 to 95
     - RQ0 to RQ95
     - RW
     - 0
     - [15:0] scale (signed), [20:16] shift of requantization channel c

Counters are 16 bits and wrap. A write of any value clears a counter.

A write to WDATA7 commits the staged word to weight word WADDR and then
increments WADDR. WDATA0 to WDATA7 keep their values, so a write of WDATA7
alone commits the same word again. A load is one write of WADDR and eight
writes a word, WDATA0 first.

Writes to WDATA0 to WDATA7, WADDR and RQ0 to RQ95 are accepted only while the
engine is stopped, that is while CTRL.run is 0 and STATUS.idle is 1. At other
times they are answered with ERROR and have no effect. A write to ID or
STATUS, which are read-only, is answered with ERROR and has no effect. An
access to an address that is not listed is answered with ERROR.

Meeting requests
----------------

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - case
     - outcome
   * - AHB write of a counter in the cycle in which it counts
     - the counter is cleared and the event of that cycle is counted after
       the clear, so it reads 1
   * - AHB read of a counter in the cycle in which it counts
     - the read returns the value before that cycle's event
   * - AHB write of GATE while packets flow
     - a blob takes the gate in force when it is accepted for association;
       which blob sees the new value first is free
   * - AHB write of CTRL.camera while records are queued
     - a record takes the camera index in force when it is queued, so
       records already queued keep the old index
   * - AHB write of EXIT_Y during a sweep
     - the sweep keeps the line it started with; the new line applies from
       the next sweep
   * - weight or requantization write while the engine runs
     - ERROR, no effect
   * - CTRL.run cleared while a packet or job is in progress
     - the packet in progress and every queued job complete; the next packet
       is not accepted
   * - passing and local record ready in the same cycle
     - the passing record goes first; the local one waits
   * - frame-end packet lost or corrupted
     - the first accepted packet of the next frame inserts the frame end,
       which is counted in FRAME_GAPS
   * - blob with every slot live or reserved and no match
     - dropped, counted in BLOBS_DROPPED, not convolved
   * - two blobs of one frame nearest to the same track
     - the first in stream order claims it; the second matches another
       candidate or reserves a slot
   * - core reset during an AHB access
     - ERROR or OKAY; after ERROR no register holds the access's effect,
       since the reset returns them to reset values, but a write of WDATA7
       may have written its weight word, which is then undefined; the host
       reloads the weights after every core reset
   * - fab reset during an AHB access
     - no response; the access is carried out once or not at all

Reset tests
-----------

The specification (Control, Resets) gives the resets, their minimum lengths
and the edges E and R. Every reset in the bench runs below is held
for its minimum length, 4 edges of its own clock, and released 0.3 of a period
after the fourth edge, so R is E + 4. A transfer counts as offered in the
first cycle after a reset when patch_valid, chain_in_valid or an AHB address
phase is high at edge R + 4. The bench counts these offers for each domain, and
a run fails when a case expects an offer that did not happen.

.. list-table:: Reset tests
   :header-rows: 1
   :widths: 20 16 40

   * - case
     - bench run
     - what is checked
   * - core_rst_n alone in mid-traffic
     - ``test=reset``
     - Asserted 100 beats before the end of a two-blob burst while passing
       records flow. The blobs and their records are lost, every passing
       record is delivered once, every register reads its reset value, and
       the records after the reload match the model.
   * - chain_rst_n alone in mid-traffic
     - ``test=reset``, ``test=reset_ahb``
     - Asserted while local and passing records move under random ready. A
       record in the skid buffer or the output register may be lost but none
       is delivered twice, local records wait in the record queue, and every
       register keeps its value.
   * - fab_rst_n alone in mid-traffic
     - ``test=reset``
     - Asserted during an AHB read while packets and records flow. The read
       gets no response, and the stream, the chain and the records go on.
   * - access in the first cycle after core_rst_n
     - ``test=reset``
     - A patch beat is offered at R + 4 after the core reset alone and after
       all three together. It is not taken while CTRL.run is 0, and its blob
       is processed once the host has reloaded the block.
   * - access in the first cycle after chain_rst_n
     - ``test=reset``
     - A passing record is offered at R + 4 after the chain reset alone and
       after all three together, and is delivered once.
   * - access in the first cycle after fab_rst_n
     - ``test=reset``
     - An AHB address phase is sampled at R + 4. After the fab reset alone the
       access must be answered OKAY with the register's value. After all
       three together the core may not be linked yet, so ERROR is allowed,
       but a read answered OKAY must return the reset value.
   * - each reset alone at its minimum length
     - ``test=reset``, ``test=reset_ahb``
     - As in the rows above and the crossing row below.
   * - all three together at their minimum length
     - ``test=reset``, ``test=reset_ahb``, every run
     - During traffic in ``test=reset``, across a crossing in
       ``test=reset_ahb``, and as the first reset of every run.
   * - from a random start state
     - every run, in the gatesim check of sign-off
     - The first reset of each run, all three together at their minimum
       length, acts on flops and memories started from three random seeds and
       from all ones, on the synthesized and the final netlist. The RTL runs
       start from zeros.
   * - in each cycle of a transfer between clocks
     - ``test=reset_ahb``
     - The core reset alone, the fab reset alone and all three together are
       each asserted at 44 offsets one core period apart, from 8 ns before
       the address phase of a crossing write of WDATA7 to 32 ns after it.
       The four-phase crossing ends 9 fab cycles (22.5 ns) after the address
       phase, when the fab side sees the acknowledge low again (Mutants 04
       record). After each step the registers are read back. The write is
       carried out once or not at all, and a write answered ERROR has had no
       effect.
