Run 04: the test command on a clean checkout
============================================

``.ci/run`` (``make test``) ran on a fresh clone of commit d43c4b2 with an empty
HOME. Synthesis gave the same netlist as run 03 (identical checksum of
1_2_yosys.v, 122,719 cells), yet placement did not repeat run 03's timing:

.. list-table:: Run 03 against run 04
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup WNS (ps)
     - -28.3
     - -44.5
   * - setup TNS (ps)
     - -82.2
     - -151.3
   * - failing endpoints
     - 5
     - 5
   * - hold WNS, ideal clocks (ps)
     - -16.1
     - -15.2
   * - placed cells
     - 125,256
     - 125,253

Both stay inside the -47 ps allowed before routing, on the same five east-queue
endpoints from chain_out_ready. Run 03 was resumed at global placement after a
stop in the chain-end hook, while run 04 ran straight through; the flow is
otherwise the same at 8 threads. Why the two placements differ was not found,
so the flow is not yet shown to repeat exactly, and the README quotes the worse
figure.

Step times: sign-off on the sources 1,965 s and synthesis through placement
1,540 s side by side, then the flow checks 254 s.
