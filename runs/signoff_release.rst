Sign-off of both revisions
==========================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone
of 02254ef, the first commit with the ECO rounds in the flow. It
synthesized the frozen RTL, laid out the base, ran the two ECO rounds, and
then ran the sign-off command on each revision in turn, each followed by the
project's own checks. The synthesis, layout and ECO rounds took about 20 minutes,
the base's sign-off with its own checks about 85 minutes and the 1.20 GHz
revision's with its own checks about 75 minutes, 182 minutes in all.
A CI dry run of ``.ci/run`` on a fresh clone of 5e9a051, with an empty
HOME, passed in 2,932 s (49 minutes) while the sign-off ran.

Base, 1.15 GHz
--------------

The layout is the one of e3e9310, to the tenth of a picosecond (147,630
cells, routed setup +32.2 ps and hold +5.9 ps in the flow)::

   PASS  slack        36 of 36 items passed, 1203 s
   PASS  clocks       16 of 16 items passed, 4653 s
   PASS  ir           2 of 2 items passed, 3702 s
   PASS  drc          3 of 3 items passed, 4279 s
   PASS  mutants      2 of 2 items passed, 4451 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_segments_per_cycle: 0.9731 (at least 1) [open: ...]
   PASS  faults       1 of 1 items passed, 395 s
   SIGNOFF OPEN rre (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Setup is met by 38.3 ps at SS and hold by 6.6 ps at FF, the worst clock
slew is 54.5 ps at TT, and port-register skew 20.0 ps at SS against 43.5 ps. The IR drop is
1.35% on VDD and 1.50% on VSS at 221.5 mW (TT, sustained workload). The
new goal ``die_area_um2`` reads 67,850 um2 within 67,800 to 67,900. The
planted fault of the walked-list check made the ``slots`` run fail as
expected. Mutants: 27 of 30 and 19 of 20, the same four survivors as
before. Coverage 100% of lines and branches. Every own check passed
(equivalence with the RTL 2,684 of 2,684 points, the scan shift of 16
chains, the reset check, SLVT 25.9%, utilization 61.7/65.7/68.7%,
port-register skew 21.5 ps, the 1.20 GHz view 0.06% of cells at -3.8 ps).

1.20 GHz revision
-----------------

The ECO rounds (``runs/eco_rounds.rst``) touched 202 added and 33 resized
instances. The whole run::

   PASS  frozen       7 of 7 items passed, 1118 s
   PASS  slack        36 of 36 items passed, 1481 s
   ERROR ir           0 of 1 items passed, 2079 s
   FAIL  power        2 of 3 items passed, 2079 s
   PASS  clocks       16 of 16 items passed, 4399 s
   PASS  drc          3 of 3 items passed, 4436 s
   PASS  mutants      2 of 2 items passed, 4612 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL rre_eco (not signed off): 26 passed; failed: power, ir; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is met by 7.1 ps at SS (``u_calendar0.access_slot[0]`` into the odd
wheel macro's address) and hold by 8.0 ps at FF, in both modes. The frozen
check found no change in the logic, pins, pin order, outline, clock tree
or the M8 and M9 wires, and counted 202 cells added, 33 resized, none
removed or moved, and 487 nets routed again. The goal ``eco_touched_pct``
reads 0.17% (of the 138,548 placed cells that sign-off counts) against 4%,
and ``die_area_um2`` 67,850 um2. Clock slew is 54.5 ps at TT and
port-register skew 20.0 ps against 41.7 ps. The DRC deck passed, LVS
passed, gate simulation 24 of 24, mutants 27 of 30 and 19 of 20.
Throughput is open as for the base. Power and IR failed on the
configuration, as the next section shows. The own checks passed:
equivalence of each round with the base netlist (112,160 of 112,160
points), the touched share (0.16% of the 147,658 instances that the
rounds count, fillers aside), macros, grid on M1 to M7 and SLVT share
(25.9%), and the last round's route check.

Power and IR drop of the 1.20 GHz revision
-------------------------------------------

The whole run failed power and so could not judge the IR drop::

   FAIL  power        2 of 3 items passed, 2079 s
           fail period/clk: the workload test=workload runs clk at 0.87 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 2079 s

The power check runs the workload at the SDC's period, and the
configuration had named the run without the bench's period argument.
Commit 8da467d gives ``power.workload = "test=workload +period_ns=0.833"``,
and ``signoff run signoff/rre_eco.toml --only power,ir`` with that
configuration, on the same ECO layout (its DEF and the synthesized netlist
identical, by checksum, to the whole run's), passed::

   PASS  power        3 of 3 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 1789 s
   figures: power_mw=227.45

That is 227.5 mW at TT on the workload at 833 ps (annotated 100% of 556,553
pins), and a static drop of 1.39% on VDD (9.7 mV) and 1.54% on VSS
(10.8 mV), against 3% per rail. The whole run of ``rre_eco`` has not been
repeated with the fixed configuration.

Not run
-------

``make views`` ran in the same clone after the ECO rounds, with both final
GDS files marked old (``-o``) so that nothing was rebuilt under the running
sign-off; it wrote every view of both revisions in 5.6 minutes.
