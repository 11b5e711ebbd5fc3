Mutants 01: first mutant run
============================

``signoff run signoff/cromarty_mtc.toml --only lock,design,bench,mutants,coverage``
on the RTL of the first full bench passed lock, design, bench (ten runs) and
coverage, and failed mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1957 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

The control mutants passed. The survivors over all modules were a bit of
|dx| in slot 45, bit 14 of a distance compare in group 2, bit 0 of a distance
total in group 5, the enable of the fourth record queue entry, the meta write
of a freed slot, the head padding condition and the enable of u_act_ram1.
The bench took 328 s of CPU for its runs, far over the 40 s aim, because a
patch takes about 18,000 cycles and the design simulates at about 20,000
cycles a second.

Fixes that followed: the tracks run claims slots 20, 43 and 45 at exact
distances, fills the record queue with distinct records, and changes
CTRL.camera and EXIT_Y with the chain stalled. Run by hand, each of the first
four survivors and the control survivor on EXIT_Y now fails the bench. The
n = 63 case became its own run, and the workload was shortened to 28 blobs,
which moved FIGURE patch_cycles from 17,415 to 18,113.
