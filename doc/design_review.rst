Design review
=============

The plan was reviewed twice before design work, by reviewers who had no
part in it and were given only the statement of work and the plan. They
worked concrete cases through it and reported faults with a failing
case each. The table keeps each finding, what the specification now
says, and the testbench run (``+test=NAME``) or layout run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request for QP 9 arrives while the last segment of QP 9's only
       request is cut. The segmenter read a null next pointer before
       the append wrote it, the QP goes idle and the new request is
       never sent; if the free push lands first the descriptor is
       handed out twice.
     - serious
     - Every request is an ENQ at its bank, which alone moves head and
       tail. The last segment's completion is decided in the bank's
       link lane, which compares head and tail; a stale null pointer
       leads to a READ_NEXT on the same in-order channel as the append's
       WRITE_NEXT. A descriptor is freed only after its next pointer is
       known.
     - ``append``
   * - R2
     - POP, SEND and LINK each took a two-cycle slot of one bank
       arbiter, plus ENQ and DONE per request, so eight banks could not
       give one segment a cycle.
     - serious
     - Two lanes per bank, one per RAM, each with its own arbiter. A
       segment costs one context operation (SEND) and, at most, three
       link operations (ENQ, POP, LINK with the completion folded in).
     - ``workload`` (``segments_per_cycle``)
   * - R3
     - A QP alone at 800 Gb/s re-inserts 11.8 cycles later into an
       8-cycle slot that is already due; the search has passed it, or a
       walker stops at the old tail, and the QP waits a whole turn.
     - serious
     - A service pointer marks the oldest slot not yet selected; an
       insert before it goes to the late list, which is served as soon
       as a walker is free. Walkers hold detached lists, so nothing is
       appended behind them.
     - ``pacing``
   * - R4
     - Each request popped a free list 250 um away, about four cycles a
       pop, so ``req_ready`` rose once in 2 to 4 cycles.
     - serious
     - The intake allocates from a FIFO of 16 free indices, refilled
       straight by frees and from four linked lists when frees stop.
     - ``intake``
   * - L1
     - With 8-cycle slots the wheel spans 4,096 cycles; a late QP and a
       rate-cut QP map to one slot, and one of them is sent a turn
       early or late.
     - serious
     - The wheel covers 511 slots from the service pointer; late
       inserts go to the late list; later times go to the last slot
       with a far flag, and its QPs are checked again against their
       time before any segment.
     - ``pacing``
   * - L2
     - A core reset with 16 commands outstanding: the init reloads 16
       credits while the builder still holds old commands.
     - serious
     - The packet builder is reset with the core (integration rule);
       credit returns are ignored until init ends and the outstanding
       count starts at 0.
     - ``core_reset``
   * - L3
     - An AXI reset with BVALID high leaves it high for 5 ns, and after
       ``rst_n`` falls ``req_ready`` stays live for 2 to 3 cycles while
       requests are lost.
     - serious
     - Every ready and valid output is a flip-flop reset with its
       domain, so it drops on the edge at which the domain enters
       reset. The synchronizer now also synchronizes assertion (case 5
       below), so that edge is the third after the pin falls, and
       requests accepted before it are dropped with all other state.
     - ``core_reset``, ``axil_reset``
   * - L4
     - At four banks POP and SEND took both slots of a bank, so four
       banks could never reach one segment a cycle.
     - serious
     - As R2. Eight banks are built unless the cell count forces four.
     - ``workload``
   * - L5
     - An indirect read of QP 5 is in bank 5 when ``axil_rst_n`` pulses;
       the next access reads QP 13 and gets QP 5's answer.
     - serious
     - After an AXI reset the bridge holds its ready outputs low until
       the core side is idle, so that access's result is dropped.
     - ``axil_reset``
   * - B1
     - X1 held the SRAM read, the forward mux, a multiply and a 26-bit
       add: 574 to 670 ps against 550 ps.
     - serious
     - X1 holds only the forward mux and carry-save partial products;
       X2 finishes the adds and the rate select; the interval is
       computed in W from the result register.
     - ``forward``; first placement (runs/)
   * - B2
     - The stage budget left out clock-to-output and setup.
     - serious
     - The specification states 700 ps per stage, 550 ps after an SRAM
       read, 450 ps after west pins and 360 ps before east pins.
     - placed timing at SS (runs/)
   * - B3
     - The locked cell limit allows 246,000 synthesized cells, while
       about 110,000 fit this machine in one level.
     - minor
     - The machine's capacity is watched at the trial synthesis, which
       sets the bank count.
     - trial synthesis (runs/)
   * - B4
     - Absolute port budgets would fail an ECO SDC written to 333, 375
       and 833 ps.
     - minor
     - The ECO gets its own locked limits.
     - ECO sign-off
   * - B5
     - Counting failing endpoints at 833 ps could spend most of the
       ECO's 4% before hold repair.
     - minor
     - The distinct cells on failing paths at 833 ps are counted, kept
       under 2% of instances, with worst slack above -40 ps.
     - the 833 ps view with every layout (runs/)
   * - S1
     - A slow QP (1 Gb/s, 4,096-byte segments) is due every 37,700
       cycles and goes in the last slot; a pop reads only the link
       word, so its time is never checked and it sends about every
       4,088 cycles.
     - serious
     - A slot that takes a QP past the wheel gets a far flag. Every QP
       popped from a far slot goes back to its bank as RECHECK, which
       reads the next-send time and inserts it again; no segment is
       cut for it.
     - ``pacing``
   * - S2
     - Two slow QPs insert into the same distant slot in successive
       cycles; both read the old tail and one is lost.
     - serious
     - Inserts into a wheel slot go through one read-modify-write
       pipeline with forwarding of the new top, and selections of a
       slot are ordered with them.
     - ``slots``
   * - S3
     - A late QP is popped again before DONE has written its next
       request head, and the segmenter reads a finished descriptor.
     - serious
     - The completion is folded into the LINK that puts the QP back
       on a list, so the head moves before the QP can be popped. If the
       next pointer is still being read the QP is pending, and a pop
       puts it back on the late list.
     - ``append``, ``slots``
   * - S4
     - POP overtakes the LINK it depends on and the walker follows a
       stale pointer.
     - serious
     - Lists are stacks: a LINK writes the inserted QP's own link word,
       and LINK and POP of one calendar travel to a bank on one
       in-order channel, taken in order by the link lane.
     - ``slots``
   * - S5
     - A reset that asserts asynchronously into synchronous-reset
       flip-flops lets some capture reset and others not, so an AXI
       reset can write a wrong QP's context.
     - serious
     - Both synchronizers assert and release on the clock, and every
       flip-flop and port of a domain enters reset on one edge.
     - ``core_reset``, ``axil_reset``
   * - S6
     - With single-segment READs, ENQ, POP, DONE, a head update and LINK
       per segment need 9.5 cycles of a bank's link RAM against 8.
     - serious
     - DONE is folded into LINK, the next pointer is read ahead with
       the descriptor, and POP is a plain read: ENQ, POP and LINK take
       6 of 8 cycles. The sustained workload uses single-segment READs.
     - ``workload``

