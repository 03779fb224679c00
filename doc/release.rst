Magnetite-RRE releases
======================

Release 1.5
-----------

Release 1.5 mends the last pacing fault of release 1.4 and changes the
bank's X1 stage for the 1.20 GHz revision. Its RTL is that of c547dbb,
cfb74b7 sets the routing margin and c433e84 adds the third ECO round. The
figures below come from ``make synth final eco layout-reports`` and the
whole sign-off runs of both revisions in the working copy at c433e84.
Later commits change only documents.

What changed since 1.4, and why:

- A DUE that left the calendar's DUE queue, or waited four cycles or
  more in the segmenter's, is late, and a train that it opens cuts its
  second segment only after the bank's answer to its first SEND. A DUE
  that waited for credit had kept the interval and time of its POP, so
  after a context write or a CNP the train's next segments left up to a
  few hundred cycles early.
- A train whose latest answer or POP is 11 cycles old or more cuts only
  once every held SEND that it sent is answered. Behind a backlog of
  CNPs a bank held its answer for 26 cycles, and the train cut on from
  the POP's values (review finding P5).
- The bank's X1 stage reduces the rate cut to three carry-save rows in
  four levels, compares only the top seven bits of a time with now,
  registers its compares as they are and leaves the rate picks to X2.
  Each train works out its own times after a cut.
- Each context SRAM is clocked one buffer above its register leaf, where
  it had been clocked 34 to 65 ps after the registers that end X1.
- Global routing's repair keeps 10 ps of setup in hand, and a third ECO
  round gives the cells on the last failing paths their SLVT twins.

The synthesized netlist has 160,671 cells (release 1.4: 157,535). The
review of the mends, its finding and its test are in the design review's
table, and the run record is ``runs/release_1_5.rst``.

Status
~~~~~~

Both revisions are signed off. The whole sign-off run of ``rre`` gave
SIGNOFF PASS with 29 checks passed: setup and hold were met in both
modes at every corner (36 of 36 slack items, +25.4 ps and +8.5 ps), and
DRC, LVS, IR (1.61% on VSS at most) and the timing audit passed. The
whole run of ``rre_eco`` gave SIGNOFF PASS with 29 checks passed:
setup +0.0 ps and hold +8.3 ps at 833 ps, the frozen parts, DRC, LVS and IR
(1.65% on VSS at most) passed, and the ECO rounds touched 0.65% of
instances. The sustained workload reads 1.0005. The README's table gives
the figures with their runs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``rre_eco`` margin
     - +0.0 ps at 833 ps in sign-off, -5.2 ps in the flow's own check
       (3 endpoints, listed)
     - The enables of the clock gates of calendar 1's LOP register, whose
       cells are already SLVT and sized. Removing the gate changes the
       base's netlist.
   * - Utilization
     - 72.6% start, 78.6% placed, 81.8% final against 62% and 72%
     - The trains, queues and fast words of releases 1.2 to 1.5 in the
       outline frozen with release 1.0.
   * - Surviving mutants
     - five, the mutant check passing
     - Four fail a directed run or are release 1.1's timing-only
       survivors. One, bank 5's held SEND test, changes only which QP
       holds a fast word and fails no run (README).

Release 1.4
-----------

Release 1.4 mends the pacing faults that release 1.3 left. A train is no
longer held off behind a busy bank, a time that a context write moved
ahead never opens a train, every fast QP of a port keeps its rate while
the port can carry them, and a free-list push is taken within a bound.
Its RTL is that of 9b6198d, c07d67e sets the layout's density target,
and fd31256 holds the first ECO round to the failing paths. The figures
below come from ``make synth final eco layout-reports`` and the whole
sign-off runs of both revisions (``signoff run ... -j 8 --record``) in
the working copy at fd31256. Later commits change only tests and
documents.

What changed since 1.3, and why:

- Each segmenter has six trains instead of one. A request runs as a
  train when a whole segment takes less than 20 cycles at its QP's rate,
  the trip round the wheel, and the trains take turns on the port. With
  one train a second fast QP on the port went round the wheel for each
  segment and got 70% of its rate at 256-byte segments.
