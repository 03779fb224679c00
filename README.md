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

The picture is the routed layout of the release 1.3 base with cell
density drawn over it (the layout of commit 2c33754), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.3 (RTL of commit 01aa67b, released as 2c33754) reaches the
sustained throughput of one segment a cycle and mends the last far-list
miss of release 1.2. The intake's ENQ queue holds eight entries and the
store holds back eight descriptor writes, so a run of requests for busy
banks no longer drops `req_ready`. Far traffic gives way to a fresh
slot, and the store's two REL channels take turns on one free list.
The base `rre` is not signed off yet: its whole sign-off run on 2c33754
passed every check of the design (28 checks, the timing audit included)
and failed only on the project's own fault list, whose walker fault
patch no longer applied to the new calendar. The patch is mended in
2a3fbf9, where the faults check alone passes; a whole run of the final
commit is the next step. The 1.20 GHz revision `rre_eco` is not signed
off: its ECO rounds leave -20.2 ps at 833 ps.
The outline is the one frozen with release 1.0: a die of 365.26 x 185.76
um (67,850 um2) around a core of 360.94 x 181.44 um, about 2:1 with the
long axis west to east. What changed and why is in `doc/release.rst`,
with releases 1.2 (commit de62735), 1.1 (tag `v1.1`, commit 4ff1fcf) and
1.0 (tag `v1.0`, commit 28fa5c6).

## Release 1.3 figures

Unless a row names another run, the `rre` figures come from `make synth
final eco layout-reports` and `signoff run signoff/rre.toml -j 8 --record`
on a fresh clone of commit 2c33754, recorded in
`runs/signoff_release_1_3.rst` and `runs/release_1_3.rst`. `rre_eco` was
not signed off in this round.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 28 checks passed, faults in error on a stale patch of the project's own fault list (mended in 2a3fbf9, where `--only faults` passes) | not run in this round | sign-off command |
| Throughput | 1.0 segments per cycle, sustained | 1.0004 (seed 1); 1.0003 to 1.0006 on seeds 1 to 8 | the same RTL | sign-off goal, `make throughput` |
| One QP at line rate | its rate, each segment within the interface's bound | 2.75, 5.75, 11.68 cycles a segment at 256, 512, 1,024 bytes (intervals 2.94, 5.94, 11.88) | the same RTL | directed run `line_rate`, bench run `pacing` |
| Setup at SS, routed | 870 ps / 833 ps | met in both modes at every corner (36 of 36 slack items, +13.7 ps); flow +8.8 ps | flow -20.2 ps after two ECO rounds (listed) | sign-off slack check, `make check-route`, `make eco-check-route` |
| Hold at FF, routed | met | met (36 of 36 slack items, +5.3 ps); flow +6.9 ps | flow +9.0 ps | sign-off slack check |
| Sign-off DRC, LVS, IR, power | DRC no class beyond a stock block's, LVS pass, IR 3% per rail | pass: DRC 3 of 3 (258 rules), LVS 7 of 7, IR 1.35% VDD and 1.59% VSS, 235.8 mW on the workload at TT | not run | sign-off drc, lvs, ir and power checks |
| Timing audit (sdc, exceptions, constrained, clocks) | pass | pass (22, 3, 19 and 16 items); port-register skew 13.2 ps against 43.5 ps | not run | sign-off timing group |
| SLVT share | at most 35% | 25.2% of cells | | `make layout-reports` |
| Port-register skew | own check 30 ps | 12.8 ps at SS | | `make layout-reports` |
| ECO touched share | at most 4% | | 0.20% of instances (flow, not signed off) | `make eco-touched` |
| Equivalence | proved | routed netlist and RTL (sign-off equiv and rtl checks, 6 of 6 each) | the flow's check of both rounds | sign-off equiv check, `make equiv`, `make eco-equiv` |
| Bench runs | all pass | 12 of 12, and 24 of 24 on the two netlists | the same RTL | sign-off bench and gatesim checks |
| Directed runs | all pass | 10 of 10 | the same RTL | `make directed-bench` |
| Unit benches | all pass | 2 of 2 | the same RTL | `make unit-bench` |
| Mutants | 85% (all), 70% (control) | pass, 90% and 95% (four survivors, listed below) | the same RTL | sign-off mutant check |
| Coverage | 90% of lines and branches | pass (5 of 5 items) | the same RTL | sign-off coverage check |
| Starting utilization | 62% | 69.0% (listed), 74.3% placed, 78.0% final (both listed against 72%) | the same outline | `make layout-reports`, `make check-floorplan` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 146,589 synthesized, 162,380 placed, 186,557 final | | `make synth`, `make final` |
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
No CI dry run of release 1.3 was made on a fresh clone before it
landed; CI's run of release 1.2 took 4,143 s.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants, coverage and the fault list, the unit benches and directed runs, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make unit-bench` | the unit benches of the store and the link lane's word buffer |
| `make directed-bench` | the directed pacing runs at the block's ports, each listed miss reported and not counted |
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

