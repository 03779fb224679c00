Sustained throughput
====================

The bench's ``workload`` run prints ``FIGURE segments_per_cycle``: the
segment commands on both links over 10,000 cycles from the first command,
with 512 QPs over every bank and both ports, 11,600 single-segment READs,
rates above the engine's capacity and credits returned after one to three
cycles. The locked goal is 1.0. Each step below was found with a probe, a
copy of the bench that counts stalls and busy cycles in every unit through
hierarchical references; the probe is a working tool and is not kept.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Figure
     - Cells (synthesis)
   * - 98c1957
     - first integration; four walkers, ghosts for emptied queues
     - 0.611
     - 104,806
   * - ba6038f, 79a1dd7
     - CLOSE in place of ghosts, eight walkers, far list
     - 0.740
     - 115,226
   * - 3c7a1ab
     - ENQ takes turns in the link lane; REL channel for finished
       descriptors; a POP credit off by one fixed
     - 0.894
     - 115,826
   * - cec4316
     - POPs in spare odd cycles of the link lane; pending QPs as recheck
       DUEs; LOP buffers two deep
     - 0.923
     - about 119,300 (units kept)
   * - a027d24
     - intake ENQ queue of three entries past busy banks; descriptor store
       grants by waiting time
     - 0.973
     - 116,073
   * - ea62b36
     - RTL freeze (AXI4-Lite bridge only; the figure is a027d24's)
     - 0.973
     - 116,073

What the probe found at each step:

- At 0.611 each of the four walkers waited for a POPRSP 93% of the time,
  and a third of all POPs found a ghost, a QP whose queue had emptied but
  that still sat on a list. CLOSE removed the ghosts and eight walkers
  covered the round trip of about eight cycles.
- At 0.740 the intake took only 0.67 requests a cycle, because ENQ got the
  link lane only when no LOP or CLOSE wanted it. Once ENQ took turns, the
  single DSC channel from the banks to the store saturated with one FREE per
  request plus the WRITE_NEXTs, which REL took off it.
- At 0.894 the link lanes were 77% busy with a fifth of their decisions
  idle. A POP writes nothing, so it now uses an odd cycle whose write slot
  is free; about a third of POPs take such a slot.
- At 0.923 the segmenters bind. Each sends about 0.46 commands a cycle and
  waits about a quarter of the time on a SOP stuck behind a busy bank, and
  another quarter on descriptor reads; when they refuse DUEs the calendars
  stop popping. Relieving them in a test copy moved the limit to the
  intake's single ENQ register.

Measured and rejected: ENQ at absolute priority (0.769), ENQ buffers four
deep (0.801), DSC and REL merge buffers one deep (2% lower), a segmenter
queue eight deep (no gain), twelve walkers (0.6% for more cells).

Eight seeds
-----------

The goal asks for 1.0 on every seed. The frozen RTL (ea62b36), run with
``+test=workload +seed=N`` on the bench of fa1aca1, and a
prototype of the segmenter and descriptor store described below:

.. list-table::
   :header-rows: 1

   * - Seed
     - ea62b36 (frozen)
     - Prototype (not adopted)
   * - 1
     - 0.9731
     - 0.9753
   * - 2
     - 0.9679
     - 0.9697
   * - 3
     - 0.9653
     - 0.9720
   * - 4
     - 0.9709
     - 0.9779
   * - 5
     - 0.9660
     - 0.9751
   * - 6
     - 0.9685
     - 0.9718
   * - 7
     - 0.9671
     - 0.9763
   * - 8
     - 0.9722
     - 0.9786
   * - mean
     - 0.9689
     - 0.9746

Segmenter reads and SOPs, intake
--------------------------------

After freeze we went back to the three limits that the probe had found
at 0.973, with a prototype in a copy of the RTL and the same probe:

- The segmenter's descriptor reads now leave from its four-entry DUE
  queue through a read pointer, so a read that waits at the store no
  longer refuses the next DUEs. The store lets a held intake write wait
  for a free cycle of its macro pair instead of taking the pair from a
  segmenter read in the cycle after it gave way. The segmenters then
  waited for descriptor answers in 0.25 and 0.27 of cycles (0.30 and
  0.31 before), and refused DUEs in 0.24 and 0.22 (0.27 and 0.26).
- A SOP queue per bank in the segmenter, so that a SOP for a busy bank
  no longer holds the link's later commands, measured 0.9741 against
  0.9753 on seed 1, so it was dropped.
- The intake already sends ENQs past busy banks (a027d24). It accepted
  a request in 0.97 of cycles and the backlog fell only from 716 to 649
  in the window, so the engine, not the intake, sets the rate.
- Also measured and rejected on the prototype: two descriptor reads in
  flight with tags (0.9721), a DUE queue eight deep (0.9679), POPs while
  two DUEs wait (0.9747), twelve walkers (0.9728).

With the prototype, each calendar has about 5.3 of its eight walkers
waiting for a POP answer and 2.4 holding a POP that cannot be sent, so a
POP's round trip is about 11 cycles against 6 to 8 without contention.
The banks' link lanes are busy in 74% of their even slots and an ENQ
loses 11% of its arbitration turns. The limit is now the link lane's
capacity per segment inside the bank, which the segmenter and store
cannot move.

The prototype raises the mean by 0.006 and misses 1.0 on every seed.
Taking it in would mean a new layout of both revisions after freeze for
a figure that still misses, with three more gate levels ahead of the
descriptor macros' address pins, so it was not adopted. Reaching 1.0 would
need more link-lane capacity per segment in the bank, which changes the
bank and, with more link accesses a cycle, its macros and the floorplan.

The goal is not met. The figure of the frozen RTL stands in
``signoff/pending`` with this cause.
