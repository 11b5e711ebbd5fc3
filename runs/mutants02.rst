Mutants 02: after the survivor tests
====================================

``signoff run signoff/cromarty_mtc.toml --only lock,design,bench,mutants,coverage -j 5``
on commit a68ce98 (eleven runs) passed every check:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 259 s
   PASS  bench        15 of 15 items passed, 265 s
         note: the runs took 261 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1961 s
   figures: bench_patch_cycles=18113

Four mutants survive, and are kept here as known weaknesses of the bench:

* u_act_ram1 chip enable stuck at 1, and patch_rd_en stuck at 1 in L1: both
  add reads whose data nothing uses, so no output changes. The check did not
  set them aside.
* sweep_live stuck at 1 in the metadata write of the sweep: a freed slot's
  metadata word is written too. The word is rewritten by the slot's next
  first embedding before it is read, so no output changes; no proof was run.
* 'layer != LAYER_HEAD' stuck at 1 in the even-pixel padding condition of
  conv_engine: in the head the pixel and tap counters that the rest of the
  term needs were not driven to the padding case by any run. Whether an input
  reaches it is not decided.

The bench runs take 261 s of CPU against the 40 s aim. Filling all 64 slots
and holding a track past 63 embeddings need about 2.3 million core cycles of
convolution, and the design simulates at about 20,000 cycles a second, so the
aim is not met while those checks stay.