- The sustained workload reaches one segment a cycle: 1.0004 (seed 1)
  and 1.0003 to 1.0006 on seeds 1 to 8, against 0.9934 in release 1.2.
  Three ENQ entries and six write credits dropped `req_ready` in about
  one cycle of 140 when requests came in runs for busy banks
  (`runs/release_1_3.rst`).
- Far QPs at a slot width of 1 now leave within the interface's bound:
  0 of 150 late, against 5 up to 15 cycles after their times (directed
  run `far_list`).
- The store's two REL channels take turns on one free list; a stream on
  one channel no longer holds off the other (unit bench
  `store_release`, stream case, which fails on the store of release 1.2).
- The audit of fixed-order arbiters for the starvation pattern: the
  calendar's walkers and the store's REL pushes now take turns, and the
  crossbar merges were found round-robin already.
- One QP at line rate keeps its rate: 2.75, 5.75 and 11.68 cycles between
  commands with 256-, 512- and 1,024-byte segments against intervals of
  2.94, 5.94 and 11.88 (directed run `line_rate`, and the testbench's
  pacing run). A fast QP's request runs as a train in its segmenter
  (specification, *Trains*).
- With the timer stopped an aged idle time no longer reads as a future
  one (`timer_stopped`), and `TIMER_PERIOD` of 1 or 2 no longer stops the
  banks (`timer_period`).
- A due QP in a busy bank waits at most 198 cycles between two segments
  in the starvation case (`starvation`); the interface gives the bound.
- The sign-off command's timing audit of the final layout runs on one
  thread and took more than its default hour on release 1.2; the
  configuration now gives every time-out four times the command's own
  (`patience`).

## Open

- The base `rre` needs a whole sign-off run of the final commit. The run
  of 2c33754 failed only its faults check, on the project's own walker
  fault patch (mended in 2a3fbf9; the faults check alone then passes,
  and CI now runs it). The design files it signed are those of the
  final commit (`runs/signoff_release_1_3.rst`).
- `rre_eco` is not signed off. On the release 1.3 base the ECO rounds
  reach -20.2 ps at 833 ps (321 endpoints, 0.20% of instances touched,
  listed in `signoff/pending`). The worst paths run from the store's DSC
  head through its pair arbitration to the segmenters' clock-gate
  enables, whose clock arrives about 140 ps before the launching flop's,
  which the rounds may not move; then come the banks' rate-update loops.
  A scratch layout showed that moving the store's compares off the path
  does not help, so the next step is to take the segmenters' enables off
  the store's arbitration in the RTL (`runs/release_1_3.rst`). Release 1.1's
  `rre_eco` (tag `v1.1`) stays the signed-off 1.20 GHz revision.
- Utilization: 69.0% at the start against 62%, 74.3% placed and 78.0%
  final against the floorplan check's and the layout report's 72%, all
  listed. The trains of release 1.2 and the deeper queues of release
  1.3 added about 20,000 cells in the outline frozen with release 1.0.
- The synthesized cell count, 146,589, is above the estimate of about
  82,000 and the 110,000 that one sign-off level was noted to fit on this
  machine. The sign-off run fits when nothing else runs beside it.
- A descriptor push onto a free list ranks below every other access of
  its pair, so a steady stream of reads on one pair can hold it back
  without a stated bound. It can happen only while the intake's FIFO is
  full; no run has shown it, and the specification gives no bound.
- Four mutants survive the sign-off bench, and the mutant check passes
  (90% and 95%). Three are release 1.1's: the store's DSC grant on one
  pair, a crossbar turn bit and bank 2's `ctx_m_keep_rate` enable, each
  changing only timing that the interface leaves free or nothing at the
  ports. The fourth is new with the deeper ENQ queue: a pick from entry 5
  that does not close its gap. The duplicate ENQ that it sends reaches a QP that is still
  listed and only rewrites its tail, so no command shows it. The directed
  run `enq_queue` checks every ENQ that the intake hands to a bank against
  the accepted requests, and catches the mutation at each entry from 1 to
  7; the sign-off bench, which is locked, still lets it through.
- Not run: the directed runs and the testbench at four banks (neither
  bench can set the bank count without an edit to the locked testbench
  or the RTL), the workload at `TIMER_PERIOD` 1 with the urgent rule,
  and a CI dry run on a fresh clone. `make views` built the hand-off
  views of both revisions on the fresh clone of 2c33754 (6 minutes).
- The held queue's pointer compares carry a lint waiver (`rtl/lint.vlt`)
  since the queue grew to eight entries. A sized constant in the RTL is
  the cleaner mend; it waits for the next RTL change, so that the RTL
  stays the one that was laid out and signed.
- From release 1.1: two budget rows above their ceilings, the share of
  the die read by DRC's draws, and sign-off's mutant check running a
  draw of 30.
