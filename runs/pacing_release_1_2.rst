Pacing mends of release 1.2
===========================

Five pacing faults of release 1.1 (f3738bb) were seen at the block's
ports, and the corrected top-level testbench failed its pacing run on
the first of them. Each fault now has a directed run in
``tests/directed/rre_directed_tb.sv`` (``make directed-bench``, in CI)
that failed on the release 1.1 RTL.

One QP at line rate sent one segment every 20 cycles, because every
segment went once round the wheel (SOP, SEND, INS, late list, POP,
POPRSP, DUE, descriptor read, cut). A fast QP's request now runs as a
train in its segmenter (specification, *Trains*). The bank keeps two
fast QPs with their interval and time, the POP hands them to the
segmenter, and the segmenter cuts the rest of the request at the QP's
own times; its SENDs are held, so the bank lists the QP nowhere, and
the bank's answer to each held SEND keeps the train from running ahead
of the bank's times. A long far list was walked one QP at a time once
every 256 slots; the far QPs now wait in eight lists by group of 128
slots, each handed over as its group comes within the wheel. With the
timer stopped nothing pulled an idle QP's time forward; the sweep now
goes on with pull-only visits, and a time more than 2^19 cycles ahead
reads as old. With ``TIMER_PERIOD`` 1 or 2 an urgent timer visit took
every lane start; it now takes at most one in four while events wait.
Walkers waiting for a bank's pop register, and free walkers, were taken
lowest index first, so a reloaded walker starved a higher one; both
are now taken in turn.

.. list-table:: Directed runs, seed 1
   :header-rows: 1

   * - Run
     - Release 1.1 RTL (f3738bb)
     - Release 1.2 RTL
   * - ``line_rate``: spacing at 256, 512 and 1,024 bytes (interval 2.94, 5.94, 11.88)
     - 20.02, 20.02, 20.02 cycles
     - 2.75, 5.75, 11.68 cycles, no segment late
   * - ``far_list``: late QPs at slot widths 1 and 8
     - 20 of 150 (by up to 180 cycles), 28 of 696 (up to 1,109)
     - 5 of 150 (up to 15 cycles after the time, bound 13), 0 of 696; listed in ``signoff/pending``
   * - ``timer_stopped``: aged time, then a request
     - no command in 2,000 cycles
     - command after 26 cycles
   * - ``timer_period``: periods 2 and 1 with a request and four CNPs
     - no command; 1 and 0 CNPs applied
     - command after 27 cycles; 4 and 4 CNPs applied
   * - ``starvation``: longest gap of 32 QPs of one bank
     - 4,012 cycles (mean 64.6)
     - 198 cycles (mean 64.6)

The trains were reviewed apart from their design (``doc/design_review.rst``,
T1 to T6). The review found that one-entry SOP buffers held a 256-byte
train to a segment every four cycles, and that a CNP, a context write or
a late SEND during a train let segments leave before the bank's times.
The SOP buffers now hold two, a train keeps at most two SOP queue places,
and the answers to held SENDs set a floor of the bank's times. The runs
``train_cnp``, ``train_context_write``, ``train_burst`` and
``train_port`` failed on the RTL before those mends (d2a1aa3) and pass.

Layouts
-------

