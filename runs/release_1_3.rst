Release 1.3: throughput, far lists and the store's REL turns
=============================================================

Release 1.2 left the sustained workload at 0.9934 segments a cycle
against 1.0, five of 150 far QPs late at a slot width of 1, and the
store's two REL channels in a fixed order on one free list. This round
traced the first, took in the calendar and store changes for the other
two, and laid out both revisions once.

Sustained workload
------------------

The window of the locked testbench's workload offers a request in every
cycle. A count of the intake's states over the window of seed 1 (a
temporary probe in a scratch copy of the intake, not kept) showed where
the 0.66% went: ``req_ready`` was low in 148 of the 20,000 cycles, every
time with the four-entry request buffer full, and in 141 of them because
the three-entry ENQ queue was full, in 7 because the intake had no write
credit left. The window took 0.9926 requests a cycle.

A bank takes an ENQ only when its link lane is free of POPs, CLOSEs and
LINKs, or on its turn against them, and requests come for their banks in
runs. Three queued ENQs for busy banks then hold the whole port. With
deeper queues in the same scratch copy (seeds 1 to 5):

.. list-table::
   :header-rows: 1

   * - ENQ entries, write credits
     - ``segments_per_cycle``
   * - 3, 6 (release 1.2)
     - 0.9934, 0.9918, 0.9909, 0.9932, 0.9938
   * - 6, 6
     - 0.9999, 1.0001, 0.9993, 1.0006, 1.0002
   * - 6, 8
     - 1.0004, 1.0004, 0.9996, 1.0004, 1.0004
   * - 8, 6
     - 1.0004, 1.0003, 1.0005, 1.0003, 1.0002
   * - 8, 8
     - 1.0005, 1.0003, 1.0005, 1.0006, 1.0006

With eight ENQ entries and six credits the credits ran out in 3 to 10
cycles of the window, so the store's held queue went to eight as well.
A credit comes back four cycles after it is spent when its write lands
at once, so six credits left two cycles of slack, too few for the
spells in which the store's pairs are busy with reads and pops.
The figure can pass 1.0 slightly because the window opens with 48
requests outstanding and closes with about 32. On 01aa67b, with the
calendar and store changes below, ``make throughput`` gives 1.0004,
1.0005, 1.0005, 1.0003, 1.0005, 1.0006, 1.0006 and 1.0004 on seeds 1 to
8, and the probe's own command count agrees. ``req_ready`` fell in at most
one cycle of the window on seeds 1 to 6. The probe's window had still
opened at the first command for 10,000 cycles, which the new testbench
no longer measures; it now follows the testbench's own window
(69613b7).

Far lists and REL turns
-----------------------

A far LINK at the head of the calendar's LINK queue, and the POPs of
walkers holding a far list, now wait while a slot is selected or one is
due with a walker free, and a fresh slot's POP waits only for LINKs of
wheel inserts to its bank. The same change moves the free walkers' turn
a cycle after each hand-over and lets the settling cycle after a core
reset set the far mark, both to keep late signals off registers. Far
traffic is held only while a slot is selected or due with a walker free.
Each hand-over restarts the search, and once the service pointer has
caught up with now a slot comes due only once a slot width, so the far
traffic gets its cycles; no run showed a far QP held longer. The
directed run ``far_list`` on 01aa67b:

.. list-table::
   :header-rows: 1

   * - Case
     - de62735
     - 01aa67b
   * - slot width 1, 150 QPs
     - 5 late, up to 15 cycles (bound 13)
     - 0 late, largest lateness 13
   * - slot width 8, 696 far QPs
     - 0 late
     - 0 late, largest lateness 10

The store's two REL channels now take turns when both push on one list.
A new unit-bench case streams RELs on channel 0 onto one list while
channel 1 pushes onto the same list (52f0d9b). On the store of de62735
it fails at channel 1's first REL::

   FAIL  store_release: BENCH FAIL cycle 2044: stream case: REL of desc 4 on channel 1 not taken 2 cycles after it was offered (bound 1)

