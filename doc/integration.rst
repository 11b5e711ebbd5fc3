Cromarty-MTC integration notes
==============================

``cromarty_mtc`` is a hard macro of 294.732 by 197.910 um (the frozen outline
of run 06) that classifies the tracked objects of one camera. The chip places
six instances in one row across the belt, abutted east to west, and their
result chains join at the shared edges into one chain with no routing. The
block uses M1 to M7. M8 and M9 over it belong to the chip grid.

The ports and registers are specified in the interface specification (Ports),
and the port budgets in the specification (Timing budgets).

Row of six
----------

Every instance is placed R0, with its south edge on the same y. Instance k
(0 to 5, west to east) has its west edge at k x 294.732 um from the row's
origin, so the row is 1,768.392 um wide. A mirrored or flipped instance would
put its chain pins on the wrong edge or at the wrong height for its
neighbours, and would move the M8 crossings that its IR-drop analysis assumes.

* ``chain_out_*`` of instance k meet ``chain_in_*`` of instance k + 1 at the
  shared edge, pin on pin, at the same y and on the same layer. Each pin
  touches its die edge, so the two shapes meet with zero offset.
* The westmost instance has ``chain_in_valid`` and ``chain_in_data`` tied low.
  Its ``chain_in_ready`` is left open.
* The eastmost instance drives the result sink with ``chain_out_valid`` and
  ``chain_out_data``, and the sink drives its ``chain_out_ready``.
* The host writes each instance's position into CTRL.camera after reset, so
  that the records of the six instances can be told apart.

The core margin is 2.16 um on every side, so the standard cell rows of two
neighbours end 4.32 um apart and no spacing is needed between the dies.

Pins
----

All pins touch the die edge. The south pins are 0.024 by 0.084 um on M5,
spread evenly over the west third (patch stream), the centre (clocks, resets
and test) and the east third (AHB-Lite). The chain pins alternate M4 (0.084
by 0.024 um) and M6 (0.070 by 0.032 um) up the west and east edges, in the
order valid, data[0] to data[63], ready, on the routing tracks between 5.484
and 34.512 um. The positions below are read from the final database of the
run 10 trial. The pin script places them the same way in every run on the
frozen outline.

.. list-table:: Pins by group (run 10 trial)
   :header-rows: 1

   * - pins
     - dir
     - width
     - clock
     - side and layer
     - position (um)
   * - patch_valid, patch_ready, patch_last
     - in, out, in
     - 1 each
     - core_clk
     - south, M5
     - x 5.004, 6.396, 5.724
   * - patch_data[127:0]
     - in
     - 128
     - core_clk
     - south, M5
     - x 7.116 to 97.260
   * - chain_in_valid, chain_in_data[63:0]
     - in
     - 1, 64
     - core_clk
     - west, M4 and M6
     - y 5.484 to 34.044
   * - chain_in_ready
     - out
     - 1
     - core_clk
     - west, M6
     - y 34.512
   * - chain_out_valid, chain_out_data[63:0]
     - out
     - 1, 64
     - core_clk
     - east, M4 and M6
     - y 5.484 to 34.044, as the chain_in partner
   * - chain_out_ready
     - in
     - 1
     - core_clk
     - east, M6
     - y 34.512
   * - scan_in[15:0]
     - in
     - 16
     - core_clk for 0 to 14, fab_clk for 15
     - south, M5
     - x 99.228 to 167.628
   * - scan_out[15:0]
     - out
     - 16
     - core_clk for 0 to 14, fab_clk for 15
     - south, M5
     - x 116.988 to 190.428
   * - core_rst_n, chain_rst_n, fab_rst_n
     - in
     - 1 each
     - asynchronous
     - south, M5
     - x 134.700, 137.244, 192.972
   * - core_clk, fab_clk
     - in
     - 1 each
     - 
     - south, M5
     - x 139.788, 195.468
   * - scan_en, test_mode
     - in
     - 1 each
     - static in each mode
     - south, M5
     - x 142.284, 144.828
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1 each
     - fab_clk
     - south, M5
     - x 197.484, 198.540, 199.548
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1 each
     - fab_clk
     - south, M5
     - x 200.604, 201.612
   * - ahb_htrans[1:0], ahb_hsize[2:0]
     - in
     - 2, 3
     - fab_clk
     - south, M5
     - x 202.668 to 206.796
   * - ahb_haddr[15:0]
     - in
     - 16
     - fab_clk
     - south, M5
     - x 207.852 to 223.404
   * - ahb_hwdata[31:0]
     - in
     - 32
     - fab_clk
     - south, M5
     - x 224.412 to 256.572
   * - ahb_hrdata[31:0]
     - out
     - 32
     - fab_clk
     - south, M5
     - x 257.580 to 289.740
   * - VDD, VSS
     - supply
     - 54 straps each
     -
     - M7, full core height
     - VDD x 4.80, VSS x 4.16, then every 5.4