- A train that has waited four cycles for SOP room holds the head entry
  until it gets a place. Head cuts for a busy bank had kept the port's
  SOP queue at two entries, and a train needed fewer than two, so it was
  never served again.
- A bank drops a QP's fast word on an indirect write, and a held SEND
  takes no new word. A train had taken a time that a write moved ahead
  as one far behind and sent hundreds of cycles early.
- A waited free-list push takes its pair's link first, gives way once to
  a read that has already given way, and gives way for one cycle to the
  head of the held intake writes. Pushes had ranked below every other
  access of a pair, so a stream of reads could hold one back for good.
- The segmenter's write-backs wait in a queue of two, and a new train's
  first time is worked out over the two cycles after its opening, to
  take two paths of the first layouts off the cycle.
- The placement density target is 0.76. The cells take 72% of the area
  that the macros leave, and the placer had raised the target of 0.68
  to a uniform 0.72, which spread each bank's logic over the core.
- The first ECO round changes only cells on paths that miss 833 ps.
  Left free, it touched 13% of the instances.

The synthesized netlist has 157,535 cells (release 1.3: 146,589). The
review of the mends, its four findings and their tests are in the design
review's table, and the run record is ``runs/release_1_4.rst``.

Status
~~~~~~

The whole sign-off run of ``rre`` gave SIGNOFF PASS with 29 checks
passed. Setup and hold were met in both modes at every corner (36 of 36
slack items, +9.7 ps and +6.8 ps), DRC, LVS, IR (1.60% on VSS at most)
and the timing audit passed, and the sustained workload reads 1.0005.
The flow's routed slack is +3.2 ps setup and +7.7 ps hold.

The whole run of ``rre_eco`` passed 28 checks and failed the slack check
alone: setup at SS in func misses 833 ps by 15.3 ps at 21 of 80,820
endpoints. Hold (+8.9 ps), the frozen parts, DRC, LVS, IR and the timing
audit passed, and the ECO touched 2.57% of instances by sign-off's count.
So ``rre_eco`` is not signed off, and the miss is listed. The README's
table gives the figures with their runs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``rre_eco`` timing
     - -15.3 ps at 833 ps in sign-off (21 endpoints), -17.2 ps in the
       flow, 2.57% of instances touched
     - The banks' X1 paths from the context SRAM's outputs into the time
       tests and the rate cut, then the segmenters' train registers
       behind the train compare. Sizing and buffers cannot shorten the
       SRAM read, and the release 1.3 layout and the four of this
       release missed by 15 to 45 ps.
   * - Utilization
     - 72.0% start, 78.4% placed, 81.3% final against 62% and 72%
     - The trains, queues and fast words of releases 1.2 to 1.4 in the
       outline frozen with release 1.0.
   * - Cells on paths that miss 833 ps in the base
     - 2.84% against the plan's 2%
     - The same denser netlist. The rounds touch 2.57%.
   * - Surviving mutants
     - eight, the mutant check passing at 86.7% and 80%
     - Seven fail a directed run or are release 1.1's timing-only
       survivors. One, bank 5's held SEND test, changes only which QP
       holds a fast word and fails no run (README).

Release 1.3
-----------

Release 1.3 reaches the sustained throughput of one segment a cycle and
mends the last far-list miss of release 1.2. Its RTL is that of 01aa67b,
and the release commit is 2c33754, which adds the sign-off configuration
and documents. The figures below were measured on a fresh clone of it,
whose layout was the same, by checksum of the final DEF, as the working
copy's.

What changed since 1.2, and why:

- The intake's ENQ queue holds eight entries instead of three, and the
  store holds back eight descriptor writes instead of six. A bank takes
  an ENQ only when its link lane is free or on its turn, and requests
  come for their banks in runs, so three queued ENQs for busy banks held
  the whole request port, and ``req_ready`` fell in about one cycle of
  140 of the sustained workload (0.9934 segments a cycle).
- Far LINKs and the POPs of walkers holding a far list give way while a
  slot is selected or one is due with a walker free, and a fresh slot's
  POP waits only for LINKs of wheel inserts to its bank. A recheck had
  taken a bank's LOP register or link lane in the cycle before a QP
  whose slot had come, which left five of 150 far QPs late at a slot
  width of 1.
