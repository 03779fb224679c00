# Magnetite-RRE

Magnetite-RRE is the DCQCN read-response pacing engine of a dual-port 800G
RoCEv2 NIC. It takes READ request descriptors and congestion notifications
from the receive parser on its west edge, keeps a reaction-point rate for each
of 2,048 queue pairs in eight context banks, schedules every queue pair's next
segment on a timing wheel for its port, and issues segment commands to the
packet builder over two credit links on its east edge. Software reaches the
rate parameters and the per-QP contexts through AXI4-Lite on the north edge.
It is one flat block, `rre`, in ASAP7 with 28 SRAMs, delivered in two
revisions with the same logic: `rre` at 1.15 GHz, and `rre_eco` at 1.20 GHz,
made by timing ECO rounds on the routed `rre` database.

![Routed layout, cell density](doc/layout.png)

The picture is the routed layout of the release 1.1 base with cell
density drawn over it (the layout of commit 4ff1fcf), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.1 (tag `v1.1`, commit 4ff1fcf) is signed off in both revisions:
`make signoff` on a fresh clone of it gave SIGNOFF PASS for `rre` and for
`rre_eco`, and the project's own checks passed apart from the starting
utilization, which `signoff/pending` lists. It reaches the throughput
target that release 1.0 (tag `v1.0`, commit 28fa5c6) missed, in the
outline frozen with release 1.0: a die of 365.26 x 185.76 um (67,850 um2)
around a core of 360.94 x 181.44 um, about 2:1 with the long axis west to
east. What changed and why is in `doc/release.rst`.

## Release 1.1 sign-off

