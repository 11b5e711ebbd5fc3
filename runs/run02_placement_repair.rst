Run 02: setup repair after placement
====================================

Run 02 is run 01's netlist with the chain flops fixed beside their pins and
setup repair after detailed placement. It brought WNS from -108.8 ps to
-41.2 ps, inside the -47 ps allowed before routing:

.. code-block:: text

   FIGURE setup_wns_ps -41.2
   FIGURE setup_tns_ps -346.6
   FIGURE setup_violations 18
   FIGURE unit_wns_ps.u_result_chain -41.2/18

The 18 remaining endpoints are the east output register, through the output
mux whose data input still came from the west skid buffer:

.. code-block:: text

   613.0  613.0 v input external delay
    23.0  655.4 v input251/Y (BUFx12f_ASAP7_75t_SL)
    36.7  692.1 v u_result_chain/_0960_/Y (OR2x6_ASAP7_75t_SL)
   125.1  850.6 v u_result_chain/_1231_/Y (OA211x2_ASAP7_75t_SL)
    68.4  919.0 ^ u_result_chain/_1232_/Y (AOI21x1_ASAP7_75t_SL)
   -41.2   slack (VIOLATED)

Placed cells grew from 128,863 to 130,849 (17,587 um2). Hold at the fast
corner before a tree reads -13.4 ps on 384 endpoints, which the clock-tree
stage has to repair.
