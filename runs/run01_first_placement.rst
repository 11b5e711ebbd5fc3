Run 01: first placement of the full design
==========================================

The first synthesis of the full RTL gave 128,863 cells with 16,397 um2 of
standard cells and 13,702 um2 of macros, against the plan's 50,500 cells
(synthesis of run 01, scripts/cell_count.py):

.. code-block:: text

   u_track_assoc          track_assoc         54403    6795    155   10325     7089.7
   u_conv_engine          conv_engine         52310    5748     73    9851     6321.6
   u_csr                  csr                  8527    2625    104    1154     1273.2
   total                                     128863   17100    338   23713    16396.5
   standard cells 128863 (16396.5 um2), macros 9 (13701.7 um2), SLVT 18.4% of cells

The floorplan script sized the core from these areas:

.. code-block:: text

   Floorplan: core 292.032 x 194.670 um (56849.9 um2), aspect 1.5001
   Floorplan: starting utilization 52.94%
   Macros: MAC slot 123.73 um between the weight macros, 113.73 um of rows

Global placement met its routability target (weighted congestion 0.9407). The
placed design missed setup by 108.8 ps on 42 endpoints, every one in
result_chain and every one from chain_out_ready:

.. code-block:: text

   613.0  613.0 v input external delay
    10.1  623.1 v chain_out_ready (in)
    53.1  722.2 v u_result_chain/place13003/Y (BUFx6f_ASAP7_75t_L)
    50.2  772.4 v u_result_chain/place13002/Y (BUFx6f_ASAP7_75t_L)
    98.6  870.9 v u_result_chain/_1310_/Y (OR3x1_ASAP7_75t_L)
    ...
          994.3   data arrival time at u_result_chain/chain_in_ready (D)
  -108.8   slack (VIOLATED)

chain_out_ready enters on the east edge and popped the skid buffer at the west
edge, which also set chain_in_ready, so the path crossed the 290 um block
inside the 265 ps that the 613 ps budget leaves. The other paths from
chain_out_ready fanned out to the 65 east output flops through two BUFx3
levels (-92.7 ps).

Every path outside result_chain met timing, including the weight words into
the MAC array and the association pipeline.

Fixes that followed:

* result_chain now sends records from the west skid buffer to a four-entry east
  queue on credits, so chain_out_ready reaches only flops at the east edge
  (run 03).
* Setup repair after detailed placement (flow/place_repair.tcl), since the
  stock flow repairs setup only after the clock tree (run 02).
* The skid buffer and output register flops are fixed beside their pins before
  global placement (flow/chain_ends.tcl).

Not checked in this run: clock tree, routing, hold after the tree.
