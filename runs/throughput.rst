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
descriptor macros' address pins, so it was not adopted. The next two
sections test the link lane as the cause.

Link lane
---------

The figure of the frozen RTL was next tested against the cause named
above by relieving the link lane in copies of the RTL, with a probe of
the same kind and the same workload on seeds 1 to 8. Each variant was run
through the twelve bench runs on seed 1. None of them is adopted.

- A, the bound: the link memory is modelled with one read and one write a
  cycle, the lane starts an operation in every cycle, the pipeline keeps
  its depth and X1 forwards from all three writes in flight. The POPRSP,
  DSC and REL queues are four deep, since the room rule now counts two
  operations more.
- B: any operation may start in any cycle except the one in which the
  operation read three cycles earlier writes. The ``slots`` run fails
  (a command followed the one before by 9 cycles against a round trip of
  8), so B is rejected.
- B2: a read always gets the single-port macro, and every result goes
  into a four-entry write buffer that writes the macro in a cycle without
  a read. X1 takes the word leaving X1 first, then the newest buffered
  word of its row, then the macro. A read starts only when the buffer can
  take every result ahead of it. The macro count and sizes stay as they
  are, and synthesis of the units gives about 960 cells more a bank
  (7,600 in all).

.. list-table::
   :header-rows: 1

   * - Seed
     - ea62b36 (frozen)
     - A, two-port bound
     - B, fixed write slot
     - B2, write buffer
   * - 1
     - 0.9731
     - 0.9897
     - 0.9773
     - 0.9880
   * - 2
     - 0.9679
     - 0.9877
     - 0.9724
     - 0.9816
   * - 3
     - 0.9653
     - 0.9919
     - 0.9773
     - 0.9906
   * - 4
     - 0.9709
     - 0.9952
     - 0.9813
     - 0.9929
   * - 5
     - 0.9660
     - 0.9947
     - 0.9769
     - 0.9903
   * - 6
     - 0.9685
     - 0.9864
     - 0.9761
     - 0.9847
   * - 7
     - 0.9671
     - 0.9905
     - 0.9765
     - 0.9935
   * - 8
     - 0.9722
     - 0.9905
     - 0.9782
     - 0.9825
   * - mean
     - 0.9689
     - 0.9908
     - 0.9770
     - 0.9880
   * - bench runs, seed 1
     - 12 of 12
     - 12 of 12
     - 11 of 12
     - 12 of 12

Means of the probe over the eight seeds:

.. list-table::
   :header-rows: 1

   * - Probe
     - frozen
     - A
     - B2
   * - even slots busy
     - 0.736
     - 0.407
     - 0.408
   * - POP round trip, cycles
     - 10.7
     - 8.9
     - 9.3
   * - cycles without POP credit
     - 0.32
     - 0.44
     - 0.41
   * - DUEs refused by the segmenters
     - 0.27
     - 0.32
     - 0.30
   * - segmenter waits on a descriptor, on a SOP
     - 0.30, 0.16
     - 0.31, 0.16
     - 0.31, 0.15
   * - requests accepted a cycle
     - 0.967
     - 0.988
     - 0.985

The lane is the larger limit, but not the only one. With it relieved
(A) every seed gains about 0.02 and none reaches 1.0, the best being
0.9952. The lane is then 41% busy, and the segmenters refuse DUEs in a
third of cycles while they wait on descriptor reads and SOPs, which is
where the segmenter and store prototype above worked. Removing a lane
operation from each segment was judged by reasoning only and not built:
an ENQ to a listed QP needs the old tail, a POP needs the head and
``cal_link``, and a QP's LINK and its next POP are usually a wheel turn
apart, so none of them can go.

Both limits relieved
--------------------

The segmenter and store change of the earlier prototype (S) was built
again from its description above, since its RTL was not kept, and joined
to B2. The rebuilt S gives 0.9733 on the frozen RTL against the recorded
0.9746, with its probe figures in line with the record. A last step gave
the crossbar's SOP buffers two entries (X).

.. list-table::
   :header-rows: 1

   * - Seed
     - S
     - B2 and S
     - B2, S and X
   * - 1
     - 0.9744
     - 0.9890
     - 0.9800
   * - 2
     - 0.9721
     - 0.9864
     - 0.9794
   * - 3
     - 0.9725
     - 0.9935
     - 0.9841
   * - 4
     - 0.9787
     - 0.9930
     - 0.9883
   * - 5
     - 0.9735
     - 0.9917
     - 0.9845
   * - 6
     - 0.9749
     - 0.9908
     - 0.9801
   * - 7
     - 0.9682
     - 0.9882
     - 0.9886
   * - 8
     - 0.9719
     - 0.9889
     - 0.9859
   * - mean
     - 0.9733
     - 0.9902
     - 0.9839

All three pass the twelve bench runs on seed 1. B2 with S is the best
design measured, 0.986 to 0.994, and misses 1.0 on every seed. With it
each segmenter waits on descriptor answers in 0.25 of cycles and on its
SOP register in 0.21, and the calendars withhold POPs in a third of
cycles. Two-entry SOP buffers halved the SOP wait but the intake then
accepted only 0.962 requests a cycle, and the figure fell on seven seeds.
The remaining 1% is spread over the segmenters, the store and the
intake, and the probe shows no single head-of-line limit left.

Neither B2 nor S has been synthesized to timing, linted, proved or
mutated, and the prototypes' own simulation checks were never seen to
fail. B2 adds about 7,600 cells and a one-cycle loop through X1's
forward logic, since two operations on a row can now be a cycle apart.
Taking in B2 and S would give about 0.99 at the cost of a new layout of
both revisions after freeze, for a figure that still misses.

The goal is not met. Three designs after freeze were measured on all
eight seeds: the segmenter and store change (0.975 mean), the link lane
with a write buffer or at its two-port bound (0.988 and 0.991), and both
together (0.990). The figure of the frozen RTL stands in
``signoff/pending`` with the cause above.