- The store's two REL channels take turns when both push on one free
  list. Channel 0 had always gone first, so a stream on it could hold
  channel 1 back.
- The throughput probes' window follows the testbench's own, and each
  tool time-out of the sign-off configuration is four times the
  command's own, since its one-thread timing audit of the final layout
  ran past the default hour.

Status
~~~~~~

``make synth final eco layout-reports`` and ``signoff run signoff/rre.toml
-j 8 --record`` on a fresh clone of 2c33754 gave for ``rre`` SIGNOFF FAIL
with 28 checks passed: every check of the design passed, the timing
audit included, and only the faults check failed, because the patch of
the project's walker fault no longer applied to the new calendar. The
patch is mended in 2a3fbf9, where the faults check alone passes, so
``rre`` is not signed off until a whole run of the final commit passes.
Setup and hold were met in both modes at every corner (36 of 36 slack
items, +13.7 ps and +5.3 ps), the flow's routed slack is +8.8 ps setup
and +6.9 ps hold, and the sustained workload reads 1.0004. The ECO rounds
reach -20.2 ps at 833 ps, so ``rre_eco`` was not signed off. The
README's table gives the figures with their runs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Whole sign-off run of the final commit
     - the run of 2c33754: 28 checks passed, faults failed
     - The walker fault's patch no longer applied; mended in 2a3fbf9.
   * - ``rre_eco`` timing
     - -20.2 ps at 833 ps after two ECO rounds (flow), 0.20% of
       instances touched
     - The segmenters' clock-gate enables behind the store's pair
       arbitration, whose gates take the clock about 140 ps before the
       launching flops, then the banks' rate-update loops. The next step
       is in the RTL.
   * - Utilization
     - 69.0% start, 74.3% placed, 78.0% final against 62% and 72%
     - The trains and the deeper queues in the outline frozen with
       release 1.0.
   * - A push onto a free list behind a stream of reads on its pair
     - no bound stated
     - Pushes rank below every other access of a pair; only while the
       intake's FIFO is full.
   * - Not run in this round
     - runs at four banks, a CI dry run
     - The benches cannot set the bank count without an edit; time.

Release 1.2
-----------

Release 1.2 mends five pacing faults of release 1.1 that were seen at the
block's ports, and takes the corrected top-level testbench. The release
commit is de62735, and the figures below were measured on a fresh clone
of it. The base ``rre`` passed every check of its whole sign-off run but the
throughput goal, so it is not signed off, and ``rre_eco`` was not signed
off in this round. Release 1.1 (tag ``v1.1``) stays the signed-off
release of both revisions.

What changed since 1.1, and why:

- A fast QP's multi-segment request runs as a train in its segmenter,
  cut at the QP's own times instead of going round the wheel for every
  segment, which held one QP to a segment every 20 cycles (15% to 59% of
  its rate with 256- to 1,024-byte segments). The bank keeps two fast QPs
  with their interval and time, POPRSP and DUE carry them, a train's
  SENDs are held so the bank lists the QP nowhere, and the bank's answer
  to each held SEND keeps the train from running ahead of the bank's
  times. The SOP buffers at the banks hold two.
- Far QPs wait in eight lists by group of 128 slots, each handed over as
  its group comes within the wheel, instead of one list walked every 256
  slots.
- With ``TIMER_PERIOD`` at 0 the sweep still visits every row to pull idle
  times forward, and a time more than 2^19 cycles ahead reads as old.
- An urgent timer visit takes at most one lane start in four while events
  wait, so periods of 1 and 2 no longer stop the banks.
- Walkers waiting for a bank's pop register, and free walkers, are taken
  in turn.
- The testbench bounds a lone QP from its slot's start, holds every later
  segment to its time, and measures the workload once the backlog built
  with the links closed has drained, a rate sustained with a request
  offered in every cycle.

The synthesized netlist has 143,826 cells (release 1.1: 125,582), so the
frozen outline starts at 68.5% and is 73.9% full after placement.
The review of the trains, its six findings and their tests are in the
design review document, and the runs in ``runs/pacing_release_1_2.rst``.

