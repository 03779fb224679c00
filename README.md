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

The picture is the routed layout of the release 1.4 base with cell
density drawn over it (the layout of commit c07d67e), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.4 (RTL of commit 9b6198d, layout settings of c07d67e, ECO
rounds of fd31256) mends the pacing faults that release 1.3 left. Each
segmenter runs up to six trains, so every fast QP of a port keeps its
rate while the port can carry them. A train that waits for SOP room
holds the head entry after four cycles, a time that a context write
moved never opens a train, and a free-list push is taken within a
bound. The base `rre` is signed off: its whole sign-off run gave SIGNOFF PASS
with 29 checks passed. The 1.20 GHz revision `rre_eco` is not: its
whole run passed 28 checks and failed only setup, -15.3 ps at 833 ps
(listed), with 2.57% of instances touched.
The outline is the one frozen with release 1.0: a die of 365.26 x 185.76
um (67,850 um2) around a core of 360.94 x 181.44 um, about 2:1 with the
long axis west to east. What changed and why is in `doc/release.rst`,
with releases 1.3 (commit 2c33754), 1.2 (commit de62735), 1.1 (tag
`v1.1`, commit 4ff1fcf) and 1.0 (tag `v1.0`, commit 28fa5c6).

## Release 1.4 figures

Unless a row names another run, the `rre` figures come from `make synth
final eco layout-reports` and `signoff run signoff/rre.toml -j 8 --record`
in the working copy at fd31256, and the `rre_eco` figures from `signoff
run signoff/rre_eco.toml -j 8 --record` on the same build, recorded in
`runs/release_1_4.rst`.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF FAIL: 28 checks passed, slack failed (listed) | sign-off command |
| Throughput | 1.0 segments per cycle, sustained | 1.0005 (seed 1); 1.0003 to 1.0006 on seeds 1 to 8 | the same RTL | sign-off goal, `make throughput` |
| One QP at line rate | its rate, each segment within the interface's bound | 2.75, 5.75, 11.68 cycles a segment at 256, 512, 1,024 bytes (intervals 2.94, 5.94, 11.88) | the same RTL | directed run `line_rate`, bench run `pacing` |
| Fast QPs sharing a port | each at its rate | 8.58 cycles a segment for each of two QPs at 256 bytes (interval 8.75), six QPs on one port each at its rate | the same RTL | directed run `train_pair` |
| Setup at SS, routed | 870 ps / 833 ps | met in both modes at every corner (36 of 36 slack items, +9.7 ps); flow +3.2 ps | missed: -15.3 ps at SS in func (21 of 80,820 endpoints), the only miss of 36 slack items; flow -17.2 ps after two ECO rounds (listed) | sign-off slack check, `make check-route`, `make eco-check-route` |
| Hold at FF, routed | met | met (36 of 36 slack items, +6.8 ps); flow +7.7 ps | met (+8.9 ps); flow +9.5 ps | sign-off slack check |
| Sign-off DRC, LVS, IR, power | DRC no class beyond a stock block's, LVS pass, IR 3% per rail | pass: DRC 3 of 3 (258 rules), LVS 7 of 7, IR 1.35% VDD and 1.60% VSS, 236.2 mW on the workload at TT | pass: DRC 3 of 3, LVS 7 of 7, IR 1.39% VDD and 1.65% VSS, 243.1 mW | sign-off drc, lvs, ir and power checks |
| Timing audit (sdc, exceptions, constrained, clocks) | pass | pass (22, 3, 19 and 16 items); port-register skew 17.9 ps against 43.5 ps | pass (22, 3, 19 and 16 items); port-register skew 17.7 ps against 41.7 ps; frozen parts 7 of 7 | sign-off timing group |
| SLVT share | at most 35% | 23.2% of cells | 24.4% of cells | `make layout-reports`, ECO round report |
| Port-register skew | own check 30 ps | 19.1 ps at SS | | `make layout-reports` |
| ECO touched share | at most 4% | | 2.57% of instances (sign-off goal); 2.48% by the rounds' own count | `make eco-touched` |
| Equivalence | proved | routed netlist and RTL (sign-off equiv and rtl checks, 6 of 6 each) | the flow's check of both rounds | sign-off equiv and rtl checks, `make equiv`, `make eco-equiv` |
| Bench runs | all pass | 12 of 12, and 24 of 24 on the two netlists | the same RTL | sign-off bench and gatesim checks |
| Directed runs | all pass | 14 of 14 at eight banks and 14 of 14 at four | the same RTL | `make directed-bench`, `make directed-bench-4` |
| Unit benches | all pass | 2 of 2 | the same RTL | `make unit-bench` |
| Mutants | 85% (all), 70% (control) | pass, 86.7% and 80% (eight survivors, listed below) | the same RTL | sign-off mutant check |
| Coverage | 90% of lines and branches | pass (5 of 5 items) | the same RTL | sign-off coverage check |
| Starting utilization | 62% | 72.0% (listed), 78.4% placed, 81.3% final (both listed against 72%) | the same outline | `make layout-reports`, `make check-floorplan` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 157,535 synthesized, 179,984 placed, 200,473 final | | `make synth`, `make final` |
| Lint | clean or waived | clean, with waivers and their reasons | the same RTL | `make lint` |

The flat design has one level, so timing across a hierarchy does not apply.
Paths through the SRAMs, their power and so the IR drop rest on the
fakeram views, which are typical only, and on the statement's power
figures, so those figures are estimates. The figures of earlier releases
are in `doc/release.rst` and their run records.

## Building

