Run 03: result chain with an east queue
=======================================

Run 03 is the first placement of the RTL in which result_chain passes records
from the west skid buffer to a four-entry east queue on credits, so that
chain_out_ready no longer crosses the block. The flow is that of run 02
(chain flops fixed beside their pins, setup repair after placement).

Synthesis gave 122,719 cells (15,858 um2). track_assoc had also changed since
run 01: the gate is applied once after the minimum, which saved 7,500 cells.

.. code-block:: text

   Floorplan: core 289.170 x 192.780 um (55746.2 um2), aspect 1.5000
   Floorplan: starting utilization 53.03%
   Macros: MAC slot 120.87 um between the weight macros, 110.87 um of rows

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS (ps)
     - -41.2
     - -28.3
   * - setup TNS (ps)
     - -346.6
     - -82.2
   * - failing endpoints
     - 18
     - 5
   * - placed cells
     - 130,849
     - 125,256

The five remaining endpoints are the east queue's pointers and count. The pop
decision travels through two buffers and an OR3 whose input arrives late
because the queue's control flops are not fixed beside the east pins as the
output register is:

.. code-block:: text

   613.0  613.0 ^ input external delay
    17.0  635.7 ^ input251/Y (BUFx6f_ASAP7_75t_SL)
    79.6  754.4 v u_result_chain/place10964/Y (BUFx12f_ASAP7_75t_SL)
   112.9  867.2 v u_result_chain/_2892_/Y (OR3x1_ASAP7_75t_SL)
          915.0   data arrival at u_result_chain/east_read_q[1] (D)
   -28.3   slack (VIOLATED)

The next fix is to fix the east queue's control flops beside the east pins in
flow/chain_ends.tcl. Flow checks, the floorplan check (20 of 20) and
``signoff run --early`` on the placed database passed. Hold (-16.1 ps at the
fast corner with ideal clocks) waits for the clock tree. The layout picture is
place_run03.png.
