Sign-off of release 1.2
=======================

A first whole ``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` of
release 1.2 ran on a fresh clone of 0db53ba (the RTL of db1f204). Its
mutant check runs the bench on the RTL as synthesis reads it, and the
pacing run failed there::

   ERROR mutants      0 of 1 items passed, 439 s
           error run: with no mutant on, run test=pacing of rre_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL pacing: QP 56 segment late: now=2339, due by 2339 (time 2325, slot width 2)

We flattened the RTL with the synthesis tool and ran the bench on it in
the simulator: QP 56's train never opened, because the bank's fast table
never stored the row of its second entry, written through one indexed
part-select, while its valid bit was set. The same run's ``rre`` process
was then killed by the kernel's out-of-memory handler, with a layout's
checks and two simulator builds running beside it, and the run was
stopped. De62735 writes each table entry through fixed enables; the
flattened RTL then passed all twelve bench runs.

The release run was ``make synth final`` and ``signoff run
signoff/rre.toml -j 8 --record --out build/signoff/rre`` on a fresh clone
of de62735, with nothing running beside it but the layout picture, the layout
reports and the ECO rounds of the same base::

   PASS  bench        15 of 15 items passed, 329 s
   PASS  coverage     5 of 5 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 897 s
   PASS  lvs          7 of 7 items passed, 1579 s
   PASS  slack        36 of 36 items passed, 2728 s
   PASS  ir           2 of 2 items passed, 3456 s
   PASS  gatesim      24 of 24 items passed, 4230 s
   PASS  drc          3 of 3 items passed, 5182 s
   PASS  mutants      2 of 2 items passed, 5302 s
   ERROR sdc          0 of 1 items passed, 6842 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 6842 s
   ERROR constrained  0 of 1 items passed, 6842 s
   ERROR clocks       0 of 1 items passed, 6842 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_segments_per_cycle: 0.9934 (at least 1)

The run ended ``SIGNOFF FAIL rre (not signed off): 24 passed; failed:
clocks, sdc, constrained, exceptions; open: goals``. The passed checks
include lock, size, design, placement, structure, grid, crossings,
macros, rtl, electrical, parasitics, corners, power, routing and the
project's fault run (``faults``, 409 s) besides those above; the mutant check's four survivors
are those of release 1.1. The timing audit of the final layout, which
serves the sdc, exceptions, constrained and clocks checks, started at
00:53 and was stopped at the command's 60-minute limit while its table
was still growing (11 MB at 01:52), so those four checks could not run
and are listed in ``signoff/pending`` as a fault of the command. The
same items passed with ``--early`` on a placed layout of db1f204 in 672
s, and release 1.1's final layout, 25,000 cells smaller, passed them.
The throughput goal is open at 0.9934. So ``rre`` is not signed off.
The command records only a passing run, so ``runs/signoff.csv`` still
holds release 1.1's record.

The flow's routed slack of the release layout is +13.6 ps setup and
+8.8 ps hold, with no router DRC, at 183,291 cells and 77.2% utilization.
``make layout-reports`` on it gives an SLVT share of 25.8%, clock
insertion delay of 308 to 351 ps at SS and 184 to 215 ps at FF, 13.9 ps
of port-register skew, and in the 833 ps view -22.4 ps with 1.45% of
cells on the failing paths. The two ECO rounds on it reach -19.3 ps at
833 ps (``pacing_release_1_2.rst``), so ``rre_eco`` was not signed off.
The project's own checks of ``rre`` (equivalence, scan shift, reset
check) ran after it: equivalence passed, and the four-state reset check
passed on the RTL and the synthesized netlist (``make xcheck``, run on
its own); the scan shift had not finished when this record was
written.
