Sustained throughput
====================

The bench's ``workload`` run prints ``FIGURE segments_per_cycle``: the
segment commands on both links over 10,000 cycles from the first command,
with 512 QPs over every bank and both ports, 11,600 single-segment READs,
rates above the engine's capacity and credits returned after one to three
cycles. The locked goal is 1.0. Up to release 1.0 each step below was
found with a probe, a copy of the bench that counts stalls and busy cycles
in every unit through hierarchical references, which was not kept. From
release 1.1 on the probe is a bench of its own (``make throughput``, last
section).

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

In release 1.0 the goal was not met. Three designs after freeze were measured on all
eight seeds: the segmenter and store change (0.975 mean), the link lane
with a write buffer or at its two-port bound (0.988 and 0.991), and both
together (0.990). The figure of the frozen RTL stood in
``signoff/pending`` with the cause above.

Release 1.1: a budget of accesses per segment
---------------------------------------------

The designs above moved latency and buffering around occupancies that
the specification itself counts, so this round began with a budget
(specification, *Throughput budget*) and a bench of its own to measure
it. ``make throughput`` runs the locked workload on seeds 1 to 8 and a
paced case (``tests/throughput/paced_tb.sv``: 512 QPs backlogged at
rates that offer 0.898 segments a cycle, each served from a wheel
slot) with probes on every macro, crossbar channel and segmenter, and
prints the occupancies beside the figures. ``make throughput
DESIGN=name`` does the same for a design kept as a patch against the
RTL in ``tests/throughput/designs/``, so every figure below names a run
that can be repeated. The probe showed one limit that the earlier
record had missed: the single REL channel into the store was busy in
99% of cycles, and since every segment frees one descriptor and the
channel takes one a cycle, no design behind it could pass one segment a
cycle for long.

.. list-table::
   :header-rows: 1

   * - Design (``DESIGN=``)
     - Seeds 1 to 8
     - Mean
     - Paced
     - Cells (synthesis)
   * - release 1.0 (``release_1_0``)
     - 0.9731 0.9679 0.9653 0.9709 0.9660 0.9685 0.9671 0.9722
     - 0.9689
     - 0.7087
     - 116,073
   * - link lane with a word buffer of eight (``link_lane``)
     - 0.9892 0.9858 0.9898 0.9937 0.9891 0.9843 0.9843 0.9921
     - 0.9885
     - 0.7641
     - not run
   * - segmenter reading from its DUE queue, SOP queue (``segmenter``)
     - 0.9725 0.9725 0.9704 0.9752 0.9739 0.9698 0.9686 0.9778
     - 0.9726
     - 0.7244
     - not run
   * - the same, CLOSE for every last segment (``segmenter_close_all``)
     - 0.9294 0.9368 0.9257 0.9294 0.9523 0.9285 0.9282 0.9365
     - 0.9334
     - 0.7383
     - not run
   * - store clearing link words on release (``store_release_clear``)
     - 0.7220 0.7244 0.7263 0.7248 0.7259 0.7220 0.7239 0.7281
     - 0.7247
     - 0.6583
     - not run
   * - design 1: link lane and segmenter (``lane_seg``)
     - 0.9851 0.9898 0.9895 0.9905 0.9887 0.9818 0.9889 0.9885
     - 0.9879
     - 0.7423
     - 127,383
   * - design 2: design 1 with two REL and two DSC channels and the ranked store (``chan_8``)
     - 1.0504 1.0562 1.0547 1.0583 1.0501 1.0550 1.0579 1.0576
     - 1.0550
     - 0.8985
     - 130,343
   * - design 2 with a buffer of four (``chan_4``)
     - 1.0471 1.0468 1.0472 1.0544 1.0461 1.0459 1.0484 1.0501
     - 1.0482
     - 0.8984
     - not run
   * - design 2 with a held queue of three (``chan_8_hold3``)
     - 0.8018 0.8025 0.8030 0.8025 0.8028 0.8004 0.8024 0.8017
     - 0.8021
     - 0.7384, BENCH FAIL (QPs fall behind to the late list, no wheel writes)
     - not run
   * - adopted: design 2 with a buffer of four and the review's fixes (``rtl/``)
     - 1.0487 1.0471 1.0479 1.0519 1.0485 1.0506 1.0523 1.0473
     - 1.0493
     - 0.8988
     - 125,863 (bdda308), 125,582 at 4ff1fcf with the same figures