The fixes to S1, S3, S4 and S6 change the architecture of the plan (lists
as stacks, the completion folded into LINK, the far flag and RECHECK),
and the fix to S5 changes the reset scheme of L3. The specification
with these changes was reviewed once more, by a reviewer who had no part
in it and was given only the statement of work and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A search finds slot 100 empty and moves the service pointer past
       it in the cycle before an insert into slot 100 lands; the QP
       waits a whole turn.
     - serious
     - An insert whose slot has come (at or before the slot of now)
       goes to the late list, so a slot the search has passed is never
       filled again.
     - ``slots``, ``pacing``
   * - V2
     - Counted the specification's way, selection to command took 11 or
       12 cycles, not 9.
     - serious
     - POPRSP leaves the bank at the end of X1, and a listed POPRSP goes
       to the segmenter as DUE in the cycle it arrives. The interface
       counts two more cycles for the slot search.
     - ``latency``
   * - V3
     - With one request per QP at a time, each request cost five link
       operations (ENQ, LINK, POP, the completing LINK and the ghost's
       POP), 125% of a bank's link lane at one segment a cycle, and the
       four walkers gave at most 0.8 POPs a cycle per port.
     - serious
     - Ghosts are gone: a request that was alone when popped is closed
       by CLOSE in the link lane, which makes the QP idle without
       putting it back on a list. Each calendar has eight walkers.
     - ``workload``
   * - V4
     - QPs lower in one slot's stack leave later than slot plus ten
       cycles, because a walker pops its list one QP at a time.
     - serious
     - The interface states the bound for a QP alone in its slot and
       adds up to eight cycles for each QP ahead of it.
     - ``pacing``
   * - V5
     - A far flag on the last slot also sends the slot's near QPs
       through RECHECK, eight cycles late, and costs walkers a POP per
       far QP per turn.
     - serious
     - Far QPs go to a far list of their own, handed to a walker with
       recheck every 256 slots; near QPs are never rechecked.
     - ``pacing``
   * - V6
     - With the timer stopped, an idle QP's time ages past half the
       modular range and is read as 29 ms ahead.
     - serious
     - ``later()`` takes a time as ahead only within 2^25 units (2^21
       cycles); anything further is old and taken as now.
     - ``rate``, ``pacing``
   * - V7
     - A change of ``SLOT_SHIFT`` while an insert is in flight writes a
       slot under the wrong width.
     - serious
     - The calendar takes a new k only when its wheel, lists, insert
       pipeline and walkers are all empty, and moves the service
       pointer to the slot of now under it.
     - calendar unit test; not yet a bench run
   * - V8
     - A flood of CNPs to one bank stops SEND and ACT, and the buffers
       on the loop from a calendar through LINK, ENQ, ACT and INS back
       to the calendar fill and stop.
     - serious
     - SOP and ACT share the context lane round-robin with CNP, and an
       operation starts only with room for every message it may send,
       without holding up other sources.
     - bank unit test; not yet a bench run
   * - V9
     - If the flip-flop that samples ``axil_phase`` were reset by the
       core reset, the AXI clock would stop or run at full rate.
     - serious
     - That flip-flop has no reset.
     - ``axil_reset``, ``core_reset``
   * - V10
     - The interval computed in W feeds the pace product in X1, a path
       longer than the SRAM read's.
     - serious
     - The interval is only registered in X1 and multiplied in X2.
     - placed timing (runs/)
   * - V11
     - ``cnp_ready`` cannot both come from a flip-flop and depend on the
       presented QP's bank.
     - minor
     - ``cnp_ready`` says the intake's CNP buffer has room.
     - ``csr``, ``core_reset``
   * - V12
     - A pending QP from a far slot went back on the late list and lost
       its recheck.
     - minor
     - It goes back on the far list.
     - calendar unit test
   * - V13
     - The outcome of a plain register write cut off by an AXI reset was
       not stated.
     - minor
     - The interface says it may or may not take effect.
     - none needed

