Mutants 03: sign-off on the sources of the frozen RTL
=====================================================

``signoff run signoff/cromarty_mtc.toml --only lock,design,bench,coverage,mutants -j 4``
on the frozen RTL with the twelve bench runs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  bench        16 of 16 items passed, 562 s
         note: the runs took 491 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 3665 s
   figures: bench_patch_cycles=18114

Both mutant bars are met. Four mutants survive and are kept as known
weaknesses of the bench:

* u_act_ram1 enable stuck at 1 (ram_256x64.sv), an extra read of the
  activation memory;
* sweep_live stuck at 1 in the meta write of track_update, a meta write of a
  slot that is not live;
* the head term of pad_even in conv_engine stuck at 1;
* the L1 term of the patch read enable in conv_engine stuck at 1 (control
  group).

All four survived in mutants 02 as well, and no test was added for them yet. The bench time is still far
over the 40 s aimed at.
