Release 1.5: trains that follow the bank, and the 1.20 GHz revision
====================================================================

Release 1.4 left one pacing fault at the ports, and its 1.20 GHz revision
missed 833 ps by 15.3 ps. A DUE that waited for credit kept the interval
and time that its POP had read, however long it waited, and the train
that it opened cut its second to fourth segments from them. A context
write or a rate change that reached the bank during the wait was missed,
and segments left up to a few hundred cycles early. This round mended
that fault and one more of the same kind that the review of the mend
found, changed the bank's X1 stage and the clock of its context SRAM for
the faster clock, and laid out both revisions.

Faults and their tests
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``due_wait_write`` and ``due_wait_cnp`` (directed): a link holds
       its credits until a fast QP's DUE waits at the segmenter, then a
       context write or three or four CNPs reach the QP's bank
     - on 358e2bd segments 1 to 3 of every case leave early, the first
       by 106 cycles after the write and by 48 after three CNPs
     - no segment early, at eight and four banks (db52b8c)
   * - ``busy_bank_change`` (directed): a train in a bank whose context
       lane runs behind 400 queued CNPs, with one CNP or one context
       write around its start
     - on b3db38c segment 3 leaves early in 12 of 21 CNP cases and 7 of
       25 write cases, up to 15 and 275 cycles before its slot
     - no segment early (166943b)

The mends:

- A DUE that left the calendar's DUE queue, or waited four cycles or
  more in the segmenter's, is late, and a train that it opens cuts its
  second segment only after the bank's answer to its first SEND
  (db52b8c). Gating every train this way kept line rate but sent the
  second segment of ``line_rate`` 7 cycles past its bound, so a DUE that
  goes straight through keeps the old behaviour.
- The review of that mend (P5 in the design review) found a busy bank
  that held the answer to a train's first SEND for 26 cycles while the
  train cut on from the POP's values. A train whose latest answer or POP
  is 11 cycles old or more now cuts only once every held SEND that it
  sent is answered (166943b).

Both mends leave every figure of the directed runs as it was: line rate
at 2.75, 5.75 and 11.68 cycles a segment, ``train_pair`` at 8.58,
``starvation`` at 203 and ``train_busy_bank`` at 152. The locked
testbench passes 12 of 12, both unit benches pass, and ``make
throughput`` gives 1.0005, 1.0003, 1.0006, 1.0006, 1.0004, 1.0005, 1.0003
and 1.0006 on seeds 1 to 8 and 0.8985 for the paced case, as before.

The X1 stage and the faster clock
---------------------------------

The release 1.4 rounds stopped at the bank's X1 paths from the context
SRAM's outputs. Reading them on the layouts of this round showed three
causes. The SRAM's clock pin hung on a register leaf and was clocked 34
to 65 ps after the gated registers at the end of X1. Synthesis built the
time tests, the byte event and the alpha round as chains of majority
cells, since at 870 ps they met. And the rate cut needed five
full-adder levels after the SRAM. The changes:

- X1 reduces ``rc`` times 8,192 and the twelve inverted partial products
  to three carry-save rows in four levels, and X2's first level takes
  them to two, so X2 keeps its depth (127ddda). The time tests compare
  the top seven bits and pick by a borrow from a 19-bit compare, the
  byte event compares the count with the room below the limit, and the
  alpha decay registers ``alpha >> g`` and the dropped bits. A SAT proof
  of each rewritten result against the one it replaces passed, and
  failed on a planted fault.
- Each context SRAM takes the net one buffer above its register leaf
  (b3db38c).
- X1 registers the byte event and both time tests as they are, and X2
  joins them with the held operation (c547dbb). Synthesis had still built
  the byte compare as a chain behind which the raise logic and a hold
  buffer followed.
- Global routing's repair keeps 10 ps of setup in hand (cfb74b7), since
  detailed routing took 9.6 ps off the worst path after it.

Layouts
-------

Each row is ``make synth final`` from the commit named, with the 833 ps
view of ``make layout-reports``. Setup is at SS against 870 ps and hold at
FF, both on extracted wires.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed setup, TNS, hold
     - Overflow
     - Final cells, utilization
     - 833 ps view
   * - Cut rows and plain compares (before 127ddda)
     - -8.3 ps, -10.5 ps, +4.8 ps
     - not recorded
     - 201,332, 82.4%
     - -44.3 ps, 103 endpoints, 0.62% of cells
   * - 127ddda, tree compares and alpha split
     - +1.9 ps, 0, +7.2 ps
     - 1,921 tracks on 1,879 edges
     - 201,238, 82.1%
     - -34.1 ps, 467 endpoints, 1.87%
   * - b3db38c, the SRAM clock one buffer earlier
     - +7.6 ps, 0, +7.5 ps
     - 1,672 tracks on 1,645 edges
     - 200,021, 81.5%
     - -28.4 ps, 648 endpoints, 2.99%
   * - 166943b, the train's age rule
     - -3.6 ps, -3.6 ps, +7.7 ps
     - 2,614 tracks on 2,548 edges
     - 201,715, 81.7%
     - not made
   * - c547dbb, X1 flags to X2
     - -3.3 ps, -3.3 ps, +6.5 ps
     - 2,105 tracks on 2,050 edges
     - 200,146, 81.8%
     - not made
   * - cfb74b7, routing margin, the release layout
     - +12.4 ps, 0, +6.8 ps
     - 2,105 tracks on 2,050 edges
     - 200,284, 81.8%
     - -23.6 ps, 193 endpoints, 1.08%