and it passes on 01aa67b, each REL taken within one cycle. The case's
check that every descriptor comes back once was seen to fail on a
scratch copy whose two pushes were both taken in one cycle (183 of 256
came back). Reading the store for the same pattern found one more wait
without a stated bound: a push ranks below every other access of its
pair, so a steady stream of reads on one pair can hold a push back. It
happens only while the intake's FIFO is full, and it is listed in the
README.

The locked testbench's twelve runs, the nine directed runs and both unit
benches pass on 01aa67b.

Layout of 01aa67b
-----------------

``make synth final eco layout-reports`` in the working copy:

.. list-table::
   :header-rows: 1

   * - Figure
     - de62735 (release 1.2)
     - 01aa67b
   * - Synthesized cells, flops
     - 143,826, 34,210
     - 146,589, 34,624
   * - Placed cells, utilization, setup WNS
     - 160,360, 73.9%, -167.5 ps
     - 162,380, 74.3%, -165.3 ps
   * - Routed setup WNS, TNS, hold WNS
     - +13.6 ps, 0, +8.8 ps
     - +8.8 ps, 0, +6.9 ps
   * - Global-route overflow, router markers
     - 4,043 tracks on 3,808 edges, 0
     - 819 tracks on 816 edges, 0
   * - Final cells, utilization, design area
     - 183,291, 77.2%, 50,586 um2
     - 186,557, 78.0%, 51,055 um2 (22,273 um2 of macros)
   * - SLVT share, port-register skew
     - 25.8%, 13.9 ps
     - 25.2%, 12.8 ps
   * - 833 ps view of the base
     - -22.4 ps
     - -27.2 ps, 368 endpoints, 1.77% of cells on their paths
   * - After the ECO rounds
     - -19.3 ps, 250 endpoints
     - -20.2 ps, 321 endpoints, 0.20% of instances touched

Equivalence of the final netlist with the RTL passed (2,684 of 2,684
points) and the scan shift passed on all 16 chains (34,620 flops).

The ECO's first round took the 833 ps view from -27.2 ps to -20.2 ps
and the second gained nothing. The worst path left::

   -20.2  u_desc_store.dsc_head[44]$_DFFE_PP_/QN -> clockgate$_975/ENA
   -14.3  g_bank[4].u_bank.ctx_digits[15]$_DFFE_PP_/QN -> g_bank[4].u_bank.u_ins_queue.store[1][29]$_DFFE_PP_/D
   -13.0  g_bank[3].u_bank.ctx_m_stage_min[2]$_DFFE_PP_/QN -> g_bank[3].u_bank.res_rc[19]$_DFF_P_/D

The first runs from a channel's DSC head through the compare of its
descriptor with the intake write and the eight held writes, the pair
arbitration and the segmenter's enables, about 25 cells deep, to a clock gate
whose clock arrives at 227 ps against the launching flop's 371 ps. The
held queue grew from six entries to eight in this round, which adds two
of those compares. The rounds size and buffer data paths and hold the
gates.

A scratch layout (not kept) tried two RTL changes against these paths:
the DSC head's compares with the held writes made when the head loads
and kept in flags, and the banks' X1 time tests split into a compare of
the low bits and an equality of the top bits against registered counts
(the two forms were proved equal by a SAT run of the old and new
expressions, which failed on a version with the borrow's sense flipped).
The twelve bench runs and the unit benches passed. The layout got worse:
routed setup -4.0 ps at 870 ps, and the ECO rounds went from -40.0 ps
to -23.2 ps at 833 ps, now on other paths from the store's pair
arbitration (``nxt_valid_q``, ``intake_desc``) to the same segmenter
clock-gate enables. So the compares were not the cause: the segmenter's
registers take their enables from the store's arbitration in the same
cycle, behind gates that take the clock early. That structure is where
the 833 ps work has to start.