Status
~~~~~~

``make synth final`` and ``signoff run signoff/rre.toml -j 8 --record`` on
a fresh clone of de62735 gave for ``rre`` SIGNOFF FAIL with 24 passed checks, the goals open
(throughput), and the sdc, exceptions, constrained and clocks checks
stopped by the command's 60-minute limit on its timing audit. Setup and hold
were met in both modes at every corner (36 of 36 slack items), and the
flow's routed slack is +13.6 ps setup and +8.8 ps hold. The bench's 12
runs pass on the RTL and its 24 gate-level runs on the netlist, the
mutant, coverage, equivalence, DRC, LVS, IR and power checks pass. The
sustained workload reads 0.9934 against 1.0. The two ECO rounds on the
release base reach -19.3 ps at 833 ps (flow), so ``rre_eco`` was not
signed off. The README's table gives the figures with their runs.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Sustained throughput
     - 0.9934 segments a cycle (seed 1) against 1.0
     - Measured once the backlog has drained; not traced in this round.
   * - ``rre_eco`` timing
     - -19.3 ps at 833 ps after two ECO rounds (flow)
     - The banks' X1 time compares and rate-update loops in the denser
       placement.
   * - Far list at a slot width of 1
     - 5 of 150 QPs up to 15 cycles after their times (bound 13)
     - A recheck walker's POP behind the LINK of a re-inserted far QP
       of the same bank (one case traced).
   * - Utilization
     - 68.5% start, 73.9% placed, 77.2% final against 62% and 72%
     - The trains' cells in the outline frozen with release 1.0.
   * - Four surviving mutants
     - the check passes
     - As in release 1.1.
   * - Timing audit of the final layout
     - stopped at the command's 60-minute limit (sdc, exceptions,
       constrained, clocks)
     - Listed as a fault of the command; the same items pass with
       ``--early`` on the placed design.
   * - Not run in this round
     - directed runs at four banks, ``make throughput``, ``make views``,
       a CI dry run
     - Time.

Release 1.1
-----------

Release 1.1 changes the RTL so that the engine reaches the throughput
target as the testbench then measured it, which release 1.0 missed (0.965
to 0.973 segments per cycle on seeds 1 to 8 against 1.0). That window
served a backlog built with the links closed; the corrected testbench of
release 1.2 measures the rate sustained once it has drained, where the
release 1.1 RTL reads 0.9944 (seed 1). The release commit is 4ff1fcf, tagged
``v1.1``, and the figures below were measured on a fresh clone of it. The
commits after it change only run records and documents. Release 1.0
stays buildable from its tag ``v1.0``: ``make synth final eco`` on a
clone of 28fa5c6, run for this release, gave its figures again (116,073
cells, routed setup +32.2 ps and hold +5.9 ps in the flow, and ECO
rounds adding 202 cells and resizing 33).

What changed since 1.0, and why:

- The specification now counts, for each memory and each serial resource
  on a segment's path, its accesses or messages per segment and its
  occupancy at one segment a cycle, against ceilings of 60% of a macro's
  cycles and two thirds of a serial resource's rate. Release 1.0 broke
  them at the banks' link macros (0.72) and their lanes (0.85 of their
  starts), the segmenters' reads and SOPs, and the single REL channel
  into the store, which took at most one finished descriptor a cycle
  while every segment frees one.
- Each bank's link lane keeps a word buffer of four entries and starts an
  operation in any cycle, so an operation that follows another on the
  same QP writes without reading. The link macro's accesses fall from 5.8
  to 4.8 a segment. The context lane is unchanged.
- The segmenter sends each descriptor read from its DUE queue without
  waiting for the answer before it, and a queue of four SOPs behind the
  cut keeps a SOP for a busy bank from holding later commands.
- REL and DSC reach the store on two channels each, the store refills the
  intake's FIFO with two descriptors a cycle, intake writes wait in a
  held queue with credits, and each macro pair's accesses are ranked so
  that a segmenter read waits at most four cycles (review row V21).
