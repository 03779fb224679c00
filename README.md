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
density drawn over it (the layout of commit bdda308), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.0 (tag `v1.0`, commit 28fa5c6) froze its RTL at ea62b36 and
its outline with it: a die of 365.26 x 185.76 um (67,851 um2) around a
core of 360.94 x 181.44 um, about 2:1 with the long axis west to east,
at 61.7% starting utilization for its 116,073 cells.

Main now holds the RTL of release 1.1 (commit bdda308), which reaches the
throughput target: 1.047 to 1.052 segments per cycle on seeds 1 to 8
against 1.0 (release 1.0: 0.965 to 0.973). It was designed from a budget
of memory accesses per segment in the specification, reviewed, and laid
out again in the frozen outline. Release 1.1 is not yet signed off: the
whole sign-off run of both revisions on it has not been made, so the
sign-off figures below are still those of release 1.0, which ended
SIGNOFF OPEN for `rre` and `rre_eco` with only the throughput goal open.
The release is described in `doc/release.rst`.

## Release 1.1 on main

The figures come from the flow in this checkout at commit bdda308 (`make
synth`, `make final`, `make layout-reports`, `make eco` and their checks),
from `make throughput`, and for the bench, mutants, coverage and the reset
check from the CI dry run of bdda308 on a fresh clone (`signoff run --only
lock,design,bench,mutants,coverage`, `make xcheck`), not from a whole
sign-off run.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz |
|---|---|---|---|
| Throughput | 1.0 segments per cycle | 1.0487 on seed 1; 1.047 to 1.052 on seeds 1 to 8; paced case 0.8988 of 0.898 offered | the same RTL |
| Setup at SS, routed (flow) | 870 ps / 833 ps | +19.1 ps, TNS 0 | +3.3 ps, TNS 0 (two rounds) |
| Hold at FF, routed (flow) | met, no thinner than release 1.0 | +5.7 ps (release 1.0: +5.9 ps in the flow) | +9.2 ps |
| Router DRC, overflow | none | 0 markers; 507 tracks over capacity on 505 gcell edges, each with free tracks | 0 markers |
| Cells | about 82,000 placed (estimate) | 125,863 synthesized, 140,659 placed, 159,450 final | 159,673 final |
| Utilization | 62% at the start | 64.0% at the start (listed in `signoff/pending`), 68.6% placed, 71.1% final | the same outline |
| SLVT share | at most 35% | 25.5% of cells | 25.5% of cells |
| ECO touched share | at most 4% | | 0.15% (234 of 159,478 instances: round 1 resized 10, round 2 added 195 and resized 29) |
| Equivalence | proved | routed netlist and RTL, 2,684 of 2,684 points | each round and the base netlist, 122,466 of 122,466 points |
| Bench, lint, reset | pass | 12 of 12 runs; lint clean with waivers; no control output unknown after reset (RTL and netlist) | the same RTL |
| Mutants, coverage | 85% and 70%; 90% | 27 of 30 and 19 of 20 (four survivors, listed below); 99.4% of lines (1,608 of 1,617) and 99.6% of branches (826 of 829) | the same RTL |
| Spare cells | (for metal-only changes) | 48 groups of six gates, listed in `doc/integration.rst` | the base's |

## Release 1.0 sign-off