Bus bits lie in index order, west to east on the south edge and south to
north on the chain edges. The north edge has no pins.
ahb_htrans[0] is not read, because this slave treats SEQ as NONSEQ and BUSY as
IDLE. In shift mode (scan_en and test_mode high) both clocks run at 10 ns, and
each reset synchronizer follows its pin.

Clock insertion
---------------

A record crosses from the east end of one instance to the west end of the
next, so the latency of the chain's port registers decides how well two
neighbours balance. ``make port-insertion`` measures it at SS, TT and FF on the
routed database with its extracted SPEF, one corner a session. The figures
below are from run 17's layout (the timing ECO's, routed to 0 violations).

The measurement uses OpenSTA in openroad, with the ASAP7 LVT and SLVT Liberty
of each corner, the typical SRAM views at every corner, the flow's final SDC,
propagated clocks and no OCV derate. Every figure counts from an ideal edge at
the clock pin and includes the BUFx2 that the block's constraints put on the
pin, as the sign-off run and the project's clock check do. That buffer and the
wire to the first trunk buffer take 7.6 ps at SS, 5.7 ps at TT and 4.5 ps at
FF on core_clk, and 15.2, 11.1 and 8.6 ps on fab_clk.

* The west end is the 132 registers that capture ``chain_in_valid`` and
  ``chain_in_data``, with the one that drives ``chain_in_ready`` among them.
* The east end is the 71 registers that capture ``chain_out_ready``, with the
  65 that drive ``chain_out_valid`` and ``chain_out_data`` among them.

.. list-table:: Clock insertion from the pin in ps, min to max (mean), run 17
   :header-rows: 1

   * - corner
     - west end
     - east end
     - patch port registers (137)
     - every core_clk register and SRAM (17,934)
     - fab_clk registers (97)
   * - SS
     - 300.9 to 313.1 (310.8)
     - 299.4 to 306.3 (300.5)
     - 300.7 to 312.1 (305.5)
     - 277.3 to 345.8 (308.2)
     - 90.6 to 94.6 (92.4)
   * - TT
     - 240.2 to 252.4 (250.1)
     - 240.7 to 247.0 (241.9)
     - 240.0 to 251.1 (244.5)
     - 222.8 to 279.0 (247.0)
     - 68.4 to 71.9 (69.9)
   * - FF
     - 208.4 to 221.2 (218.7)
     - 210.5 to 216.5 (211.6)
     - 208.2 to 219.7 (212.7)
     - 194.5 to 245.0 (215.5)
     - 56.1 to 59.6 (57.6)

With the same latency at both ``core_clk`` pins, the west end of the receiving
instance sees the clock 10.3 ps later on average than the east end of the
sender at SS. On ``chain_out_data`` that gives setup margin and costs hold:
up to 13.7 ps of hold between the earliest launch and the latest capture, and
up to 5.4 ps of setup between the latest launch and the earliest capture. On
``chain_in_ready`` it is the other way round. At FF the figures are 7.1, 10.7
and 8.1 ps.

The chip must deliver ``core_clk`` to the six pins with equal latency, and
any difference between them adds to the figures above. The block's insertion
limit of 350 ps at SS is met, with the latest register at 345.8 ps.
``fab_clk`` has no path between instances.

Resets
------

``chain_rst_n`` resets the result chain alone, that is the skid buffer at the
west edge, the east queue and the output register. ``core_rst_n`` resets the
rest of the core domain and leaves the chain running, so records from the
western neighbours keep passing while one instance is reset. The six
``chain_rst_n`` pins must be driven from one source.

* Assert all six ``chain_rst_n`` together at power-up, with ``core_rst_n`` and
  ``fab_rst_n``, for at least 4 cycles of ``core_clk`` (4 of ``fab_clk`` for
  ``fab_rst_n``).
* To restart one instance, assert its ``core_rst_n`` alone. Records in its
  chain stage are kept and delivered once.
* Asserting ``chain_rst_n`` of one instance alone can lose a record that sits
  in that instance's chain stage, or that its western neighbour hands over at
  the first three edges of the reset (E to E + 2 in the specification,
  Resets). It is therefore kept for a reset of the whole row.

Each pin is released through a two-flop synchronizer on the block's own clock.
The six instances may leave reset one cycle apart, which is safe because
``chain_in_ready`` and ``chain_out_valid`` stay low until each instance's reset
has ended.

Power grid
----------