The tools and the steps each one runs are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as well; only its SIGNOFF PASS
signs the design off. `build/` is a link to a folder outside the checkout,
or a plain folder that CI makes.
`eco/round3.tcl` is kept outside the build: a third ECO round that ran at
b134b5d and gained nothing (`runs/pacing_release_1_2.rst`). The first
round without its hold on the cells off the failing paths runs at
c07d67e.
The CI dry run of 12e8ff7 on a fresh clone with an empty HOME passed
every step in 2,465 s, and its final DEFs of `rre` and `rre_eco` are
the same, by checksum, as those that were signed off.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants, coverage and the fault list, the unit benches and directed runs, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make unit-bench` | the unit benches of the store and the link lane's word buffer |
| `make directed-bench` | the 14 directed pacing runs at the block's ports, each listed miss reported and not counted |
| `make directed-bench-4` | the same runs with the engine built at four banks (`DIRECTED_BANKS=4`), in a folder of its own |
| `make throughput` | the workload on seeds 1 to 8 and the paced case with the occupancy probe (`DESIGN=name` for a recorded design; the recorded design patches apply to the release 1.1 RTL of 4ff1fcf) |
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

- A train is no longer held off behind a busy bank: in 40,000 cycles of
  32 busy QPs of one bank the longest gap is 152 cycles at eight banks
  and at four (directed run `train_busy_bank`; on release 1.3 one QP
  stopped for good).
- A time that a context write moved ahead never opens a train: no
  segment leaves before the new time's slot (`train_written_time`; on
  release 1.3 the next segment left hundreds of cycles early).
- Every fast QP of a port keeps its rate while the port can carry them:
  two QPs at 120,000 units with 256-byte segments send every 8.58 cycles
  against an interval of 8.75, where the second got 70%, and six QPs on
  one port keep theirs (`train_pair`, which fails with four trains).
- A free-list push behind a stream of reads on its pair is taken within
  2 cycles, and reads behind a stream of pushes wait at most 3 cycles,
  RELs 5 (unit bench `store_release`; on release 1.3 the push waited for
  as long as the reads went on). The specification gives the bounds.
- The held queue's wrap constant is sized in the RTL, and its lint
  waiver is gone.
- The first ECO round changes only the cells on paths that miss 833 ps,
  so the rounds touch 2.48% of instances (13.13% when left free).
- From release 1.3, and still so: one segment a cycle sustained, one QP
  at line rate, far QPs within the bound at a slot width of 1, the REL
  channels' turns, the stopped timer and short periods, and a due QP in
  a busy bank served within 203 cycles (`starvation`).

## Open

- `rre_eco` is not signed off. Its whole sign-off run fails the slack
  check, -15.3 ps at SS in func at 21 of 80,820 endpoints (listed). The flow gives -17.2 ps at 833 ps after two
  ECO rounds (87 endpoints, 2.48% of instances touched), listed in
  `signoff/pending`. The worst paths run from the banks' context SRAM
  outputs through the X1 time tests and the rate cut, which sizing and
  buffers cannot shorten, then from the segmenters' train compare to the
  train registers. The four layouts of this release reached -17.2 to
  -44.9 ps after the rounds, and release 1.3 reached -20.2 ps, so the
  1.20 GHz target needs another RTL change in the bank's X1 stage. There
  is no signed-off 1.20 GHz revision of the current logic
  (`runs/release_1_4.rst`).
- Utilization: 72.0% at the start against 62%, 78.4% placed and 81.3%
  final against the floorplan check's and the layout report's 72%, all
  listed. The trains, queues and fast words of releases 1.2 to 1.4 added
  about 31,000 cells in the outline frozen with release 1.0. For the same
  reason 2.84% of the base's cells lie on paths that miss 833 ps, against
  the plan's 2% (listed).
- The synthesized cell count, 157,535, is above the estimate of about
  82,000 and the 110,000 that one sign-off level was noted to fit on this
  machine. The sign-off run fits when nothing else heavy runs beside it.
- Eight mutants survive the sign-off bench, and the mutant check passes
  (86.7% and 80%). The sign-off bench is locked, so each was run through
  the 14 directed runs on the sign-off's mutated netlist. Survivors 2 and
  106 (a train's floor test and one train that never opens, both in
  segmenter 1) fail `starvation` and `train_busy_bank`. Survivor 13 (an
  ENQ pick that does not close its gap) fails the ENQ check of
  `enq_queue`, `starvation` and `train_pair` as an RTL edit. Survivor 103
  (entry 6 of calendar 1's DUE queue keeping its data on a pop) fails the
  new run `credit_stall`. Survivors 9, 17 and 108 (the store's DSC grant
  on one pair, a crossbar turn bit and bank 2's `ctx_m_keep_rate`
  enable) are release 1.1's and fail no directed run; each changes only
  timing that the interface leaves free. Survivor 98 (bank 5's held SEND
  test with `ctx_last` inverted) fails no run either. It changes only
  which QP holds one of the bank's four fast words when more than four
  fast QPs of the bank are active, or lets a QP's next request go round
  the wheel once before its train opens, both within the interface's
  rule for fast QPs beyond four. No test for it was written.
- A bank keeps four fast words, so a fifth fast QP of one bank may go
  round the wheel once more, and twelve fast QPs of one bank exceed its
  update rate (review findings P3 and P4); the interface states both.
- Not run in this round: the testbench at four banks (the locked
  testbench has no bank-count setting) and the workload at
  `TIMER_PERIOD` 1. `make views` built the hand-off views of both
  revisions in the working copy (5 minutes), and their pin-order checks
  passed.
- From release 1.1: two budget rows above their ceilings, the share of
  the die read by DRC's draws, and sign-off's mutant check running a
  draw of 30.
