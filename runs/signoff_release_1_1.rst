Sign-off of release 1.1
=======================

Reset crossing on b235b58
-------------------------

The first ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` of
release 1.1 ran on a fresh clone of b235b58, whose RTL is that of
bdda308. Its layouts were the same, by DEF checksum, as those of the
working copy. The crossing check of ``rre`` failed::

   FAIL  crossings    3 of 4 items passed, 602 s
           fail reset/rst_n: rst_n reaches u_desc_store.g_pair[0].u_pair.u_link.u_mem.addr_in[0],
           which is no flip-flop, ... and 3615 more

The raw core reset reached 3,618 endpoints past its synchronizer, every
flip-flop of the core domain and the descriptor link macros' pins, while
the AXI4-Lite reset reached only its own synchronizer. The core
synchronizer's scan bypass, ``reset = test_mode ? ~rst_n : ~sync_n``,
had been built as one ``OA222x2`` that also held the mux's consensus term
``~rst_n | ~sync_n``::

   OA222x2_ASAP7_75t_SL _172521_ (.A1(net46519), .A2(_052811_),
       .B1(net46518), .B2(_010976_), .C1(_052811_), .C2(_010976_), ...

With ``test_mode`` held at 0 the cell's function no longer depends on the
pin, but its structure still connects it, and the check follows the
structure. Release 1.0's netlist, from the same line, had passed this
check. We stopped the run after its timing checks, which had passed
(setup +30.3 ps at SS, hold +7.6 ps at FF).

Commit 4ff1fcf keeps the two arms of the bypass as nets of their own
(``pin_reset`` and ``sync_reset``), so synthesis builds each arm alone
and ORs them. In the new netlist the pin reaches only the synchronizer's
first flip-flop and one ``OR2x2`` whose other input is the inverted
``test_mode``::

   OR2x2_ASAP7_75t_L _162320_ (.Y(_061499_), .A(rst_n), .B(_037903_));
   INVx2_ASAP7_75t_L _162321_ (.Y(\u_clocks.u_core_sync.pin_reset ), .A(_061499_));

The change is equal in function with ``test_mode`` at 0, and the bench
(12 of 12 runs, 1.0487 on the workload's seed 1) and ``make throughput``
(seeds 1 to 8 from 1.0471 to 1.0523, mean 1.0493, paced case 0.8988)
give the figures of bdda308 again. The synthesized netlist has 125,582
cells, 281 fewer than that of bdda308.

Surviving mutants
-----------------

Four mutants of the sign-off draw survive the twelve runs in both
revisions (mutant numbers of the sign-off report). We built each by hand
and ran it through a directed top-level run that walks long slot lists
of one port while other banks take requests, written for this purpose
and kept out of the repository, since it caught none of them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the run showed
   * - 8
     - the store's DSC grant of pair 3 held on
     - a second-ranked new DSC head leaves one cycle later; order and
       contents unchanged (workload 1.0498)
   * - 16
     - the DSC merge's round-robin bit inverted
     - bank 4 wins over banks 5 to 7; timing only (workload 1.0516)
   * - 30
     - calendar 0's answered walker waits a cycle while a LINK is queued
     - the walk stays within one round trip of 8 cycles a QP, except
       where the list's banks carry ENQs, where the unchanged RTL
       exceeds that bound too
   * - 106
     - bank 2's ``ctx_m_keep_rate`` enable held on
     - loads a register only in cycles whose value nothing reads

No rule of the interface or the specification separates these from the
design, and the bench checks only what the ports show, so they stay
listed as open in the README. The store's unit bench (``make
unit-bench``) fails on mutant 8 by its read bound, but sign-off does not
run it.

Release run of 4ff1fcf
----------------------

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` then ran on a
fresh clone of 4ff1fcf. It synthesized 125,582 cells, laid out the base
(140,467 cells placed, 158,185 in the final DEF, routed setup +28.7 ps
and hold +5.0 ps in the flow, 0 router DRC), ran the two ECO rounds and
the sign-off command on each revision, each followed by the project's own
checks, in 175 minutes in all. An earlier run of the same commit,
cut off in its ``rre_eco`` part by a restart of the machine, had given the
same ``rre`` figures to the tenth of a picosecond; its final DEF was not
kept, so the two were not compared by checksum.

Base, 1.15 GHz
~~~~~~~~~~~~~~

::

   PASS  crossings    4 of 4 items passed, 447 s
   PASS  slack        36 of 36 items passed, 1058 s
   PASS  power        3 of 3 items passed, 3424 s
   PASS  clocks       16 of 16 items passed, 3719 s
   PASS  ir           2 of 2 items passed, 3904 s
   PASS  drc          3 of 3 items passed, 4121 s
   PASS  mutants      2 of 2 items passed, 4260 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 332 s
   SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is met by 34.5 ps at SS, from a context RAM of bank 6 into
