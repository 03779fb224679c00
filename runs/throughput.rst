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

The goal is not met. The figure stands in ``signoff/pending`` with this
cause.
