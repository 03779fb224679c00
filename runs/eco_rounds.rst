ECO rounds of the 1.20 GHz revision
===================================

The 1.20 GHz revision ``rre_eco`` is the routed base with two timing ECO
rounds on top, built by ``make eco`` (``eco/eco.mk``) into
``build/rre_eco``. Each round reads the database of the round before,
removes the fillers, makes its edits, legalizes with every unchanged cell
locked, routes the nets of the changed cells again incrementally, lays new
fillers and writes the database, DEF, netlist, SPEF and merged GDS. Clock
nets, the cells on them, every register, the macros and the taps are held
with ``set_dont_touch``, and the cells that the base's layout bars stay
barred. Round 1 repairs setup at SS with sizes, threshold swaps and
buffers, and since release 1.4 it may change only the cells on paths
that miss 833 ps (``release_1_4.rst``). Round 2 repairs what routing took back with sizes and swaps
alone, then hold at FF with a 2 ps margin.

Rounds on the base of 02254ef
-----------------------------

This is the run of ``make signoff`` on a fresh clone of 02254ef (RTL of
ea62b36). The release run of 28fa5c6 repeated it, with the same counts and
the same final DEF by checksum. Its base is the routed layout that ``make final`` builds, the
same as the layout of e3e9310 (147,630 cells, setup +32.2 ps and hold
+5.9 ps at 870 ps in the flow). Timed with ``constraints/rre_eco_func.sdc``
(833 ps, 25 ps setup uncertainty, port budgets of 333, 375 and 833 ps),
that base missed setup at SS by 3.8 ps at 8 endpoints, six of them in
bank 3's rate cut (``ctx_m_cut[1]`` into ``res_rc``) and two SRAM reads into
the X1 registers of banks 2 and 7::

   setup -3.8 g_bank[3].u_bank.ctx_m_cut[1]$_DFFE_PP_/QN g_bank[3].u_bank.res_rc[2]$_DFF_P_/D
   setup -3.4 g_bank[7].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[60] g_bank[7].u_bank.ctx_m_byte_event$_DFFE_PP_/D
   setup -1.2 g_bank[2].u_bank.g_ctx_ram[0].u_ram.u_mem/rd_out[60] g_bank[2].u_bank.ctx_m_keep_rate$_DFFE_PP_/D

Round 1 fixed all eight by resizing six cells. Round 2 found no setup miss,
and its hold repair added 202 buffers on endpoints that it judged too close
for coupling and variation, although none missed hold, which took hold at
FF from +4.8 to +8.2 ps.

.. list-table:: Per round, flow timing on extracted wires (ps) and touched instances
   :header-rows: 1

   * - Round
     - Setup at SS, func, before / after
     - Hold at FF, func, before / after
     - Hold at FF, shift, before / after
     - Added, resized, moved
     - Touched in the round / in total
   * - 1
     - -3.8 (8 ends) / +4.2
     - +4.8 / +4.8
     - +4.8 / +4.8
     - 0, 6, 0
     - 0.00% / 0.00%
   * - 2
     - +4.2 / +4.2
     - +4.8 / +8.2
     - +4.8 / +8.2
     - 202, 27, 0
     - 0.16% / 0.16%

Setup in shift mode is met by over 5.5 ns before and after each round. The
touched share is the sum of added, removed, resized and moved instances
over the base's 147,658 placed instances (fillers aside), against the limit
of 4%. SLVT stays at 25.9% of the cells (35,864 of 138,548), against the cap
of 35%. Nothing was left failing in the flow's timing.

The whole sign-off run of ``rre_eco`` on this layout is in
``runs/signoff_release.rst``: setup +7.1 ps at SS and hold +8.0 ps at FF in
both modes (36 of 36 slack items), frozen 7 of 7, ``eco_touched_pct``
0.17%, clocks, DRC and LVS passed. The flow read setup 2.9 ps lower and
hold 0.2 ps higher than sign-off.

Earlier rounds on a base routed before RTL freeze
-------------------------------------------------

The rounds were first written and run on an older routed base still in
the build folder, routed before RTL freeze and before
the grid and clock-tree fixes of 07661d7 and e3e9310 (149,871 instances,
setup +0.1 ps at 870 ps). On it the 833 ps view missed setup by 35.9 ps at
568 endpoints, almost all in the banks' rate-update pipeline. Round 1
resized 928 cells (757 by threshold alone, mostly LVT to SLVT on the
banks' adders) and moved 76, and left one SRAM read 2.5 ps short; round 2
fixed it and added 240 hold buffers, for 0.88% in total. Sign-off of that
layout (``--only frozen,timing``) passed frozen, slack (setup +5.5 ps at SS,
hold +8.5 ps at FF), electrical, parasitics, corners, sdc, exceptions and
constrained, and failed clocks on a TT clock slew of 69.2 ps at
``u_desc_store.dsc_ready_q``, which belonged to that old base's tree, since
the 1,970 clock nets were the same in both DEFs. The base of e3e9310 has
BUFx16f drivers on those leaves and passes the clock slew check. The port
audit of that run passed its hour on the shared machine, so
``signoff/rre_eco.toml`` sets ``patience = 3``.

The project's checks were each seen to fail on that run's data:

- ``make eco-equiv`` proved both rounds equal to the base netlist (112,160
  of 112,160 points). A copy of the round 2 netlist with one ``AND2x2``
  made an ``OR2x2`` failed with 5 differing points at bank 1's ``res_rc``.
- ``scripts/check_eco_frozen.py`` failed on a copy of the DEF with one
  256x128 macro moved by 0.144 um, and on one with an M5 strap moved by
  0.096 um.
- ``make eco-touched`` failed on a round report made from a copy of the
  round 2 instances with 6,000 more RVT cells swapped to LVT (4.88%).
- ``make eco-check-route`` failed on round 1's 2.5 ps miss, so it checks
  only the last round.

Not run
-------

The router's retry on DRT-1231 has not been met. The scan shift
(``make scan-check``) has not been run on the ECO netlists, which keep the
base's chains; the equivalence with the base netlist, with scan kept in,
covers them.