The block's grid has M1 and M2 follow-pins, M5 and M6 straps, and the M7
straps that are its VDD and VSS pins. The M7 straps run north to south over
the full core height, 0.544 um wide, one VDD and one VSS strap every 5.4 um.
Nothing is drawn on M8 or M9.

The block's IR-drop analysis feeds each rail only where the chip's M8 straps
cross the block's M7 straps of the same rail. It assumes that the chip runs M8
straps east to west across the whole row, with VDD and VSS alternating every
20 um, so that each rail repeats at a 40 um pitch.

* VDD straps are centred 10, 50, 90, 130 and 170 um above the block's south
  edge.
* VSS straps are centred 30, 70, 110, 150 and 190 um above it.
* The chip must place a via stack from M8 to M7 at every crossing with a strap
  of the same rail, 270 for each rail and instance.

All six instances sit on the same y, so one M8 pattern serves the row. M9 and
everything above the M8 crossings belong to the chip.

Power
-----

Run 17 gives 75.8 mW for one instance. The sign-off power check took the
activity of the bench's workload run (``test=workload``) on the final
netlist, from its first patch beat to its last record (76,512 to 332,818 ns),
in which the engine convolves 15 blobs back to back at 18,120 core cycles a
blob. That is a busier engine than the required rate of 51,200 blobs a
second, at which it runs 87.5% of the time. The weight load before the
window, in which the MAC lanes' clocks are off, is left out. Parasitics are
extracted, at the typical corner and 0.7 V. The simulation has no cell
delays, so glitch power is left out.

.. list-table:: Power of one instance, run 17 (sign-off figures)
   :header-rows: 1

   * - part
     - mW
   * - SRAM macros
     - 43.5
   * - clock network
     - 12.0
   * - registers
     - 10.0
   * - logic
     - 10.3
   * - total
     - 75.8
   * - of which leakage
     - 1.7

The SRAM figure is an estimate. It rests on the typical Liberty of the fakeram
macros plus 3 mW for each 256x256 macro and 1.5 mW for each of the others
(16.5 mW in all). One instance draws about 108 mA at 0.7 V, and the row about
650 mA (455 mW).

IR drop
-------

The block's share of the static IR drop is 3% per rail (21 mV at 0.7 V),
counted from the M8 crossings down to the cells. The chip grid's own drop,
from its supply to the M8 crossings, adds to it and is budgeted by the chip.
Sign-off's static analysis, at the power above and with each rail fed at its
270 assumed crossings, gives:

.. list-table:: Static IR drop, run 17
   :header-rows: 1

   * - rail
     - worst drop
     - share of 0.7 V
     - limit
   * - VDD
     - 15.5 mV
     - 2.21%
     - 21 mV (3%)
   * - VSS
     - 16.9 mV
     - 2.42%
     - 21 mV (3%)

Both rails are worst at ``u_meta_ram``, at (208.4, 98.2) um.

A chip grid with fewer crossings than assumed, for example a wider M8 pitch,
raises these figures and needs a new analysis of the block.

Timing views
------------

``make views`` writes the views of the layout that sign-off judges, the timing
ECO's unless ``SIGNOFF_LAYOUT`` or ``FINAL_ODB`` names another. Among them is a
Liberty timing model of the routed block at SS, TT and FF, from the routed
database and its SPEF, with an SDC that has no driving
cell and no load on the ports. Each arc therefore begins at the pin, and the
chip adds the delay of its own driver and the load of its own wire.

The views are nominal. write_timing_model leaves the block's OCV derates (5%
on cells and wires, 10% on the SRAM macros) out of every arc, so the chip
must apply its own derates to the block's cell as it does to any other.

* The abstract keeps M8 and M9 free. Its obstructions cover M1 to M7 over the
  macro but stop where the block's own metal ends near the west and east
  edges, so that two abutted abstracts meet only at the chain pins.
* write_timing_model leaves out the wire between a port and the cell that
  drives it. The flow therefore places every port buffer next to its pin.

* The views model port timing only: setup and hold of each input against its
  clock and clock-to-output of each output, with the block's clock insertion
  inside the arcs.
* They carry no power, no leakage and no noise model. Power and IR drop come
  from the figures above.
* They hold no internal path, so chip timing with them leaves out every path
  inside the block, which the block's own sign-off covers.

Two checks compare the views with the layout. The Liberty check times the
routed block at each corner and requires every port arc of the view to agree
within 10 ps. The abutment check places two instances side by side and
requires every chain pin to meet its partner at zero offset. These
notes quote no figures from the views or from either check.

Not checked
-----------

* The M8 crossings are an assumption of the block. No chip grid has been
  analysed with the block.