Every run passes (``BENCH PASS`` on each seed and in the paced case)
except the paced case of ``chan_8_hold3``, whose QPs fall behind their
rates and leave the wheel, which the paced bench fails. The figures of a
design are the same on every repeat, since the simulator is seeded.

.. list-table::
   :header-rows: 1

   * - Probe (mean of seeds 1 to 8; paced)
     - release 1.0
     - design 1
     - design 2
     - adopted
   * - busiest link macro, accesses a cycle
     - 0.726; 0.536
     - 0.625; 0.462
     - 0.537; 0.346
     - 0.662; 0.499
   * - busiest descriptor link macro
     - 0.650; 0.599
     - 0.664; 0.591
     - 0.680; 0.675
     - 0.681; 0.675
   * - busiest REL channel, busy
     - 0.985; 0.819
     - 0.994; 0.821
     - 0.804; 0.449
     - 0.803; 0.450
   * - busiest DSC channel, busy
     - 0.778; 0.960
     - 0.764; 0.927
     - 0.143; 0.577
     - 0.143; 0.580
   * - segmenters refuse a DUE
     - 0.266; 0.370
     - 0.266; 0.359
     - 0.152; 0.018
     - 0.131; 0.021
   * - segmenter read held at the store
     - 0.253; 0.136
     - 0.273; 0.161
     - 0.253; 0.236
     - 0.248; 0.243
   * - segmenter SOP waiting
     - 0.217; 0.436
     - 0.274; 0.456
     - 0.128; 0.066
     - 0.138; 0.055
   * - intake takes a request
     - 0.967; 0.707
     - 0.981; 0.750
     - 0.988; 0.898
     - 0.983; 0.898

Design 1 puts a word buffer of eight entries in each bank's link lane
and lets the lane start an operation in any cycle, so an operation
whose word the buffer holds writes without reading. The macro's
accesses fall from 5.8 to 4.8 a segment, and the segmenter's reads
leave from its DUE queue. The figure rose to 0.988 and stopped there,
because the single REL channel into the store, which takes one finished
descriptor a cycle, stayed busy in 99% of cycles. Design 2 splits REL
and DSC into two channels each (banks 0 to 3 and 4 to 7), gives the
store a refill two descriptors wide, a held queue of six intake writes
with credits, and ranked access to each macro pair that bounds a
segmenter read's wait at four cycles (review row V21). It passes 1.0
on every seed (1.050 to 1.058) and serves the paced case at its full
offered load (0.8985 of 0.898). The REL channels then read 80% busy,
but they carry about 0.53 a cycle each and the rest is time spent
waiting to push while the intake's FIFO is full. The adopted RTL keeps
design 2 with a buffer of four entries, which gives the same figure
within 0.006 for about 6,500 cells less, and the two fixes of the
release 1.1 review (``doc/design_review.rst``, W1 and W3).

Three parts were measured on their own and dropped. Ending every
request in CLOSE removes LINK with done 1 but costs a CLOSE and usually
a LINK with done 0 in its place, a lane operation more per request that
the QP had more queued behind (0.933). Clearing a descriptor's link word
on release instead of at the intake cuts the store's link accesses from
2.6 to 2.35 a segment, but the clear then holds finished descriptors
back from the intake's FIFO, which ran nearly empty (0.725). A held
queue of three intake writes, against six credits' worth of round
trip, starves the intake in the same way (0.802).

The occupancies against the budget are in the specification. Three
rows stay above the ceilings there: the link macro at 0.60 in the
workload with four entries, the descriptor link macro at 0.64 and 0.75,
and the segmenter's read at about 1.5 cycles offered per segment.
