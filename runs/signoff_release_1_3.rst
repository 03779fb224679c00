Sign-off of release 1.3
=======================

``signoff run signoff/rre.toml -j 8 --record`` ran on a fresh clone of
2c33754 after ``make synth final eco layout-reports`` there, whose final
DEFs were the same, by checksum, as the working copy's. It took 122
minutes with nothing else heavy beside it, and ended::

   SIGNOFF FAIL rre (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every check of the design passed. The only error was in the project's
own fault list: the patch of the walker fault (a deliberate test bug
that the ``slots`` run must catch) no longer applied to the calendar of
01aa67b, whose walker request and answered-walker terms had gained the
far give-way::

   ERROR faults       0 of 1 items passed, 4 s
           error walk_pops_every_fourth_cycle: patch exited with 1: 2 out of 2 hunks FAILED

The patch was made again against the new calendar in 2a3fbf9, and CI's
fast sign-off now runs the faults check as well, so a patch that stops
applying fails there. ``signoff run signoff/rre.toml --only faults`` on 2a3fbf9 then passed
(1 of 1, caught by the ``slots`` run). A whole run of the final commit
was not made in this round.

Lines from the run's report:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 36 of 36; setup +13.7 ps at SS (context RAM to ``ctx_m_later``), hold +5.3 ps
   * - sdc, exceptions, constrained, clocks
     - 22, 3, 19 and 16 items passed; the one-thread timing audit ended
       122 minutes into the run, within the longer time-outs
   * - clocks, port skew
     - 13.2 ps at SS against 43.5 ps on ``clk``, 2.5 ps on ``axil_clk``
   * - drc, lvs
     - 3 of 3 (258 rules), 7 of 7
   * - ir
     - 1.347% on VDD and 1.585% on VSS, at most 3%
   * - power
     - 235.8 mW on the workload at TT
   * - bench, gatesim
     - 15 of 15 items on the RTL; 24 of 24 on the two netlists
   * - goals
     - ``bench_segments_per_cycle`` 1.0004, die area 67,850 um2
   * - mutants
     - 90% of all (27 of 30), 95% of control (19 of 20)
   * - equiv, rtl
     - 6 of 6 each

Four mutants survived, and the check passed. Three are the survivors of
earlier releases (the store's DSC grant on one pair, a crossbar turn bit,
bank 2's ``ctx_m_keep_rate`` enable). The fourth is new: in the intake's
ENQ queue, a pick from entry 5 that does not close its gap, so that ENQ
is sent twice. No run had picked from that deep in the queue while older
entries waited. A trace showed why: the second ENQ reaches a QP that is
still listed, so the bank only writes d.next = d and tail = d again, and
the request ends with its usual CLOSE. No command shows it. The directed
run ``enq_queue`` (in ``make directed-bench``) now checks every ENQ that
the intake hands to a bank against the accepted requests, and picks
from every depth of the queue. It caught the mutation at each entry from
1 to 7 on scratch copies of the RTL::

   j = 5: ENQ for QP 902 with no request waiting for one (cycle 3139)

``runs/signoff.csv`` was written by this run for ``rre``; its
``rre_eco`` rows are still those of release 1.1. ``rre_eco`` was not
signed off in this round, since its ECO rounds leave -20.2 ps at 833 ps
(``release_1_3.rst``).
