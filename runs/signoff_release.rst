Sign-off of both revisions
==========================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone
of 28fa5c6, the release commit. It synthesized the frozen RTL, laid out the
base, ran the two ECO rounds, and then ran the sign-off command on each
revision in turn, each followed by the project's own checks, in 153 minutes
in all. The final DEF of the base and of the 1.20 GHz revision are the same,
by checksum, as those of the earlier run of 02254ef described at the end.

Base, 1.15 GHz
--------------

The layout is the one of e3e9310, to the tenth of a picosecond (147,630
cells, routed setup +32.2 ps and hold +5.9 ps in the flow)::

   PASS  slack        36 of 36 items passed, 1111 s
   PASS  power        3 of 3 items passed, 2298 s
   PASS  ir           2 of 2 items passed, 2600 s
   PASS  drc          3 of 3 items passed, 3643 s
   PASS  clocks       16 of 16 items passed, 3656 s
   PASS  mutants      2 of 2 items passed, 3828 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_segments_per_cycle: 0.9731 (at least 1) [open: ...]
   PASS  faults       1 of 1 items passed, 316 s
   SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Setup is met by 38.3 ps at SS and hold by 6.6 ps at FF, the worst clock
slew is 54.5 ps at TT, and port-register skew 20.0 ps at SS against 43.5 ps. The IR drop is
1.35% on VDD and 1.50% on VSS at 221.5 mW (TT, sustained workload). The
goal ``die_area_um2`` reads 67,850 um2 within 67,800 to 67,900. The
planted fault of the walked-list check made the ``slots`` run fail as
expected. Mutants: 27 of 30 and 19 of 20, the same four survivors as
before. Coverage 100% of lines and branches. Every own check passed
(equivalence with the RTL 2,684 of 2,684 points, the scan shift of 16
chains, the reset check, SLVT 25.9%, utilization 61.7/65.7/68.7%,
port-register skew 21.5 ps, the 1.20 GHz view 0.06% of cells at -3.8 ps).

1.20 GHz revision
-----------------

The ECO rounds (``runs/eco_rounds.rst``) added 202 and resized 33
instances. The whole run::

   PASS  frozen       7 of 7 items passed, 926 s
   PASS  slack        36 of 36 items passed, 1588 s
   PASS  power        3 of 3 items passed, 2107 s
   PASS  ir           2 of 2 items passed, 2482 s
   PASS  drc          3 of 3 items passed, 3777 s
   PASS  mutants      2 of 2 items passed, 3884 s
   PASS  clocks       16 of 16 items passed, 3923 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN rre_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is met by 7.1 ps at SS (``u_calendar0.access_slot[0]`` into the odd
wheel macro's address) and hold by 8.0 ps at FF, in both modes. The frozen
check found no change in the logic, pins, pin order, outline, clock tree
or the M8 and M9 wires. The goal ``eco_touched_pct`` reads 0.17% (of the
138,548 placed cells that sign-off counts) against 4%, and
``die_area_um2`` 67,850 um2. Power is 227.5 mW at TT on the workload at
833 ps, and the static drop 1.39% on VDD (9.7 mV) and 1.54% on VSS
(10.8 mV) against 3% per rail. Clock slew is 54.5 ps at TT and
port-register skew 20.0 ps against 41.7 ps. The DRC deck passed, LVS
passed, gate simulation 24 of 24, mutants 27 of 30 and 19 of 20.
Throughput is open as for the base. The own checks passed: equivalence of
each round with the base netlist (112,160 of 112,160 points each), the
touched share (0.16% of the 147,658 instances that the rounds count,
fillers aside), the 28 macros and the grid on M1 to M7 unchanged, SLVT
35,864 of 138,548 cells (25.9%), and the last round's route check.

Earlier run of 02254ef
----------------------

The first whole run of both revisions, on 02254ef, gave the same verdict
and figures for the base. For ``rre_eco`` it ended SIGNOFF FAIL, because
the configuration ran the power workload at the base's period::

   FAIL  power        2 of 3 items passed, 2079 s
           fail period/clk: the workload test=workload runs clk at 0.87 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 2079 s

Commit 8da467d gives ``power.workload = "test=workload +period_ns=0.833"``.
The run above is the first whole run with that configuration.

Views
-----

``make views`` ran in the same clone after the sign-off and wrote every
view of both revisions.