On 166943b the tree stage's repair started from -280 ps, judged the target
out of reach by its own message, and stopped at -94.9 ps. Routing's repair
brought the base to -3.6 ps, on the byte compare's chain. The layout of
c547dbb missed by 3.3 ps on calendar 0's LOP select after being +6.3 ps on
global-route wires, which the routing margin of cfb74b7 mends on the same
placement and tree. Every layout routed with 0 router markers. The
release layout synthesizes to 160,671 cells and starts at 72.6% of the
core.

On the release layout the context SRAMs are clocked 2 ps before the X1
registers, where they were 42 ps after them, and the paths from their
outputs miss 833 ps by 16.8 ps at most in the view, on cells that sizing
and threshold swaps can still speed up.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Touched, all rounds
     - Setup at SS, 833 ps
     - Hold at FF
   * - base
     -
     - -23.6 ps, 193 endpoints
     - +6.8 ps
   * - round1 (sizes, swaps and buffers on the failing paths)
     - 0.08%
     - -7.8 ps, 79 endpoints
     - +6.9 ps
   * - round2 (sizes and swaps, then hold)
     - 0.36%
     - -6.9 ps, 13 endpoints
     - +7.0 ps
   * - swap (new)
     - 0.65%
     - -5.2 ps, 3 endpoints
     - +7.0 ps

The first round holds every cell off the base's failing paths, and those
holds stay in the database, so the second round could not reach cells
that no endpoint's worst path passed at the base. The byte event's room
adder was one such chain, of LVT full adders. The new round ``swap``
releases every cell on the paths that still miss by less than 3 ps,
other than the frozen parts, and gives it its SLVT twin. It swapped 540
cells. The third round that ran at b134b5d (``eco/round3.tcl``, outside
the build) was tried again on round2 and gained nothing (-6.9 ps), and
the swap round with buffering and pin swaps added reached -5.9 ps, so
neither was kept.

The three endpoints left are the enables of the clock gates of calendar
1's LOP register, from the crossbar's POPRSP buffer. A clock gate takes
its enable one tree level before its registers take the clock, and
every cell on those paths is already SLVT and sized. Removing the gate on
that register would change the base's netlist, so it waits for a later
release.

Sign-off of both revisions
--------------------------

Both whole runs were made in the working copy on the build above, one
after the other, ``rre`` with ``--record`` first (``runs/signoff.csv``,
86 minutes). The summary lines::

   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        36 of 36 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 3190 s
   PASS  sdc          22 of 22 items passed, 4924 s
   figures: ... power_mw=237.29 ... setup_slack_ns=0.025422 hold_slack_ns=0.008549 ...

The first whole run of ``rre_eco`` passed every timing item of its slack
check and failed that check only because ``signoff/pending`` still listed
its release 1.4 miss (``nothing fails under the pending row
rre_eco:slack: remove the row``). It was stopped, the row removed
(80938c9), and the run made again::

   SIGNOFF PASS rre_eco: 29 passed
   PASS  slack        36 of 36 items passed, 1807 s
   figures: ... setup_slack_ns=6e-06 hold_slack_ns=0.008313 ...

Its worst setup path is a clock gate's enable of calendar 1's LOP
register at +0.0 ps, the path that the flow's own route check reads at
-5.2 ps; that check stays listed. The ECO touched 0.68% of instances by
the sign-off goal's count, the static drop is 1.38% on VDD and 1.65% on
VSS, and the workload draws 244.0 mW at 833 ps.

The mutant check drew 30 mutants of all kinds and 20 of the control
logic and caught 90% of each. Of its five survivors, 104 (entry 6 of
calendar 1's DUE queue keeping its data on a pop) fails ``credit_stall``
on the sign-off's mutated netlist, which was run through the directed
runs that need no internal signals. Survivors 9, 13, 17 and 98 are
release 1.4's (README).

The CI dry run of c433e84 on a fresh clone with an empty HOME passed
every step in 2,858 s, and its final DEFs of ``rre`` and ``rre_eco`` are
the same, by checksum, as those that were signed off. ``make views``
built the hand-off views of both revisions in 4 minutes 50 seconds, and
both pin-order checks passed.

Not run in this round: the locked testbench at four banks, which has no
bank-count setting, and the workload at ``TIMER_PERIOD`` 1.

A reading of the final segmenter found that its two train rules overlap.
A late DUE's wait for the first answer (``train_heard``) is the age rule
with the train's age started at its limit, since a train opens with one
held SEND in flight. Folding the flag into the age counter would remove
six flops and a term of each train's due test without changing what
leaves the ports, but it changes the netlist that both revisions were
signed off on, so it was left for the next change of the RTL.