Finished descriptors later moved from the in-order DSC channel to a
channel of their own (REL), and ENQ began to take turns in the link
lane, after a probe of the workload found both limiting. That change
was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V14
     - A list is popped, and in the next cycle a REL pushes onto the same
       list while its new head is still on the macro's output, so a
       descriptor is handed out twice or a list is lost.
     - serious
     - The store already kept the cycle after a pop busy for that list,
       for pushes and pops; the specification now says so.
     - ``intake``, ``workload``
   * - V15
     - A request that finds its QP idle goes on a non-empty late list and
       needs a LINK, so a segment costs three or four link operations,
       not three.
     - minor
     - The specification gives the budget as three to four operations.
       The workload keeps QPs backlogged; one request per QP is not yet
       a bench workload.
     - open
   * - V16
     - A request that meets the last segment of its QP's last request can
       go out on either port, depending on which wins the link lane.
     - minor
     - The interface says so.
     - none needed
   * - V17
     - State 2 of the link word can appear after an indirect write,
       although the interface called it unused.
     - minor
     - The interface describes it, and the next request makes the QP
       listed with no WRITE_NEXT.
     - ``csr``

The link lane's spare-slot POPs, the intake's ENQ queue and the store's
priorities by waiting time were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V18
     - An even-cycle POP that finds state 2 writes three cycles later; if
       the arbiter gave that odd cycle to a spare POP, the single-port
       link RAM would see a read and a write together.
     - serious
     - The spare pick reads whether the operation in X1 writes, so a POP
       that finds state 2 keeps its slot. The specification said only
       that a POP writes nothing; it now says this.
     - read in the RTL; no bench run reaches state 2, which only an
       indirect write can make
   * - V19
     - A fresh ENQ could overtake a queued ENQ of the same QP.
     - serious
     - A new ENQ bypasses the queue only when no queued ENQ waits for its
       bank.
     - every run's per-QP order check
   * - V20
     - The text named the wrong value for a spare POP's forward (the old
       word of the operation in X1).
     - serious
     - The link lane registers its new word at the end of X1, which the
       spare POP's forward mux reads; the text now says so.
     - ``slots``, ``append``
   * - V21
     - Reads can wait behind held intake writes and waited DSCs, so a
       QP alone in its slot can take twelve cycles from selection, and a
       stream of DSCs or intake writes to one pair delays a read for its
       length.
     - minor
     - Since release 1.1 the store ranks the accesses of each pair, and
       a segmenter access that has lost its pair once to an intake write
       or a DSC goes ahead of both from then on. A read waits at most
       four cycles in single-segment traffic (the other segmenter's
       access that had lost once, its next read in turn, one intake
       write or DSC, and the other segmenter's read again), plus one for
       each write-back of its own segmenter queued ahead of it. No run of
       intake writes, DSCs or finished descriptors can hold it longer.
     - ``latency`` (the bench bounds a read's wait at four cycles:
       worst 1); ``make throughput`` (worst 4 over seeds 1 to 8 and the
       paced case)
   * - V22
     - At power-up, with both resets held for their minimum, the core
       leaves reset at the same edge at which the AXI4-Lite reset first
       clears the bridge. The register unit then samples the bridge's
       request while it is still unknown, and could start a write to a
       random register. The RTL simulation hides it, since ``if (req)``
       takes an unknown as false; the netlist shows the AXI4-Lite ready
       outputs unknown from edge 12.
     - serious
     - The bridge masks its request with the synchronized AXI4-Lite
       reset, as it already masked its port outputs. The interface now
       asks for both resets together at power-up.
     - the four-state reset check (``make xcheck``) on the RTL and on
       the synthesized netlist
   * - V23
     - With both calendars walking ten-QP lists in one bank, the gaps
       between one list's commands read 6 9 6 8 6 8 6 8 6 cycles, and 10
       in bank 1. The specification promised six to eight cycles a round
       trip.
     - minor
     - No fix in the frozen RTL: both calendars' POPs and both
       segmenters' CLOSEs share the bank's link lane, and the eight
       walkers still cover the longer trip. The specification now gives
       ten cycles for that case.
     - ``slots`` (both links' lists walked in each bank in turn, at most
       ten cycles a gap; each list in a bank of its own, at most eight)

Review of release 1.1
---------------------

The throughput change of release 1.1 (the link lane's word buffer, the
segmenter's read queue and SOP queue, and the two REL and two DSC
channels into a store with ranked pair arbitration) was reviewed apart
from its design, from the statement of work, the specification and the
change alone. The review worked through the ordering of one QP's operations
through the word buffer, descriptor reuse across the two DSC and REL
channels, a core reset in mid-traffic, an indirect write racing both
lanes, the selection-to-command bound and the paced case, and reported
the four findings below. Nothing was found in the other areas.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A bank's REL queue is full because its REL channel is busy, so
       the bank cannot take an NXT, and a second NXT for it waits in the
       store's NXT register. A READ_NEXT at a DSC head then waits for
       that register and still claims its pair. A finished descriptor
       for the same pair arrives while the intake's FIFO is full and
       waits for a cycle in which nothing claims the pair to be pushed on
       its free list. That cycle never comes, the REL channel stops, and
       the bank's REL queue never drains: a deadlock.
     - serious
     - Only a DSC head that can go in the cycle claims its pair, so a
       READ_NEXT waiting for the NXT register no longer holds off pushes
       and pops.
     - ``make unit-bench`` (``store_release_tb``: the reviewer's
       sequence, and every finished descriptor taken within a bound in
       a random mix)
   * - W2
     - A READ_NEXT may go only when the store's NXT register is free,
       and the register empties only when the target bank takes its NXT,
       which needs REL room in that bank. The six-cycle DSC bound of the
       change's text does not hold for READ_NEXT.
     - minor
     - The specification gives six cycles for WRITE_NEXT only, and says
       that a READ_NEXT also waits for the NXT register.
     - ``make throughput`` (DSC waits over seeds 1 to 8)
   * - W3
     - After a write-back in a cycle whose lookup hit, the word buffer
       picked the same entry, now clean, for the next write-back, so a
       later cycle without a read wrote nothing although another entry
       was dirty. Throughput only.
     - minor
     - The entry written back leaves the candidates whenever a
       write-back happens.
     - ``make unit-bench`` (``link_words_tb``: write-backs in cycles
       without a read, and every word read back against a model)
   * - W4
     - The specification's list from a slot's selection to its command
       left out the link lane's arbitration cycle, and added up to nine
       cycles where the RTL takes ten.
     - minor
     - The list counts arbitration, read and the word with POPRSP as
       three cycles in the bank, ten in all, which is the bound with no
       margin.
     - ``latency`` (12 cycles after the QP's time, as in release 1.0)


Review of the pacing mends of release 1.2
-----------------------------------------

Release 1.2 lets a fast QP's request run as a train in its segmenter,
with the bank's fast QPs carried on POPRSP and DUE and the held SEND's
INS going back to the segmenter, and changes the timer sweep. The change
was reviewed apart from its design, from the statement of work, the
specification and the change alone, with probe simulations of each case.
The review worked through appends and the CLOSE at a train's end, a
core reset in mid-train, CNPs, context writes and credit stalls during a
train, two trains in one bank, stale answers to held SENDs, the fast
table's writes against a POP's look-up, a slot-width change, four banks,
short timer periods and the pull window. It reported the six findings
below and found nothing in the other cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With one-entry SOP buffers at the banks, a context lane that
       decides in odd cycles takes one SOP of a segmenter every four
       cycles, so a 256-byte train ran at 3.9 cycles a segment and fell
       behind its times, and its held SENDs filled the SOP queue and
       held every other QP of the port to one command in 4.3 cycles.
     - serious
     - The SOP buffers hold two. A train keeps at most two places of
       the SOP queue and four held SENDs in flight. Two 256-byte trains
       in one bank still share its lane, which is contention.
     - ``line_rate`` and ``train_port`` (directed runs)
   * - T2
     - A CNP during a train. The train took the new interval only from
       the next held SEND's answer and kept its own times, so after the
       cut 91 of 160 segments left 6 or 7 cycles before the slot of the
       bank's time.
     - serious
     - The held SEND's INS carries the bank's time for the next segment,
       and the train moves its time to at least that, plus a segment's
       time for each held SEND in flight.
     - ``train_cnp`` (directed run)
   * - T3
     - A context write of a time 2,000 cycles ahead during a train was
       ignored by the train, and 110 segments left before the written
       time.
     - minor
     - As T2.
     - ``train_context_write`` (directed run)
   * - T4
     - With ``BURST`` under the SEND's delay, or after a credit stall,
       the train floored its time at the command's cycle while the bank
       floors at the SEND's, so segments left up to 15 cycles before
       the bank's time.
     - minor
     - As T2.
     - ``train_burst`` (directed run)
   * - T5
     - With ``TIMER_PERIOD`` 1 or 2, an urgent visit that could take
       every other start while events waited held the workload to 0.89
       segments a cycle.
     - minor
     - An urgent visit takes at most one start in four while events
       wait.
     - ``timer_period`` (directed run); the workload at period 1 was
       not run again
   * - T6
     - The specification gave one pull-only visit every 2^18 cycles with
       the rate timer stopped, which holds at eight banks only.
     - minor
     - The specification gives 2^19 cycles at four banks.
     - none (text)

Review of the pacing mends of release 1.4
-----------------------------------------

Release 1.4 gives each segmenter six trains, lets the head entry yield
to a train that waits for SOP room, queues the write-backs two deep,
keeps four fast QPs in each bank and drops a QP's entry on an indirect
write, and lets a waited free-list push take its pair's link. The
change was reviewed apart from its design, from the statement of work,
the specification and the change alone, with probe simulations. The
review worked through answers of two trains arriving close together, a
train that ends with answers in flight while a new one opens, CNPs,
context writes and a 400-cycle credit stall during six trains, six and
twelve fast QPs in one bank, the write-back queue against a read of the
same descriptor, pushes against reads that had given way, a core reset
in mid-train (by reading only) and four banks. It reported the four
findings below and found nothing in the other cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the intake's FIFO full, both REL channels push a stream onto
       pair 2's list while both segmenters read pair 2 in every cycle
       and an intake write comes every five cycles. A waited push took
       the link even from a read that had already given way, and losing
       to a push did not count as giving way, so a read waited 11
       cycles against the specification's five.
     - serious
     - A waited push gives way to a read that has already given way
       once, and a read that gives way to a push goes first from then
       on.
     - ``store_release`` (unit bench), reads behind pushes case
   * - P2
     - At four banks, 40 one-segment requests beside a line-rate train,
       six of them in the train's bank, took 2.77 cycles each against
       the run's limit of 2.0, because the head entry waited whenever
       a due train had no SOP room.
     - serious
     - The head entry waits only once the train has waited four cycles.
     - ``train_port`` in ``make directed-bench-4``
   * - P3
     - Six fast QPs of one bank on one link: the fifth and sixth ACTs
       took the fast entries of the first two, which opened no train
       and sent their second segments late.
     - minor
     - None in the RTL. The interface states that a bank lists four
       such QPs at a time and that a QP beyond them may go round the
       wheel once more.
     - none (text)
   * - P4
     - Twelve fast QPs of one bank, six on each link, each link near
       its rate: every QP got 78 to 80% of its rate, as before the
       change, because the bank's update rate was exceeded.
     - minor
     - The interface states the bank's update rate as a condition of
       a fast QP's rate.
     - none (text)

Review of the train mends of release 1.5
----------------------------------------

Release 1.5 marks a DUE as late when it left the calendar's DUE queue or
waited four cycles or more in the segmenter's, and a train opened by a
late DUE waits for the bank's answer to its first SEND before its
second cut. The change was reviewed apart from its design, from the
statement of work, the specification and the change alone, with probe
simulations. The review swept a single CNP and a single context write
in 1-cycle steps over 90 cycles around a train's start, at 256 and
1,024 bytes, slot widths of 1 and 8 cycles and eight and four banks,
looked for stale values reaching a train through rechecks, lost or
misdirected answers and resets, and ran every directed run and the
sustained workload again. It reported the finding below and found
nothing in the other cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P5
     - A QP at 57,000 units with 256-byte segments shares its bank with
       eleven long trains and a backlog of 400 CNPs for other QPs. Its
       DUE is not late, but the answer to its train's first SEND comes
       26 cycles after the command, and the train cuts on from the
       POP's interval and time. A segment leaves 35 cycles after a CNP
       reached the bank and 13 cycles before its slot, and after a
       context write one leaves 275 cycles early. Release 1.4 does the
       same.
     - serious
     - A train whose latest answer or POP is 11 cycles old or more cuts
       again only once every held SEND it sent is answered.
     - ``busy_bank_change`` (directed run)
