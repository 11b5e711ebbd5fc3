Bench short: fewer patches in the long bench runs
==================================================

The twelve bench runs took 495 s of CPU on RTL against the 40 s aimed at, and
the gate-level runs of sign-off repeat them eight times at about 0.7 us of
simulated time a second. We measured each run, found where its time goes and
cut the cases down where a run can test less data without testing fewer
behaviours.

Cause
-----

Nearly all of the simulated time is convolution and weight loading:

* every accepted blob that is not dropped is convolved, and the engine takes
  18,114 core cycles (17.1 us) a patch, as the workload run measures;
* a full load of the 491 weight words and 96 requantization words is about
  4,500 AHB writes, each of which crosses to the core, and takes about 81,500
  core cycles (77 us). Every run that convolves loads once after each core
  reset.

A run's core cycles are within a few percent of 18,114 times its convolutions
plus 81,500 times its loads (tracks: 163 convolutions and one load against
3,039,799 cycles). Idle waits, timeouts and resets add little. The
convolutions per run came from the case generators, which in places sent more
blobs than the behaviour under test needs:

* tracks crossed all 63 tracks of the full table over the line with the chain
  stalled, so 63 claiming blobs (1.1 ms) served a check that needs the record
  queue full and the sweep waiting;
* weight_reset reloaded every weight and sent two blobs after each of its six
  cut writes;
* head sent more than one object in three of its eight head settings, where
  one object shows the rule;
* chain sent three blobs a frame in each of its four ready patterns;
* workload ran 28 blobs over six frames;
* saturate sent three late blobs after the track reached n = 63.

Fix
---

The generators (model/gen_cases.py, tests/directed_cases.py) now send:

* tracks: 9 exits in the stalled sweep, slots 1, 2, 8, 16, 20, 32, 43, 45 and
  63. They set and clear every bit of the slot field, take in every track
  that has a velocity (so none of the other 54 coasts over the line) and the
  three exact-distance claims (slots 20, 43, 45), fill the record queue, and
  leave four records after the camera and EXIT_Y change. The generator
  asserts that no track outside the set crosses the line;
* weight_reset: the six cut writes, each followed by the reads of every
  staging and control register at its reset value, then one reload and one
  record. A late write from an earlier cut would show in WADDR, which is read
  at zero after every cut, and the reload overwrites every word, so one
  record after the last cut checks what one after each cut did;
* head: one object instead of two for the negative and tie settings, and two
  instead of four for the plain one, which must give two classes (9 records
  instead of 13);
* chain: two blobs a frame, 8 local records against the same 126 passing ones;
* workload: 15 blobs over four frames, 6 objects. The figure window closes at
  the last record, so the generator now asserts that the last frame gives a
  record, or the convolutions of its blobs would fall outside the window (five
  frames gave 16,987 cycles a patch for that reason). Four frames give 18,120
  cycles a patch against 18,114 from the 28-blob run, both under 20,703;
* saturate: one late blob. The blob that carries the track over the line is
  the second embedding offered at n = 63.

Runs crc, assoc, frames, ahb, reset_ahb and reset, and the other three
directed cases, are unchanged: each of their blobs feeds a record that checks
an association, a frame rule or a reset step.

Results
-------

Before is ``signoff run --only bench -j 4`` on commit fac73d3, after is the
bench of ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on
commit a3f5c73. Simulated time is core cycles at 0.943 ns. The gate-level
column is the simulated time at 0.7 us a second, for one start on one
netlist.

.. list-table:: Bench runs on RTL
   :header-rows: 1

   * - run
     - core cycles before
     - after
     - simulated (us) before
     - after
     - CPU (s) before
     - after
     - gate level (min) after
   * - crc
     - 338,706
     - 338,706
     - 319
     - 319
     - 15.9
     - 15.5
     - 8
   * - assoc
     - 826,254
     - 826,254
     - 779
     - 779
     - 38.1
     - 39.6
     - 19
   * - tracks
     - 3,039,799
     - 2,059,324
     - 2,867
     - 1,942
     - 155.2
     - 93.4
     - 46
   * - saturate
     - 1,302,065
     - 1,265,658
     - 1,228
     - 1,194
     - 60.5
     - 53.5
     - 28
   * - frames
     - 555,377
     - 555,377
     - 524
     - 524
     - 25.8
     - 23.6
     - 12
   * - head
     - 599,785
     - 454,746
     - 566
     - 429
     - 29.4
     - 19.5
     - 10
   * - chain
     - 517,710
     - 372,802
     - 488
     - 352
     - 24.3
     - 17.0
     - 8
   * - ahb
     - 161,434
     - 161,434
     - 152
     - 152
     - 6.5
     - 6.2
     - 4
   * - reset_ahb
     - 50,000
     - 50,000
     - 47
     - 47
     - 2.1
     - 2.5
     - 1
   * - reset
     - 487,158
     - 487,158
     - 459
     - 459
     - 24.0
     - 19.1
     - 11
   * - workload
     - 588,987
     - 353,587
     - 555
     - 333
     - 31.5
     - 14.6
     - 8
   * - exit_class, exit_once, frames_lost, weight_reset
     - 1,743,150
     - 1,151,824
     - 1,644
     - 1,086
     - 81.3
     - 45.1
     - 26
   * - total
     - 10,210,425
     - 8,076,870
     - 9,628
     - 7,616
     - 494.6
     - 349.7
     - 181

The sign-off lines of the run after:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  bench        16 of 16 items passed, 270 s
         note: the runs took 350 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2704 s
   figures: bench_patch_cycles=18120

What is left
------------

The cut is 21% of the simulated time and 29% of the CPU time, far from the
tenfold cut that would bring the gate-level runs under an hour. At 0.7 us a
second the 96 gate-level runs would take about 87,000 s of CPU, some 104
minutes on 14 cores, with tracks the longest at about 46 minutes. Two runs
have a floor that no case can go below:

* tracks must fill all 64 slots to show a blob dropped with every slot in
  use, and every reservation is convolved: 64 patches, about 1.16 M cycles;
* saturate must sum 63 embeddings into one track to reach n = 63: 63 patches,
  about 1.14 M cycles.

The other runs still spend most of their time on convolutions that feed the
records checking association and frame rules, and on a weight load of 77 us
in each run and after each core reset. Fewer loads are not possible, because
the specification asks for a reload after every core reset. Faster loads
would need weights that repeat across consecutive words, so that the bench
writes only the staging registers that change. That changes the data of
every case and was not tried. The bench time stays open
(own:bench_time in signoff/pending).

The mutant check caught 27 of 30 over all modules (90%, at least 85) and 19
of 20 in control (95%, at least 70). It took 2,704 s, against 3,665 s in
mutants 03. The survivors are the four of mutants 03: the u_act_ram1 enable,
sweep_live in the meta write of track_update, the head term of pad_even and
the L1 term of the patch read enable. Three of them add memory reads or
writes that no output shows, and no bench case has found a head result that
the pad_even term changes. No test was added for them. A
mutant that hangs a run still costs the run's watchdog, which is three times
the expected convolution time.

Not run: the gate-level runs (no final netlist yet), so their times above are
estimates from the RTL cycles at the 0.7 us a second of the earlier
gate-level runs on run 06's netlists.