- The reset synchronizer keeps the two arms of its scan bypass apart, so
  that the raw core reset reaches no flip-flop past its synchronizer in
  functional mode. The first sign-off run of the release found the path
  (``runs/signoff_release_1_1.rst``).
- The layout keeps the outline, macros, pins, pin order and grid of
  release 1.0, adds 48 groups of spare gates, and its tree stage repairs
  setup to a margin of 20 ps.

The synthesized netlist has 125,582 cells (release 1.0: 116,073), and the
starting utilization in the frozen outline is 64.0% (61.7%). The review
of the change, its four findings and their tests are in the design
review document, and the measured designs in the throughput record.

Status
~~~~~~

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh clone
of 4ff1fcf gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks passed
     - Open
   * - ``rre``
     - SIGNOFF PASS
     - 29
     - none
   * - ``rre_eco``
     - SIGNOFF PASS
     - 29
     - none

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rre``
     - ``rre_eco``
   * - Throughput, seeds 1 to 8 (``make throughput``)
     - 1.0471 to 1.0523, mean 1.0493; paced case 0.8988
     - the same RTL
   * - Setup at SS, both modes
     - +34.5 ps
     - +12.7 ps
   * - Hold at FF, both modes
     - +6.2 ps
     - +7.2 ps
   * - ECO rounds and touched share
     -
     - two rounds, 199 added, 53 resized and 4 moved (0.16%)
   * - SLVT share
     - 26.0%
     - 26.0%
   * - IR drop, VDD and VSS
     - 1.35%, 1.51%
     - 1.38%, 1.55%
   * - Power, sustained workload at TT
     - 225.5 mW
     - 231.6 mW
   * - Equivalence
     - RTL and routed netlist, 2,684 points
     - RTL and routed netlist; each round and the base netlist, 122,466 points
   * - Mutants and coverage
     - 27 of 30, 19 of 20; 99.4% of lines, 99.6% of branches
     - the same RTL
   * - DRC, the run's draw and four more (``--seed`` 1 to 4)
     - pass on all five
     - pass on all five

The project's own checks passed for both revisions: equivalence of the
routed netlist with the RTL, the scan shift of every chain, the four-state
reset check, the layout figures (SLVT share, placed and final utilization,
insertion delay, port-register skew, the 1.20 GHz view), and for
``rre_eco`` the equivalence of each ECO round with the base netlist, the
touched share, the frozen macros, grid and SLVT share, and the last
round's route check. The starting utilization, 64.0% against 62%, is the
one row of ``signoff/pending``: the outline was frozen with release 1.0
and stays frozen.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Starting utilization
     - 64.0% against 62%
     - The outline is frozen at release 1.0's RTL freeze, and release
       1.1 has 9,509 more cells.
   * - Four surviving mutants
     - 27 of 30 and 19 of 20 caught (the check passes)
     - Three change only timing that the interface leaves free and one
       changes nothing at the ports; the README gives each.
   * - Budget rows above the ceilings
     - descriptor link macro 0.64 (0.75 paced); a segmenter read offered
       for about 1.5 cycles a segment
     - Recorded in the specification's budget; the target is met with
       them.
   * - Cell count
     - 125,582 synthesized against an estimate of about 82,000
     - Eight banks are kept, since four cannot reach the throughput target.
   * - Share of the die read by DRC
     - five draws of 141 of 703 windows on each layout, all passing
     - The overlap of the draws was not counted.

Release 1.0
-----------

Release 1.0 of Magnetite-RRE hands over both revisions of the block, ``rre``
at 1.15 GHz and ``rre_eco`` at 1.20 GHz, from one repository. The release
commit is 28fa5c6, tagged ``v1.0``, and the figures below were
measured on a fresh clone of it. The commits after it change only run
records and documents.

Status
~~~~~~

Neither revision is signed off. ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record`` on a fresh clone of 28fa5c6 gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Checks passed
     - Open
   * - ``rre``
     - SIGNOFF OPEN
     - 28
     - the goal ``bench_segments_per_cycle``
   * - ``rre_eco``
     - SIGNOFF OPEN
     - 28
     - the goal ``bench_segments_per_cycle``

