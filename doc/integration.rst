Integration notes
=================

These notes are for the chip team that places six ``cromarty_mtc`` instances in
a row across the belt. The ports and registers are in doc/interface.rst and the
function in doc/spec.rst.

Abutment
--------

The instances abut east to west. Each ``chain_in_*`` pin on the west edge lies
at exactly the y and on the same layer as its ``chain_out_*`` partner on the
east edge, in the order valid, data[0] to data[63], ready, alternating M4 and
M6, between 5 and 35 um above the south edge. Abutted instances connect with no
routing. The westmost instance's ``chain_in_valid`` is tied low, and the
eastmost instance's ``chain_out_*`` go to the result sink.

The chain budget is 613 ps outside each pin on each side, counted from the
mean clock arrival at the port registers. Two neighbours see the same latency
because each block's insertion delay is held to at most 350 ps at SS with at
most 80 ps of skew, so the chip clock must reach the six ``core_clk`` pins with
the same latency, within the chip's own skew budget.

Clocks and resets
-----------------

``core_clk`` and ``fab_clk`` enter on the south edge and are asynchronous.
``chain_rst_n`` is driven for all six instances together, so that a core reset
of one instance (``core_rst_n``) never loses a neighbour's record. Each reset
is at least 4 cycles of its clock long (doc/spec.rst, Resets).

Power
-----

The block's supply pins are its M7 straps, VDD and VSS. Nothing is drawn on M8
or M9, which belong to the chip grid. The block's IR-drop analysis feeds the
M7 straps only where the chip's M8 straps cross them. It assumes M8 straps
running east to west across the block with VDD and VSS alternating every 20 um,
so each rail repeats at a 40 um pitch. The 3% per rail of the block's
specification is the drop below the M7 pins. The chip grid's own drop above M7
is budgeted by the chip.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are in
the core_clk domain and chain 15 in the fab_clk domain. Shift runs at 10 ns
with ``scan_en`` and ``test_mode`` high. In test mode each reset synchronizer
follows its pin.
