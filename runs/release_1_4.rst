Release 1.4: trains, the store's pushes, and a new layout of both revisions
==========================================================================

Release 1.3 left three pacing faults at the ports and one wait without a
bound inside the store. A train could be held off for good behind a busy
bank, a train could read a time that a context write had moved ahead as
one far behind, a second fast QP on a port went round the wheel for each
segment, and a free-list push could wait behind reads for as long as the
reads went on. This round mended all four, took the review of the mends,
and laid out both revisions once.

Faults and their tests
----------------------

Each test below was written first and fails on the RTL of df571d3
(3a93d98). All four pass on the RTL of 9b6198d, which c07d67e lays out.

.. list-table::
   :header-rows: 1

   * - Run
     - df571d3
     - 9b6198d
   * - ``train_busy_bank`` (directed): 32 QPs of one bank kept busy on
       both links
     - one QP stopped for good 8 segments into its request, longest gap
       11,887 cycles
     - longest gap 152 cycles (mean 64.1 and 64.0 on the two links)
   * - ``train_written_time`` (directed): a context write moves a train's
       QP 400 to 800 cycles ahead
     - the next segment left hundreds of cycles before the new time
     - no segment early
   * - ``train_pair`` (directed): two QPs at 120,000 units on one port,
       256-byte segments
     - the second QP got 70% of its rate
     - 8.58 cycles a segment for both against an interval of 8.75
   * - ``store_release`` (unit), push behind reads
     - the push never taken while the reads went on
     - taken within 2 cycles

The causes, in short. A train cut only while its port's SOP queue held
fewer than two entries, while a head cut needed only a free place, so
head cuts for a busy bank kept the queue at two and the train never
qualified. The segmenter widened the 16 bits of a DUE's time on the rule
that a due QP's time is never more than a slot ahead, which a context
write breaks. Each segmenter had one train, so every other fast QP of
the port went round the 20-cycle loop of wheel, POP and DUE for each
segment. A free-list push ranked below every other access of its pair.

The mends (1b1ece9, b75eef8, 568cff3, e5e987c, 9b6198d):

- Each segmenter has six trains. A request opens a train when a whole
  segment takes less than 20 cycles at the QP's rate, and the trains take
  turns on the port. A train that has waited four cycles for SOP room
  holds the head entry until it gets a place.
- A bank keeps four fast words, drops a QP's word on an indirect write,
  and a held SEND takes no new word, so the time that opens a train is
  never one that a write has moved, and the segmenter reads a lead of
  more than one slot as far behind.
- A waited free-list push takes its pair's link first, gives way once to
  a read that has already given way, and gives way for one cycle to the
  head of the held intake writes.
- Two timing paths that the first layouts showed were taken off the
  cycle: the segmenter's write-backs wait in a queue of two (run 2
  below), and a new train's first time is worked out over the two cycles
  after its opening (run 3 below).