``ctx_m_alpha_round[11]``, and hold by 6.2 ps at FF in both modes, on a
scan path between two flip-flops of the same bank. TT hold is 10.9 ps.
The workload reads 1.0487 segments per cycle against 1.0. Power is
225.5 mW at TT, and the static drop 1.35% on VDD (9.42 mV) and 1.51% on
VSS (10.6 mV) against 3% per rail. Clock slew is 49.0 ps and
port-register skew 20.3 ps at SS against 43.5 ps. The DRC deck found no
marker outside the 14 rules that stock blocks break too (148,503 markers
in those). Mutants 27 of 30 and 19 of 20, coverage 99.44% of lines and
99.64% of branches.

The own checks passed apart from the listed starting utilization:
equivalence with the RTL (2,684 of 2,684 points, 77 s), the shift of 16
chains of 28,792 flops, the reset check on the RTL and the netlist, SLVT
26.0%, utilization 64.0% (listed), 68.6% placed and 71.1% final,
insertion delay of ``clk`` 261 to 310 ps at SS and 154 to 196 ps at FF,
port-register skew 18.4 ps, and the 1.20 GHz view with 0.04% of cells
failing by at most 7.3 ps.

1.20 GHz revision
~~~~~~~~~~~~~~~~~

The ECO rounds on the new routed base resized 12 cells and moved 4 in
round 1, and added 199 hold buffers and resized 41 cells in round 2:
256 changes on 252 distinct instances, 0.16% of the base's 158,213
instances. Each round was proved equivalent to the base netlist
(122,466 of 122,466 points each), and the last round's route check read
setup +5.5 ps at SS, hold +7.5 ps at FF and 0 router DRC::

   PASS  crossings    4 of 4 items passed, 478 s
   PASS  frozen       7 of 7 items passed, 871 s
   PASS  slack        36 of 36 items passed, 1682 s
   PASS  power        3 of 3 items passed, 2270 s
   PASS  ir           2 of 2 items passed, 2717 s
   PASS  drc          3 of 3 items passed, 4847 s
   PASS  clocks       16 of 16 items passed, 4939 s
   PASS  mutants      2 of 2 items passed, 4967 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is met by 12.7 ps at SS, from the same context RAM of bank 6 into
``ctx_m_alpha_round[12]``, and hold by 7.2 ps at FF in both modes, on the
scan input of ``now_less_burst[24]`` in bank 2. The frozen check found no
change in the logic, pins, pin order, outline, clock tree or the M8 and
M9 wires, and the goal ``eco_touched_pct`` reads 0.17% of the 149,100
placed cells that sign-off counts. Power is 231.6 mW at TT on the
workload at 833 ps, and the static drop 1.38% on VDD (9.67 mV) and 1.55%
on VSS (10.8 mV). Clock slew is 49.0 ps and port-register skew 20.3 ps
at SS against 41.7 ps. LVS and gate simulation (24 of 24) passed, and
mutants and coverage read as for the base. The own checks passed: each
round's equivalence, the touched share, the 28 macros and the grid on
M1 to M7 unchanged with SLVT at 38,768 of 149,100 cells (26.0%), and the
last round's route check.

The whole run took 175 minutes. The machine's used memory peaked at
42.9 GB of 47 GB, sampled every 30 s, while one DRC run of the section
below (at most 5.2 GB) ran beside the sign-off. ``make views`` in the
same clone then wrote the views of both revisions in 5.5 minutes, and
its pin-order check passed for both final DEFs (568 pins in the order of
``doc/pin_order.csv``).

DRC on four more draws
----------------------

Sign-off's DRC check runs the deck on 141 of the die's 703 windows, drawn
by a seed. On each release layout of the run above we ran the check
alone on four more draws, ``signoff run signoff/NAME.toml --only drc
--seed N`` with an output folder of its own for each, beside the
sign-off run or after it:

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Verdict
     - Stock markers (rules)
     - Time
   * - ``rre``
     - the run's own
     - pass
     - 148,503 (14)
     - in the run
   * - ``rre``
     - ``--seed 1``
     - pass
     - 151,031 (15)
     - 1,636 s at 6 threads
   * - ``rre``
     - ``--seed 2``
     - pass
     - 150,714 (16)
     - 3,269 s at 4 threads
   * - ``rre``
     - ``--seed 3``
     - pass
     - 148,951 (16)
     - 3,202 s at 4 threads
   * - ``rre``
     - ``--seed 4``
     - pass
     - 149,444 (15)
     - 1,733 s at 6 threads
   * - ``rre_eco``
     - the run's own
     - pass
     - 148,516 (14)
     - in the run
   * - ``rre_eco``
     - ``--seed 1``
     - pass
     - 151,049 (15)
     - 1,694 s at 6 threads
   * - ``rre_eco``
     - ``--seed 2``
     - pass
     - 150,959 (16)
     - 1,706 s at 6 threads
   * - ``rre_eco``
     - ``--seed 3``
     - pass
     - 148,949 (16)
     - 2,022 s at 6 threads
   * - ``rre_eco``
     - ``--seed 4``
     - pass
     - 149,453 (15)
     - 2,458 s at 6 threads

Every draw found 0 markers outside the rules that stock blocks break
too. We did not count the overlap between the draws, so how much of the
die the five draws of a layout read together is not known. The first
whole run of 4ff1fcf had also passed the check on ``rre`` with seeds 1
to 3, whose reports were lost with that machine.
