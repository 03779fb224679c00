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

The picture is the routed layout of the release 1.5 base with cell
density drawn over it (the layout of commit cfb74b7), made by `make image
LAYOUT_DEF=build/rre/layout/6_final.def`.

Release 1.5 (RTL of c547dbb, layout settings of cfb74b7, ECO rounds of
c433e84) mends the last pacing fault of release 1.4. A train no longer
follows an interval or time that a DUE brought from its POP after a
context write or a rate change has reached the QP's bank, whether the
DUE waited for credit or the bank was slow to answer. The bank's X1
stage and its context SRAM's clock were changed for the faster clock.
Both revisions are signed off: the whole sign-off runs gave SIGNOFF PASS
for `rre` with 29 checks passed and for `rre_eco` with 29 checks
passed, and the ECO rounds touched 0.65% of instances.
The outline is the one frozen with release 1.0: a die of 365.26 x 185.76
um (67,850 um2) around a core of 360.94 x 181.44 um, about 2:1 with the
long axis west to east. What changed and why is in `doc/release.rst`,
with the earlier releases.

## Release 1.5 figures

Unless a row names another run, the `rre` figures come from `make synth
final eco layout-reports` and `signoff run signoff/rre.toml -j 8 --record`
in the working copy at c433e84, and the `rre_eco` figures from `signoff
run signoff/rre_eco.toml -j 8 --record` on the same build, recorded in
`runs/release_1_5.rst`. Later commits change only documents.