Every check other than that goal passes for both revisions, in both modes
and at every corner. An earlier whole run, of 02254ef, failed power and
IR for ``rre_eco`` because its configuration ran the workload at 870 ps;
8da467d gives the period, and the run above is the first whole run with
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rre``
     - ``rre_eco``
   * - Setup at SS, both modes
     - +38.3 ps
     - +7.1 ps
   * - Hold at FF, both modes
     - +6.6 ps
     - +8.0 ps
   * - ECO rounds and touched share
     -
     - two rounds, 202 added and 33 resized (0.17% of placed cells)
   * - SLVT share
     - 25.9%
     - 25.9%
   * - IR drop, VDD and VSS
     - 1.35%, 1.50%
     - 1.39%, 1.54%
   * - Equivalence
     - RTL and routed netlist, 2,684 points
     - each round and the base netlist, 112,160 points

The project's own checks passed for both revisions: equivalence of the
routed netlist with the RTL, the scan shift of every chain, the four-state
reset check, the layout figures (SLVT share, utilization, insertion delay,
port-register skew, the 1.20 GHz view), and for ``rre_eco`` the equivalence
of each ECO round with the base netlist, the touched share, the frozen
macros, grid and SLVT share, and the last round's route check. The run
record is ``runs/signoff_release.rst``.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Throughput goal, both revisions
     - 0.973 segments per cycle on seed 1 (0.965 to 0.973 on seeds 1 to 8),
       against 1.0
     - The banks' link lanes bind first, then the segmenters' descriptor
       reads and SOPs. Three designs measured after freeze reached 0.975,
       0.988 and 0.990 on average and none reached 1.0 on any seed
       (``runs/throughput.rst``).
   * - Four surviving mutants
     - 27 of 30 and 19 of 20 caught (the check passes)
     - Two are equivalent, and two change only timing that the interface
       leaves free; the README gives each.
   * - Review row V21
     - a read's wait at the descriptor store, 1 cycle seen against a bound
       of 4
     - A run of intake writes to one macro pair is not bounded in the RTL.
   * - Cell count
     - 116,073 synthesized against an estimate of about 82,000
     - Eight banks are kept, since four cannot reach the throughput target.

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that ``tools/README.rst`` lists and
the ``signoff`` command:

.. code-block:: sh

   make signoff SIGNOFF_CORES=8   # both revisions to GDS, both sign-off runs, own checks
   make views                     # hand-off views of both revisions in build/views/

``make signoff`` synthesizes, lays out the base (``make final``), runs the
ECO rounds (``make eco``), then the sign-off command on each revision and
the project's own checks. On this machine it took 153 minutes at eight
cores for release 1.0 and 175 minutes for release 1.1. ``make views``
then writes the views from the two routed databases.

Hand-off views
~~~~~~~~~~~~~~

For each revision, in ``build/views/rre/`` and ``build/views/rre_eco/``:
the merged GDS, the LEF abstract, Liberty timing models at SS, TT and FF
(each written in a session of its own from the functional SDC without its
driving cell), the routed netlist without and with supply pins, SPEF for
each corner, the SDC of each mode, and the pin order. The views are built,
not committed. In the release run's clone of 4ff1fcf, ``make views``
wrote every view of both revisions in 5.5 minutes, beside three DRC runs,
and the pins of both layouts stand in the order of release 1.0 (568
pins, the pin order files unchanged since 1.0). The model sessions report
no negative slack (FF hold +3.0 ps for ``rre`` and +4.6 ps for
``rre_eco``, from the model's SDC without a driving cell). In the clone of
28fa5c6 the FF model session of ``rre`` had reported -1.3 ps of hold on
``s_axil_wdata[0]``; ``doc/integration.rst`` says what the chip must
check there.

The pin order is committed as ``doc/pin_order.csv`` and
``doc/pin_order.rst``, written by ``scripts/pin_order.py`` from the base's
final DEF, and the interface document lists it by edge and order. Timing
reports of both revisions are in ``runs/timing_rre.rst`` and
``runs/timing_rre_eco.rst``. How a chip uses the block is in
``doc/integration.rst``.