Unless a row names another run, the figures come from `make signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit 28fa5c6
(tag `v1.0`), recorded in `runs/signoff_release.rst` and `runs/signoff.csv`.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Setup at SS, routed | 870 ps / 833 ps | +38.3 ps (flow +32.2 ps) | +7.1 ps (flow +4.2 ps) | sign-off slack check |
| Hold at FF, routed | met | +6.6 ps (flow +5.9 ps) | +8.0 ps (flow +8.2 ps) | sign-off slack check |
| Both modes, every corner | pass | 36 of 36 slack items, 16 of 16 clock items | 36 of 36 slack items, 16 of 16 clock items | sign-off slack and clocks checks |
| Sign-off DRC | no class beyond a stock block's | pass (141 of 703 windows, as the command samples) | pass | sign-off drc check |
| LVS | pass | pass | pass | sign-off lvs check |
| Static IR drop | 3% per rail | 1.35% VDD, 1.50% VSS | 1.39% VDD, 1.54% VSS | sign-off ir check |
| Power, sustained workload | (reported) | 221.5 mW at TT | 227.5 mW at TT | sign-off power check |
| SLVT share | at most 35% | 25.9% of cells | 25.9% of cells | `make layout-reports`, `make eco-check-frozen` |
| Port-register skew | 5% of the period | 20.0 ps at SS (limit 43.5) | 20.0 ps at SS (limit 41.7) | sign-off clocks check |
| ECO touched share | at most 4% | | 0.16% (202 added, 33 resized, 0 moved, of 147,658) | `make eco-touched`, sign-off goal `eco_touched_pct` 0.17% |
| ECO frozen parts | logic, pins, pin order, outline, clock tree, grid | | no change (7 of 7); macros, grid on M1 to M7 unchanged | sign-off frozen check, `make eco-check-frozen` |
| Equivalence | proved | routed netlist and RTL, 2,684 of 2,684 points | each round and the base netlist, 112,160 of 112,160 points | `make equiv`, `make eco-equiv` |
| Throughput | 1.0 segments per cycle | 0.973 (seeds 1 to 8: 0.965 to 0.973) | the same RTL | bench `workload` |
| Bench runs | all pass | 12 of 12 | 12 of 12 | sign-off bench check |
| Mutants | 85% (all), 70% (control) | 27 of 30, 19 of 20 (four survivors, listed below) | 27 of 30, 19 of 20 | sign-off mutant check |
| Coverage | 90% of lines and branches | 100% of lines (1,453) and branches (758), two unreachable branches excluded with reasons | the same | sign-off coverage check |
| Scan | 16 chains, each shifts | 16 chains of 26,361 flops shift end to end | the base's chains, proved equal | `make scan-check` |
| Reset | no control output unknown after reset | none, on the RTL and the synthesized netlist | the same RTL | `make xcheck` |
| Starting utilization | 62% | 61.7% (65.7% placed, 68.7% final) | 68.7% final | `make layout-reports` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 116,073 synthesized, 128,361 placed, 147,630 final | 147,832 final | `make synth`, `make final`, `make eco` |
| Lint | clean or waived | clean, 65 warnings waived with reasons | the same RTL | `make lint` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates. The worst paths of each check,
mode and corner are in `runs/timing_rre.rst` and `runs/timing_rre_eco.rst`.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants and coverage, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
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
| `make bumps` | the IR check's bump points of both revisions, regenerated from the final layout |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, formats, registers, resets, ordering rules and the pin order.
- `doc/integration.rst`: how a chip instantiates, clocks, resets and supplies the block, and the two revisions.
- `doc/release.rst`: the release, what is signed off and what is open.
- `doc/design_review.rst`: the review findings and the test or run for each.
- `runs/`: synthesis, layout, ECO and sign-off runs with their figures.

## Closed

- Throughput: the release 1.1 RTL gives 1.047 to 1.052 segments per cycle
  on seeds 1 to 8 against 1.0, and serves the paced case at its offered
  load. It was designed from a budget of memory accesses and messages per
  segment (specification, *Throughput budget*), and every figure of the
  record names a run that `make throughput` repeats
  (`runs/throughput.rst`). The throughput rows are gone from
  `signoff/pending`.
- The review of the release 1.1 change found a deadlock between the store
  and a bank behind a parked READ_NEXT, a lost write-back cycle and two
  text faults; each has its fix and a unit bench that fails without it
  (`make unit-bench`, in CI; `doc/design_review.rst`, W1 to W4). Review
  row V21 is now bounded in the RTL: a segmenter read waits at most four
  cycles at the store.
- Release 1.0 (tag `v1.0`): the whole sign-off runs of both revisions
  pass every check in both modes and at every corner but the throughput
  goal (`runs/signoff_release.rst`); two scripted ECO rounds, 0.16%
  touched (`runs/eco_rounds.rst`); hand-off views of both revisions.

## Open

- Release 1.1 is not signed off. Open for it: the whole sign-off run of
  `rre` and `rre_eco` on a clean checkout (`make signoff`), DRC on four
  more draws of windows, the hand-off views and the pin-order check
  against release 1.0 after that run, the release note, and the tag
  `v1.1`.
- Four mutants survive the bench of the release 1.1 RTL (the mutant check
  passes at 27 of 30 and 19 of 20). The store's DSC grant on pair 3 held
  on is caught by `make unit-bench` (the store's unit bench stops on the
  parked case), which sign-off does not run. The DSC merge's round-robin
  pointer bit inverted changes only which bank of four goes first. One
  calendar's answered walker waiting a cycle while a LINK is queued
  changes only timing that the interface leaves free. Bank 2's
  `ctx_m_keep_rate` enable held on only loads a register that is always
  loaded again before it is read. A bench assertion inside the design
  would catch the last three, but the sign-off design check rejects a
  bench that reaches inside the design.
- Three rows of the throughput budget stay above its ceilings: the link
  macro at 0.60 of its cycles in the workload, the descriptor link macro
  at 0.64 (0.75 in the paced case), and a segmenter read offered for
  about 1.5 cycles a segment.
- The synthesized cell count, 125,863, is above the estimate of about
  82,000 and above the 110,000 that one sign-off level was noted to fit
  on this machine; release 1.0's whole run fitted at 116,073.