The trains' fields on POPRSP, DUE and INS, the second SOP buffer entry,
the fast tables and the train registers added cells in the frozen
outline. Each layout ran the whole flow (``make synth final``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized cells
     - Placed WNS, utilization
     - Routed setup WNS, TNS; hold WNS
     - Final cells, utilization
   * - first trains (143c8c4)
     - 143,527
     - -88.1 ps, 74.1%
     - +7.0 ps, 0; +6.9 ps
     - 185,986, 77.5%
   * - after review, narrower fields, two fast QPs (dcf9187)
     - 138,363
     - -192.4 ps, 73.0%
     - -6.5 ps, -20.7 ps; +4.3 ps
     - 182,254, 76.9%
   * - bank's time tests apart (afab798)
     - 138,021
     - -175.8 ps, 72.9%
     - -35.9 ps, -242.3 ps; +7.6 ps
     - 180,924, 76.5%
   * - train floor apart from its time (4b28712)
     - 143,006
     - -91.8 ps, 73.8%
     - -1.6 ps, -1.8 ps; +8.3 ps
     - 184,549, 76.9%
   * - far lists and walker turns (db1f204)
     - 146,599
     - -138.2 ps, 74.2%
     - -2.0 ps, -3.7 ps; +4.8 ps
     - 188,545, 77.8%
   * - fast entries as register sets, train enables (de62735, release RTL)
     - 143,826
     - -167.5 ps, 73.9%
     - +13.6 ps, 0; +8.8 ps
     - 183,291, 77.2%

The layout of dcf9187 placed the bank's pull and later-of tests at
-192 ps, because the pull test had come to read the time ahead through
the SEND's select; they now read the time behind now, and the two
later-of compares run side by side. The layout of afab798 routed at
-35.9 ps on a clock gate's enable in a segmenter::

   Startpoint: u_segmenter1.train_pmtu[0]$_DFFE_PP_
   Endpoint: clockgate$_1752 (rising clock gating-check end-point clocked by clk)
                                 -35.89   slack (VIOLATED)

Synthesis had turned the train's ``later`` of its own time and the
bank's answer into that register's enable; the bank's time is now a
floor register of its own. The layout of db1f204 routed at -2.0 ps on one
bank's rate-update loop (``ctx_m_stage_min`` to ``res_rt``), the path
that has bounded the bank since release 1.0, in a placement 74.2% full
against release 1.1's 68.6%. Its three ECO rounds at 833 ps stopped at
-15.8 ps (328 endpoints, 0.28% of instances touched), on the clock-gate
enables of the train registers behind the store's response::

   setup -15.8 u_desc_store.dsc_head[44]$_DFFE_PP_/QN clockgate$_900/ENA
   setup -14.5 u_desc_store.dsc_head[7]$_DFFE_PP_/QN u_segmenter0.train_va[53]$_DFFE_PP_/D

The rounds hold registers and clock gates, so they cannot move those
enables. In de62735 a free train register follows the head entry in
every cycle and a train's turn no longer waits on the store's answer,
which takes the response off those enables. A third ECO round with
every repair move (``eco/round3.tcl``, in the build only at b134b5d)
changed 33 cells of that layout and gained nothing, so it stays out of
the build.

On the release base (de62735) the two ECO rounds go from -22.4 ps (268
endpoints) to -19.3 ps (250 endpoints) at 833 ps, now on the banks' X1
time compares behind the context RAM and their rate-update loops::

   setup -19.3 g_bank[2].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[101] g_bank[2].u_bank.ctx_m_pull$_DFFE_PP_/D
   setup -13.9 g_bank[1].u_bank.ctx_m_stage_min[3]$_DFFE_PP_/QN g_bank[1].u_bank.res_rt[19]$_DFF_P_/D

``rre_eco`` is therefore not signed off in this round, and the miss is
listed in ``signoff/pending``. The pull and later-of tests need only the
top bits of the two times, which is where the next round starts.

The first whole sign-off run of the db1f204 RTL ran the bench on the RTL
as synthesis reads it for its mutant check, and the pacing run failed
there on QP 56, which the simulator passed on the source. Synthesis
never stored the row of a new fast-table entry written through one
indexed part-select, so the trains did not open in the netlist; the
equivalence check agreed, because it reads the RTL the same way. Each
entry is now a register set of its own, and all twelve bench runs pass
on the RTL as synthesis reads it (flattened by the synthesis tool and run
in the simulator, not a project check).

The release layout's global route ended with 4,043 tracks over the
adjusted capacity on 3,808 gcell edges, none short of tracks (release
1.1: 779 on 775), and 22,103 um2 of synthesized cells (release 1.1:
19,139). The overflow of the other layouts of this round was not read.

Not run or not checked in this round: the workload at ``TIMER_PERIOD``
1 (the review measured 0.89 segments a cycle with the earlier urgent
rule), ``make throughput`` (its recorded design patches apply to the
release 1.1 RTL of 4ff1fcf), the directed runs at four banks, and a
cause for the sustained workload's 0.9934.

A reading of the RTL changed since 4b28712 (``rtl/rre_segmenter.v``,
``rtl/rre_bank.v``, ``rtl/rre_calendar.v``) found one piece of work done
twice: each segmenter keeps a cycle counter of its own, while the
calendar of its port already counts the same ``now`` from the same
reset. Passing the calendar's count in would save two 26-bit counters.
It was left for the next RTL change, because the release layout and its
sign-off run are of de62735. The reading found nothing else to mend.