The review of the mends found two serious faults in the first version
(P1 and P2 in ``doc/design_review.rst``). Both were mended, and each has
its test: the unit case reads behind pushes (a read had waited 11 cycles
on 1b1ece9) and ``train_port`` at four banks (2.77 cycles for each
one-segment request beside a train, against the run's limit of 2.0).

On 9b6198d the twelve runs of the locked testbench pass at -O0, the 13
directed runs pass at eight banks and at four, both unit benches pass,
and ``make throughput`` gives 1.0005, 1.0003, 1.0006, 1.0006, 1.0004,
1.0005, 1.0003 and 1.0006 on seeds 1 to 8 and 0.8985 for the paced case.
The six-QP case of ``train_pair`` fails when the segmenters are built
with four trains.

Layouts
-------

Four layouts were made in this round, each by ``make synth final`` and
``make layout-reports``. Setup is at SS against 870 ps and hold at FF,
both on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (1b1ece9)
     - Run 3 (568cff3)
     - Run 4 (c07d67e)
     - Density 0.68 (9b6198d)
   * - Synthesized cells, flops
     - 155,112, 38,054
     - 155,489, 38,332
     - 157,535, 38,532
     - 157,535, 38,532
   * - Placed setup WNS
     - not recorded
     - -67.5 ps
     - -44.6 ps (78.4%)
     - +14.8 ps (78.2%)
   * - Routed setup WNS, TNS, hold WNS
     - -12.4 ps, -151.8 ps, +9.0 ps
     - -25.7 ps, -59.0 ps, +6.1 ps
     - +3.2 ps, 0, +7.7 ps
     - -4.0 ps, -4.0 ps, +7.4 ps
   * - Global-route overflow, router markers
     - 2,617 tracks on 2,538 edges, 0
     - not recorded, 0
     - 2,136 tracks on 2,077 edges, 0
     - 1,410 tracks on 1,379 edges, 0
   * - Final cells, utilization
     - 196,903, 81.3%
     - 199,373, 81.3%
     - 200,473, 81.3%
     - 199,737, 81.3%
   * - SLVT share, port-register skew
     - 24.6%, not recorded
     - 25.0%, 14.0 ps
     - 23.2%, 19.1 ps
     - 22.4%, 15.6 ps
   * - 833 ps view of the base
     - -48.4 ps
     - -61.7 ps
     - -32.8 ps, 2.84% of cells on its paths
     - -40.0 ps, 2.85%

Run 2 was made from a netlist whose synthesis had read a source edited
while it ran, so its RTL is that of 1b1ece9 only in part. Synthesis now
follows a content sum of its sources taken before it starts (153b9f5).
Its worst path after the ECO rounds ran from the crossbar's REL head
through the store's grants and the segmenter's write-back ready to the
train registers, which the write-back queue of b75eef8 takes off the
cycle.

Run 3's worst placed path (-67.5 ps) ran from the DUE queue's read
pointer through the head entry's time decode and ``later()`` into the
new train's first time. 9b6198d works that time out from registers over
the next two cycles. Its routed misses were the banks' X1 time tests
from the context SRAM's outputs, as in earlier releases.

The placer had raised the density target of 0.68 to a uniform 0.72
(by its own message), since the cells take 71.8% of the area that the macros
leave, and spread every bank's logic evenly over the core. Run 4 sets
0.76 (c07d67e). Its placed slack is worse than that of the 0.68 layout
of the same RTL, but its routed slack is better (+3.2 ps against
-4.0 ps) and its 833 ps view too (-32.8 ps against -40.0 ps), so run 4
is the release layout. Its placed worst path is the credit counter of
segmenter 1 (``credit_limit`` to ``credit_count``, -44.6 ps), which the
tree stage's repair mends (+21.3 ps after the tree).

ECO rounds on run 4
-------------------

Left free, the first round's buffering step re-sized 19,969 cells and
added 4,463 buffers, 13.13% of the base's instances against the 4% that
the rounds may touch, and reached -14.7 ps. The first round now holds
every cell that is not on a path missing 833 ps (5,433 cells may change)::

   ECO: 5433 cells on failing paths, 195883 held
   ECO after: setup at SS WNS -17.1 ps, TNS -463.6 ps, 98 failing endpoints; hold at FF WNS 7.5 ps, TNS 0.0 ps

The same round with the buffering step cut to single cells changed 48
cells and reached -29.5 ps, and a limit at -5 ps instead of 0 changed
1.97% for -17.9 ps. Neither was kept.

The second round, sizes and swaps alone and then hold with a 2 ps
margin, added 388 hold buffers and resized 9 cells, so the rounds
touched 2.48% of the base (4,965 instances) and left -17.2 ps at 87
endpoints, with hold at +9.5 ps. The worst paths left::

   -17.2  g_bank[3].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[101] -> g_bank[3].u_bank.ctx_m_pull$_DFFE_PP_/D
   -16.1  g_bank[6].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[45] -> g_bank[6].u_bank.ctx_m_cut[15]$_DFFE_PP_/D
   -13.0  u_segmenter0.train_above[1]$_SDFFE_PP1P_/QN -> u_segmenter0.train_time[86]$_DFFE_PP_/D

The first two are the banks' X1 stage, which starts from the SRAM's
output and which no sizing shortens, and the third is the train compare
of the six trains. The ECO's equivalence with the base passed for both
rounds (163,222 points each), as did the route check with the setup miss
listed.

Sign-off of both revisions
--------------------------

Both whole runs were made in the working copy on the build above, one
after the other with nothing heavy beside them, ``rre`` with
``--record`` first (``runs/signoff.csv``). The summary lines::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        36 of 36 items passed, 1993 s
   PASS  sdc          22 of 22 items passed, 5274 s
   figures: ... setup_slack_ns=0.009704 hold_slack_ns=0.006847 ...

   SIGNOFF FAIL rre_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  slack        35 of 36 items passed, 1610 s
           fail setup/func/SS: -0.015314 ns (at least 0), g_bank[6].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[12] to g_bank[6].u_bank.ctx_m_cut[15]$_DFFE_PP_/D; 21 of 80820 endpoints miss, by 0.08604 ns in all
   PASS  goals        4 of 4 items passed, 0 s

Each run took about an hour and a half. The ``rre_eco`` miss is now
listed as ``rre_eco:slack``, which was added after the run, so that run
read SIGNOFF FAIL rather than SIGNOFF OPEN.

Surviving mutants
-----------------

The mutant check of both runs passed (86.7% of 30 and 80% of 20) with
eight survivors. The sign-off bench is locked, so each survivor was run
through the directed runs on the check's own mutated netlist, in a
scratch build with the ENQ probes of ``enq_queue`` taken out (that run
fails there for want of them, mutated or not, and every other run passes
on the unmutated choice):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Directed runs that fail
   * - 2
     - segmenter 1's train floor test inverted
     - ``starvation``, ``train_busy_bank``
   * - 106
     - segmenter 1's train 4 never opens
     - ``starvation``, ``train_busy_bank``
   * - 13
     - an ENQ pick that does not close its gap
     - ``enq_queue``, ``starvation``, ``train_pair`` (as an RTL edit of
       the same expression, with the probes in)
   * - 103
     - entry 6 of calendar 1's DUE queue keeps its data on a pop
     - ``credit_stall``, the run written for it (e5dcb57)
   * - 9, 17, 108
     - the store's DSC grant on one pair, a crossbar turn bit, bank 2's
       ``ctx_m_keep_rate`` enable
     - none; release 1.1's survivors, which change only timing that
       the interface leaves free
   * - 98
     - bank 5's held SEND test with ``ctx_last`` inverted
     - none

Survivor 98 lets a held SEND take a free fast word and keeps the last
SEND of a request with another queued from taking one. A bank with at
most four fast QPs never runs out of words, so nothing changes. With
more, it changes which QP holds a word, or lets a QP's next request go
round the wheel once before its train opens, which the interface allows
for fast QPs beyond four. No port-level test for it was found in this
round, and it is listed in the README.

Not run
-------

The locked testbench at four banks, the workload at ``TIMER_PERIOD`` 1,
and the DRC draws on further seeds were not run in this round.