Unless a row names another run, the figures come from `make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit 4ff1fcf,
recorded in `runs/signoff_release_1_1.rst` and `runs/signoff.csv`.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | sign-off command |
| Throughput | 1.0 segments per cycle | 1.0487 on seed 1; 1.0471 to 1.0523 on seeds 1 to 8 (mean 1.0493); paced case 0.8988 of 0.898 offered | the same RTL | sign-off goal, `make throughput` |
| Setup at SS, routed | 870 ps / 833 ps | +34.5 ps (flow +28.7 ps) | +12.7 ps (flow +5.5 ps) | sign-off slack check |
| Hold at FF, routed | met, no thinner than release 1.0's +6 ps | +6.2 ps (flow +5.0 ps) | +7.2 ps (flow +7.5 ps) | sign-off slack check |
| Both modes, every corner | pass | 36 of 36 slack items, 16 of 16 clock items | 36 of 36 slack items, 16 of 16 clock items | sign-off slack and clocks checks |
| Sign-off DRC | no class beyond a stock block's | pass on the run's draw and on four more (`--seed` 1 to 4), 141 of 703 windows each | pass on the run's draw and on four more (`--seed` 1 to 4) | sign-off drc check |
| LVS | pass | pass | pass | sign-off lvs check |
| Static IR drop | 3% per rail | 1.35% VDD, 1.51% VSS | 1.38% VDD, 1.55% VSS | sign-off ir check |
| Power, sustained workload | (reported) | 225.5 mW at TT | 231.6 mW at TT | sign-off power check |
| SLVT share | at most 35% | 26.0% of cells | 26.0% of cells | `make layout-reports`, `make eco-check-frozen` |
| Port-register skew | 5% of the period | 20.3 ps at SS (limit 43.5) | 20.3 ps at SS (limit 41.7) | sign-off clocks check |
| ECO touched share | at most 4% | | 0.16% (199 added, 53 resized, 4 moved, of 158,213; round 1 resized 12 and moved 4, round 2 added 199 and resized 41) | `make eco-touched` |
| ECO frozen parts | logic, pins, pin order, outline, clock tree, grid | | 7 of 7 unchanged; the 28 macros and the grid on M1 to M7 unchanged | sign-off frozen check, `make eco-check-frozen` |
| Equivalence | proved | routed netlist and RTL, 2,684 of 2,684 points | routed netlist and RTL; each round and the base netlist, 122,466 of 122,466 points | `make equiv`, `make eco-equiv` |
| Bench runs | all pass | 12 of 12 | 12 of 12 | sign-off bench check |
| Mutants | 85% (all), 70% (control) | 27 of 30, 19 of 20 (four survivors, listed below) | 27 of 30, 19 of 20 | sign-off mutant check |
| Coverage | 90% of lines and branches | 99.4% of lines (1,608 of 1,617), 99.6% of branches (826 of 829) | the same RTL | sign-off coverage check |
| Scan | 16 chains, each shifts | 16 chains of 28,792 flops shift end to end | the base's chains, proved equal | `make scan-check` |
| Reset | no control output unknown after reset | none, on the RTL and the synthesized netlist | the same RTL | `make xcheck` |
| Starting utilization | 62% | 64.0% (listed in `signoff/pending`), 68.6% placed, 71.1% final | the same outline | `make layout-reports` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 125,582 synthesized, 140,467 placed, 158,185 final | 158,384 final | `make synth`, `make final`, `make eco` |
| Lint | clean or waived | clean, with waivers and their reasons | the same RTL | `make lint` |
| Spare cells | (for metal-only changes) | 48 groups of six gates, listed in `doc/integration.rst` | the base's | `scripts/spare_cells.py` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates. The worst paths of each check,
mode and corner are in `runs/timing_rre.rst` and `runs/timing_rre_eco.rst`.
Release 1.0's sign-off figures are in `doc/release.rst` and
`runs/signoff_release.rst`.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.
`make ci` on a fresh clone of 3937ddd, whose design files are those of
the release commit, took 3,175 s with an empty HOME, and gave the same
final layouts by checksum as the release run (`runs/README.rst`).

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants and coverage, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make unit-bench` | the unit benches of the store and the link lane's word buffer |
| `make throughput` | the workload on seeds 1 to 8 and the paced case with the occupancy probe (`DESIGN=name` for a recorded design) |
| `make lint` | Verilator's full lint, with the waivers of `rtl/lint.vlt` |
| `make xcheck` | the four-state reset check of the RTL and the synthesized netlist |
| `make synth` | the synthesized netlist and its cell counts |
| `make place` | floorplan and placement at full size |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make early` | constraints and taps of the placed design through the sign-off command |
| `make final` | clock tree, routing and the final DEF, GDS, netlist and SPEF of the base |
| `make check-route` | routed slack and router DRC held against `signoff/pending` |
| `make equiv` | equivalence of the final netlist with the RTL, scan held off |
| `make scan-check` | the shift of every scan chain in the final netlist |
| `make layout-reports` | SLVT share, utilization, insertion delay, port-register skew and the 1.20 GHz view of the final layout |
| `make eco` | the ECO rounds of the 1.20 GHz revision on the routed base, into `build/rre_eco` |
| `make eco-check-route`, `make eco-check-frozen`, `make eco-early`, `make eco-touched`, `make eco-equiv` | the last round's slack and router DRC; macros, grid on M1 to M7 and SLVT share; constraints of the ECO layout; the touched share against 4%; each round against the base netlist |
| `make pin-order`, `make check-pin-order` | the pin order written from the base's final DEF, and its check |
| `make image` | the layout picture, from `LAYOUT_DEF` |
| `make bumps` | the IR check's bump points of both revisions, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets, ordering rules
  and the pin order.
- `doc/integration.rst`: how a chip instantiates, clocks, resets and
  supplies the block, and the two revisions.
- `doc/release.rst`: the release, what is signed off and what is open.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout, ECO and sign-off runs with their figures.

## Closed

- Release 1.1 reaches the throughput target: 1.047 to 1.052 segments per
  cycle on seeds 1 to 8 against 1.0, and the paced case served at its
  offered load. It was designed from a budget of memory accesses and
  messages per segment (specification, *Throughput budget*), and every
  figure of the record names a run that `make throughput` repeats
  (`runs/throughput.rst`).
- The review of the release 1.1 change found a deadlock between the store
  and a bank behind a parked READ_NEXT, a lost write-back cycle and two
  text faults; each has its fix and a unit bench that fails without it
  (`make unit-bench`, in CI; `doc/design_review.rst`, W1 to W4). Review
  row V21 is now bounded in the RTL: a segmenter read waits at most four
  cycles at the store.
- The first sign-off run of release 1.1 found the raw core reset reaching
  every core flip-flop through a consensus term of the synchronizer's
  scan bypass; the bypass's arms are now kept apart and the crossing
  check passes (`runs/signoff_release_1_1.rst`).
- Both revisions of release 1.1 are signed off: SIGNOFF PASS for `rre`
  and `rre_eco` in `make signoff` on a fresh clone of 4ff1fcf (175
  minutes), with the ECO rounds touching 0.16% of the instances. The DRC
  check also passed on four more draws of each release layout
  (`runs/signoff_release_1_1.rst`).
- Release 1.0 (tag `v1.0`): both revisions passed every sign-off check
  but the throughput goal (`runs/signoff_release.rst`).

## Open

- Starting utilization 64.0% against 62% (the one row of
  `signoff/pending`): the outline was frozen with release 1.0 for its
  116,073 cells and stays frozen, so release 1.1's 125,582 cells start
  denser. Placed and final utilization are 68.6% and 71.1%.
- Four mutants survive the bench (the mutant check passes at 27 of 30
  and 19 of 20). We traced each, built it by hand and ran a directed
  top-level run of a walked slot list against it, which caught none.
  The store's DSC grant on pair 3 held on delays a second-ranked new DSC
  head by one cycle and changes neither order nor contents (the store's
  unit bench, `make unit-bench`, catches it by its read bound; sign-off
  does not run that bench). The DSC merge's round-robin bit inverted lets
  bank 4 win over banks 5 to 7 and changes only timing. One calendar's
  answered walker waiting a cycle while a LINK is queued keeps its walk
  within the interface's bound of one round trip of 8 cycles a QP unless
  the list's banks carry other requests, where the unchanged RTL exceeds
  that bound too. Bank 2's `ctx_m_keep_rate` enable held on only loads a
  register in cycles whose value nothing reads. No rule of the interface
  or the specification separates these from the design, and a bench may
  not look inside it.
- Two rows of the throughput budget stay above its ceilings: the
  descriptor link macro at 0.64 of its cycles in the workload (0.75 in
  the paced case), and a segmenter read offered for about 1.5 cycles a
  segment. The banks' link macros are at 0.60, the ceiling itself.
- The synthesized cell count, 125,582, is above the estimate of about
  82,000 and above the 110,000 that one sign-off level was noted to fit
  on this machine; the whole sign-off run fitted, with the machine's
  used memory peaking at 42.9 GB of 47 GB while one DRC draw (at most
  5.2 GB) ran beside it.
- Sign-off's DRC reads 141 of the die's 703 windows a run. Each release
  layout passed on the run's draw and on four more, but the overlap of
  the five draws was not counted, so the share of the die that they read
  together is not known.
- Sign-off's mutant check runs a draw of 30 mutants; the others were not
  run.