| Target | Specification | `rre`, 1.15 GHz | `rre_eco`, 1.20 GHz | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | sign-off command |
| Throughput | 1.0 segments per cycle, sustained | 1.0005 (seed 1); 1.0003 to 1.0006 on seeds 1 to 8 | the same RTL | sign-off bench, `make throughput` |
| One QP at line rate | its rate, each segment within the interface's bound | 2.75, 5.75, 11.68 cycles a segment at 256, 512, 1,024 bytes (intervals 2.94, 5.94, 11.88) | the same RTL | directed run `line_rate`, bench run `pacing` |
| Fast QPs sharing a port | each at its rate | 8.58 cycles a segment for each of two QPs at 256 bytes (interval 8.75), six QPs on one port each at its rate | the same RTL | directed run `train_pair` |
| A change reaches a train | within 24 cycles at the bank | no segment early after a write or CNP during a credit wait or behind a busy bank | the same RTL | directed runs `due_wait_write`, `due_wait_cnp`, `busy_bank_change` |
| Setup at SS, routed | 870 ps / 833 ps | met in both modes at every corner (36 of 36 slack items, +25.4 ps); flow +12.4 ps | met in both modes at every corner (36 of 36 slack items, +0.0 ps, at the enables of calendar 1's LOP clock gates); the flow's own route check reads -5.2 ps at those 3 endpoints (listed) | sign-off slack check, `make check-route`, `make eco-check-route` |
| Hold at FF, routed | met | met (36 of 36 slack items, +8.5 ps); flow +6.8 ps | met (+8.3 ps); flow +7.0 ps | sign-off slack check |
| Sign-off DRC, LVS, IR, power | DRC no class beyond a stock block's, LVS pass, IR 3% per rail | pass: DRC 3 of 3 (258 rules), LVS 7 of 7, IR 1.35% VDD and 1.61% VSS, 237.3 mW on the workload at TT | pass: DRC 3 of 3, LVS 7 of 7, IR 1.38% VDD and 1.65% VSS, 244.0 mW | sign-off drc, lvs, ir and power checks |
| Timing audit (sdc, exceptions, constrained, clocks) | pass | pass (22, 3, 19 and 16 items) | pass (22, 3, 19 and 16 items); port-register skew 31.0 ps against 41.7 ps; frozen parts 7 of 7 | sign-off timing group |
| SLVT share | at most 35% | 20.5% of cells | 20.8% of cells | `make layout-reports`, ECO round report |
| Port-register skew | own check 30 ps | 29.7 ps at SS (sign-off's check: 31.0 ps against 43.5 ps) | | `make layout-reports` |
| ECO touched share | at most 4% | | 0.65% of instances by the rounds' own count (0.68% by the sign-off goal) | `make eco-touched` |
| Equivalence | proved | routed netlist and RTL (`make equiv`, 2,684 of 2,684 points) and the sign-off equiv and rtl checks (6 of 6 each) | each of the three rounds against the base, 165,202 points each | `make equiv`, `make eco-equiv`, sign-off equiv and rtl checks |
| Bench runs | all pass | 12 of 12 and 24 of 24 on the two netlists (sign-off gatesim) | the same RTL | `make bench`, sign-off bench and gatesim checks |
| Directed runs | all pass | 17 of 17 at eight banks and 17 of 17 at four | the same RTL | `make directed-bench`, `make directed-bench-4` |
| Unit benches | all pass | 2 of 2 | the same RTL | `make unit-bench` |
| Mutants | 85% (all), 70% (control) | pass, 90% and 90%, 27 of 30 and 18 of 20 caught (five survivors, listed below) | the same RTL | sign-off mutant check |
| Coverage | 90% of lines and branches | pass (5 of 5 items) | the same RTL | sign-off coverage check |
| Starting utilization | 62% | 72.6% (listed), 78.6% placed, 81.8% final (both listed against 72%) | the same outline | `make layout-reports`, `make check-floorplan` |
| Outline | fixed at RTL freeze | die 365.26 x 185.76 um (67,850 um2) | the same | sign-off goal `die_area_um2` |
| Cells | about 82,000 placed (estimate) | 160,671 synthesized, 177,336 placed, 200,284 final | | `make synth`, `make final` |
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
b134b5d and gained nothing there (`runs/pacing_release_1_2.rst`) or on
the release 1.5 base. The first round without its hold on the cells off
the failing paths runs at c07d67e.
The CI dry run of c433e84 on a fresh clone with an empty HOME passed
every step in 2,858 s, and its final DEFs of `rre` and `rre_eco` are
the same, by checksum, as those that were signed off. `make views` built
the hand-off views of both revisions in the working copy, and both
pin-order checks passed.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off of sources, bench, mutants, coverage and the fault list, the unit benches and directed runs, lint, synthesis, the reset check, placement, the floorplan check, the early sign-off of the placed design, routing, the route check, the final stage, equivalence, the scan shift and the pin order, then the three ECO rounds with their route check, frozen parts, early sign-off, touched share and equivalence |
| `make signoff` | both revisions rebuilt to GDS, the whole sign-off run of each and the project's own checks, each miss held against `signoff/pending` |
| `make views` | the hand-off views of both revisions (`make views-rre`, `make views-rre_eco` for one) |
| `make bench` | the twelve testbench runs in Verilator, as sign-off runs them |
| `make unit-bench` | the unit benches of the store and the link lane's word buffer |
| `make directed-bench` | the 17 directed pacing runs at the block's ports, each listed miss reported and not counted |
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

- A train no longer follows an interval or time that its DUE brought
  from the POP once a context write or a CNP has reached the QP's bank:
  not after the DUE waited for credit (`due_wait_write`, `due_wait_cnp`,
  which fail on release 1.4), nor while a busy bank holds up its answers
  (`busy_bank_change`). The interface gives the rule.
- The 833 ps view of the base has 1.08% of its cells on failing paths,
  within the plan's 2%, and the banks' X1 paths from the context SRAM no
  longer limit the ECO rounds.
- From release 1.4, and still so: a train is not held off behind a busy
  bank (`train_busy_bank`), a time that a context write moved ahead never
  opens a train (`train_written_time`), every fast QP of a port keeps its
  rate while the port can carry them (`train_pair`), and a free-list push
  behind a stream of reads is taken within its bound (`store_release`).
- From release 1.3, and still so: one segment a cycle sustained, one QP
  at line rate, far QPs within the bound at a slot width of 1, the REL
  channels' turns, the stopped timer and short periods, and a due QP in
  a busy bank served within its bound (`starvation`).

## Open

- The flow's own route check of the last ECO round reads -5.2 ps at
  833 ps at three endpoints, the enables of the clock gates of calendar
  1's LOP register, and stays listed (`eco_route_setup`). Sign-off times
  the same paths at +0.0 ps, so `rre_eco` meets 833 ps with no margin
  there. Removing that clock gate would change the base's netlist.
- Utilization: 72.6% at the start against 62%, 78.6% placed and 81.8%
  final against the floorplan check's and the layout report's 72%, all
  listed. The trains, queues and fast words of releases 1.2 to 1.5 added
  about 34,000 cells in the outline frozen with release 1.0.
- The synthesized cell count, 160,671, is above the estimate of about
  82,000 and the 110,000 that one sign-off level was noted to fit on this
  machine. The sign-off run fits when nothing else heavy runs beside it.
- Five mutants survive the sign-off bench, and the mutant check passes
  (90% and 90%). The sign-off bench is locked, so each was run through
  directed runs on the sign-off's mutated netlist. Survivor 104 (entry 6
  of calendar 1's DUE queue keeping its data on a pop) fails
  `credit_stall`. Survivor 13 (an ENQ pick that does not close its gap)
  fails the ENQ check of `enq_queue` as an RTL edit (release 1.4).
  Survivors 9 and 17 (the store's DSC grant on one pair and a crossbar
  turn bit) are release 1.1's and fail no directed run; each changes
  only timing that the interface leaves free. Survivor 98 (bank 5's held
  SEND test with `ctx_last` inverted) fails no run either. It changes
  only which QP holds one of the bank's four fast words when more than
  four fast QPs of the bank are active, within the interface's rule for
  fast QPs beyond four. No test for it was written.
- A bank keeps four fast words, so a fifth fast QP of one bank may go
  round the wheel once more, and twelve fast QPs of one bank exceed its
  update rate (review findings P3 and P4); the interface states both.
- The port-register skew of the base is 29.7 ps against the project's
  own limit of 30 ps (the sign-off skew check's limit is 43.5 ps).
- Not run in this round: the testbench at four banks (the locked
  testbench has no bank-count setting) and the workload at
  `TIMER_PERIOD` 1.
- From release 1.1: two budget rows above their ceilings, the share of
  the die read by DRC's draws, and sign-off's mutant check running a
  draw of 30.
