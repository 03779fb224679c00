Runs
====

This folder keeps a record of each run that decided something.
``signoff.csv`` holds the main figures of the last whole sign-off run and is
written by the sign-off command itself (``make signoff
SIGNOFF_FLAGS=--record``). The table
below has one row for each layout run of the full netlist, in the order they
were made. Setup is at the slow corner (SS) against the 870 ps clock, and hold
at the fast corner (FF). Before the tree the clocks are ideal and wires are
estimated from placement. After it the clocks are propagated, and routed
runs are timed on extracted parasitics. Overflow is the global router's count
of tracks over the adjusted capacity, taken after a trial route of the
placement or at the end of global routing. Every such gcell edge still had
free tracks, so none of these counts is a real overflow. Utilization counts
cells, taps and macros over the core, without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Utilization
   * - First placement
     - ``place_first.rst``
     - placement
     - -274.4 ps
     - -90,500 ps
     - not timed
     - 385 tracks
     - not routed
     - 66.6%
   * - Stock settings on the second netlist
     - ``place_second.rst``
     - placement
     - -297.4 ps
     - -122,285 ps
     - not timed
     - 257 tracks
     - not routed
     - 66.7%
   * - Stock, with the repair after placement
     - ``place_second.rst``
     - placement
     - -171.7 ps
     - -59,137 ps
     - not timed
     - 430 tracks
     - not routed
     - 66.7%
   * - Floorplan and placement settings, buffers not held
     - ``place_second.rst``
     - placement
     - -219.9 ps
     - -49,686 ps
     - not timed
     - 680 tracks
     - not routed
     - 65.4%
   * - All placement fixes but the placer's resizing
     - ``place_second.rst``
     - placement
     - -38.5 ps
     - -3,914 ps
     - not timed
     - 314 tracks
     - not routed
     - 66.1%
   * - All placement fixes
     - ``place_second.rst``
     - placement
     - -41.3 ps
     - -3,129 ps
     - not timed
     - 524 tracks
     - not routed
     - 65.6%
   * - Bank regions
     - ``place_second.rst``
     - placement, repair stopped
     - -3,122 ps before repair
     - not measured
     - not timed
     - not measured
     - not routed
     - not measured
   * - Through the flow, first
     - ``place_second.rst``
     - clock tree (no pin access on the north SRAMs)
     - +6.8 ps
     - 0
     - +10.0 ps
     - not routed
     - not routed
     - 67.3%
   * - Through the flow, core 177.12 um tall
     - ``place_second.rst``
     - final
     - +27.4 ps
     - 0
     - +10.5 ps
     - 952 tracks
     - 20
     - 67.6%
   * - Through the flow, SRAM pairs 0.54 um apart
     - ``place_second.rst``
     - final
     - +8.3 ps
     - 0
     - +7.6 ps
     - 995 tracks
     - 0
     - 67.9%
   * - Through the flow, case ports repaired after placement
     - ``place_second.rst``
     - final
     - +6.1 ps
     - 0
     - +5.2 ps
     - not kept
     - 0
     - 67.6%
   * - Through the flow, case ports repaired after the tree too
     - ``place_second.rst``
     - final
     - +16.9 ps
     - 0
     - +8.5 ps
     - not kept
     - not kept
     - 67.6%
   * - Through the flow, slew repair on global routes with the cases lifted
     - ``place_second.rst``
     - final
     - +6.7 ps
     - 0
     - +6.8 ps
     - 967 tracks
     - 0
     - 67.9%
   * - Netlist of 3c7a1ab, LVT and SLVT synthesis
     - ``route_first.rst``
     - final
     - +14.3 ps
     - 0
     - +8.6 ps
     - not kept
     - 0
     - 67.0%
   * - Netlist of cec4316
     - ``route_first.rst``
     - final
     - +8.5 ps
     - 0
     - +9.8 ps
     - not kept
     - 0
     - 67.2%
   * - Netlist of a027d24, scan chains stitched (CI run)
     - ``scan_first.rst``
     - detailed route
     - +5.2 ps (placed -56.2 ps)
     - 0
     - +5.8 ps
     - not kept
     - 0
     - 68.1%
   * - Netlist of ba6038f, RVT in synthesis, stock placement
     - ``route_first.rst``
     - placement, before the flow fixes
     - -253.2 ps
     - -102,287 ps
     - not timed
     - 214 tracks
     - not routed
     - 66.6%
   * - Same RTL, LVT and SLVT synthesis
     - ``route_first.rst``
     - placement, before the flow fixes
     - -159.6 ps
     - -20,667 ps
     - not timed
     - 166 tracks
     - not routed
     - 66.5%
   * - Netlist of a027d24, repair settings passed as environment variables
     - ``signoff_first.rst``
     - placement, twice
     - -56.2 ps (unchanged: the settings did not reach the repair)
     - -4,136 ps
     - not timed
     - not kept
     - not routed
     - 65.7%
   * - Netlist of 79fafab, repair after placement trades more area (CI run)
     - ``signoff_first.rst``
     - final (SLVT 18.5% of cells)
     - +3.5 ps (placed +12.2 ps)
     - 0
     - +7.5 ps
     - not kept
     - 0
     - 67.6% after the tree
   * - Netlist of 79fafab, grid with M7 straps and cut pitches (07661d7)
     - ``signoff_second.rst``
     - final (SLVT 17.5% of cells)
     - +0.1 ps (placed +23.0 ps)
     - 0
     - +7.5 ps
     - 1,099 tracks
     - 0
     - 68.0%
   * - Frozen RTL (ea62b36), bridge request masked in reset
     - ``signoff_second.rst``
     - final (SLVT 24.0% of cells)
     - +29.0 ps (placed +15.5 ps)
     - 0
     - +1.9 ps
     - 937 tracks
     - 0
     - 68.5%
   * - Frozen RTL, leaves with an SRAM pin on BUFx16f (e3e9310)
     - ``signoff_second.rst``
     - final, whole sign-off (SIGNOFF OPEN, goal only)
     - +32.2 ps (+38.3 ps at sign-off; placed +15.5 ps)
     - 0
     - +5.9 ps (+6.6 ps at sign-off)
     - 1,000 tracks
     - 0
     - 68.7%
   * - ECO rounds 1 and 2 at 833 ps on a base routed before RTL freeze (development)
     - ``eco_rounds.rst``
     - ECO routed, sign-off of frozen and timing only
     - +2.9 ps (+5.5 ps at sign-off; -35.9 ps before round 1)
     - 0
     - +9.1 ps (+8.5 ps at sign-off)
     - incremental
     - 0
     - not taken
   * - Release run of 02254ef, base (same layout as e3e9310)
     - ``signoff_release.rst``
     - final, whole sign-off (SIGNOFF OPEN, goal only)
     - +32.2 ps (+38.3 ps at sign-off)
     - 0
     - +5.9 ps (+6.6 ps at sign-off)
     - 1,000 tracks
     - 0
     - 68.7%
   * - Release run of 02254ef, ECO rounds 1 and 2 at 833 ps
     - ``eco_rounds.rst``, ``signoff_release.rst``
     - ECO routed, whole sign-off (SIGNOFF FAIL on power and IR configuration, goal open; see 28fa5c6)
     - +4.2 ps (+7.1 ps at sign-off; -3.8 ps before round 1)
     - 0
     - +8.2 ps (+8.0 ps at sign-off)
     - incremental
     - 0
     - 68.7%
   * - Release run of 28fa5c6 (v1.0), base and ECO rounds (same DEFs as 02254ef)
     - ``signoff_release.rst``
     - whole sign-off of both revisions (SIGNOFF OPEN, goal only, for each)
     - +32.2 ps and +4.2 ps (+38.3 ps and +7.1 ps at sign-off)
     - 0
     - +5.9 ps and +8.2 ps (+6.6 ps and +8.0 ps at sign-off)
     - 1,000 tracks, then incremental
     - 0
     - 68.7%
   * - Placement trial of design 1 (127,383 cells, before adoption)
     - ``layout_release_1_1.rst``
     - placement
     - -1.1 ps
     - -2.2 ps
     -
     - 3,234 tracks
     -
     - 69.6%
   * - Release 1.1 RTL before the review's fixes (not committed)
     - ``layout_release_1_1.rst``
     - final
     - +21.3 ps
     - 0
     - +6.5 ps
     - not read
     - 0
     - 70.9%
   * - Release 1.1 RTL (9783f80), tree repaired to zero margin
     - ``layout_release_1_1.rst``
     - final
     - -8.7 ps
     - -15.9 ps
     - +8.9 ps
     - not read
     - 0
     - 70.8%
   * - Release 1.1 RTL with the 20 ps tree margin and spare cells (b1d4852)
     - ``layout_release_1_1.rst``
     - final (placed -55.2 ps, tree +16.4 ps)
     - +22.8 ps
     - 0
     - +8.2 ps
     - 575 tracks on 567 edges
     - 0
     - 72.0%
   * - Release 1.1 RTL with written-out queue selects (bdda308)
     - ``layout_release_1_1.rst``
     - final, equivalence proved
     - +19.1 ps
     - 0
     - +5.7 ps
     - 507 tracks on 505 edges
     - 0
     - 71.1%
   * - Release 1.1 with the reset bypass's arms kept apart (4ff1fcf), the release layout
     - ``layout_release_1_1.rst``, ``signoff_release_1_1.rst``
     - final, whole sign-off (+34.5 ps and +6.2 ps there)
     - +28.7 ps
     - 0
     - +5.0 ps
     - 779 tracks on 775 edges
     - 0
     - 71.1%
   * - Release 1.2, first trains (143c8c4)
     - ``pacing_release_1_2.rst``
     - final (placed -88.1 ps)
     - +7.0 ps
     - 0
     - +6.9 ps
     - not read
     - 0
     - 77.5%
   * - Release 1.2 after the review, narrower fields (dcf9187)
     - ``pacing_release_1_2.rst``
     - final (placed -192.4 ps)
     - -6.5 ps
     - -20.7 ps
     - +4.3 ps
     - not read
     - 0
     - 76.9%
   * - Release 1.2, bank time tests side by side (afab798)
     - ``pacing_release_1_2.rst``
     - final (placed -175.8 ps)
     - -35.9 ps
     - -242.3 ps
     - +7.6 ps
     - not read
     - 0
     - 76.5%
   * - Release 1.2, train floor register (4b28712)
     - ``pacing_release_1_2.rst``
     - final (placed -91.8 ps)
     - -1.6 ps
     - -1.8 ps
     - +8.3 ps
     - not read
     - 0
     - 76.9%
   * - Release 1.2, far lists and walker turns (db1f204)
     - ``pacing_release_1_2.rst``
     - final and ECO rounds (placed -138.2 ps; 833 ps view -15.8 ps after three rounds)
     - -2.0 ps
     - -3.7 ps
     - +4.8 ps
     - not read
     - 0
     - 77.8%
   * - Release 1.2, fast entries as register sets (de62735), the release layout
     - ``pacing_release_1_2.rst``, ``signoff_release_1_2.rst``
     - final, sign-off of ``rre``
     - +13.6 ps
     - 0
     - +8.8 ps
     - 4,043 tracks on 3,808 edges
     - 0
     - 77.2%
   * - Release 1.3, deeper ENQ and write queues, far traffic giving way (01aa67b; 2c33754 on a fresh clone, the same final DEF)
     - ``release_1_3.rst``, ``signoff_release_1_3.rst``
     - final and ECO rounds (placed -165.3 ps; 833 ps view -20.2 ps after two rounds), sign-off of ``rre``
     - +8.8 ps
     - 0
     - +6.9 ps
     - 819 tracks on 816 edges
     - 0
     - 78.0%
   * - Release 1.3, scratch: store compares in flags and split X1 time tests on 2c33754's RTL (not kept)
     - ``release_1_3.rst``
     - final and ECO rounds (placed -131.9 ps; 833 ps view -23.2 ps after two rounds)
     - -4.0 ps
     - -11.5 ps
     - +8.2 ps
     - 689 tracks on 676 edges
     - 0
     - 78.1%
   * - Release 1.4, six trains, netlist partly of a source edited during its synthesis (1b1ece9)
     - ``release_1_4.rst``
     - final and ECO rounds (833 ps view -48.4 ps, -40.1 ps after two rounds)
     - -12.4 ps
     - -151.8 ps
     - +9.0 ps
     - 2,617 tracks on 2,538 edges
     - 0
     - 81.3%
   * - Release 1.4, write-back queue and push turns (568cff3)
     - ``release_1_4.rst``
     - final and ECO rounds (placed -67.5 ps; 833 ps view -61.7 ps, -44.9 ps after two rounds)
     - -25.7 ps
     - -59.0 ps
     - +6.1 ps
     - not recorded
     - 0
     - 81.3%
   * - Release 1.4, train's first time over two cycles, density 0.68 (9b6198d)
     - ``release_1_4.rst``
     - final (placed +14.8 ps; 833 ps view -40.0 ps)
     - -4.0 ps
     - -4.0 ps
     - +7.4 ps
     - 1,410 tracks on 1,379 edges
     - 0
     - 81.3%
   * - Release 1.4, density 0.76 (c07d67e), the release layout, ECO rounds of fd31256
     - ``release_1_4.rst``
     - final and ECO rounds (placed -44.6 ps; 833 ps view -32.8 ps, -17.2 ps after two rounds), sign-off of ``rre`` and ``rre_eco``
     - +3.2 ps
     - 0
     - +7.7 ps
     - 2,136 tracks on 2,077 edges
     - 0
     - 81.3%
   * - Release 1.5, cut rows and plain compares (before 127ddda)
     - ``release_1_5.rst``
     - final (833 ps view -44.3 ps)
     - -8.3 ps
     - -10.5 ps
     - +4.8 ps
     - not recorded
     - 0
     - 82.4%
   * - Release 1.5, tree compares and alpha split (127ddda)
     - ``release_1_5.rst``
     - final (833 ps view -34.1 ps)
     - +1.9 ps
     - 0
     - +7.2 ps
     - 1,921 tracks on 1,879 edges
     - 0
     - 82.1%
   * - Release 1.5, context SRAM clock one buffer earlier (b3db38c)
     - ``release_1_5.rst``
     - final (833 ps view -28.4 ps)
     - +7.6 ps
     - 0
     - +7.5 ps
     - 1,672 tracks on 1,645 edges
     - 0
     - 81.5%
   * - Release 1.5, the train's age rule (166943b)
     - ``release_1_5.rst``
     - final (tree stage stopped at -94.9 ps)
     - -3.6 ps
     - -3.6 ps
     - +7.7 ps
     - 2,614 tracks on 2,548 edges
     - 0
     - 81.7%
   * - Release 1.5, X1 flags to X2 (c547dbb)
     - ``release_1_5.rst``
     - final
     - -3.3 ps
     - -3.3 ps
     - +6.5 ps
     - 2,105 tracks on 2,050 edges
     - 0
     - 81.8%
   * - Release 1.5, routing margin (cfb74b7), the release layout, ECO rounds of c433e84
     - ``release_1_5.rst``
     - final and ECO rounds (833 ps view -23.6 ps, -5.2 ps after three rounds), sign-off of ``rre`` and ``rre_eco``
     - +12.4 ps
     - 0
     - +6.8 ps
     - 2,105 tracks on 2,050 edges
     - 0
     - 81.8%

The CI dry runs of 8610c6f, 2808664 and 67a850b on fresh clones repeated
the rows of 99cfdf5 and e3e9310 to the tenth of a picosecond. So did the CI
dry runs of 02254ef (2,718 s) and 5e9a051 (2,932 s), which also repeated
the release run's ECO rounds, and two scratch rebuilds of the base from
bcb4c31 and from 1d3c5fd, made to give the view and ECO scripts a
current base. A layout of
the frozen RTL started in a scratch checkout was stopped during placement
once the clean clone had taken its place; it decided nothing.

A layout of 9783f80 with the tree margin on setup alone was stopped in
its tree stage once hold repair was given the margin too; it decided
nothing. The CI dry run of a6a1342 on a fresh clone repeated the layout
of b1d4852 and was stopped in its equivalence step, which had given no
answer in the working copy (``layout_release_1_1.rst``, fixed in bdda308).
The CI dry run of bdda308 on a fresh clone with an empty HOME passed
every step in 2,813 s, and its final DEF is the same, by checksum, as
that of the release 1.1 row above (bdda308).

A timing-audit-only sign-off run of the release 1.2 layout
(``--only sdc,exceptions,constrained,clocks`` with the longer time-outs),
started to see whether the audit would finish, was stopped after an hour
to leave memory to the whole run of 2c33754, whose audit finished; it
decided nothing.

The whole sign-off run of b235b58 (the layout of bdda308) failed the
crossing check and was stopped after its timing checks, which had passed
(setup +30.3 ps, hold +7.6 ps). The first whole run of 4ff1fcf passed
every check of ``rre`` and was cut off by a restart of the machine while
it signed off ``rre_eco``. A scratch rebuild of 4ff1fcf in the working
copy had given the same final DEF as that run, by checksum, and its
slack-only sign-off (``--only slack``) read the same +34.5 ps and
+6.2 ps. The second whole run of 4ff1fcf, on a new fresh clone, is the
release run of the row above, with the same figures for ``rre`` to the
tenth of a picosecond. Both runs are in ``signoff_release_1_1.rst``, with
the DRC runs on four more draws of each release layout.

``make synth final eco`` on a fresh clone of 28fa5c6, the release 1.0
commit, repeated its release-run row above: 116,073 cells synthesized,
147,630 in the final layout, routed setup +32.2 ps and hold +5.9 ps, and
ECO rounds adding 202 cells and resizing 33 to reach +4.2 ps and +8.2 ps.

The CI dry run of 3937ddd (the design files of 4ff1fcf) on a fresh clone
with an empty HOME passed every step in 3,175 s, within CI's limit of
180 minutes, and its final DEFs of ``rre`` and ``rre_eco`` are the same,
by checksum, as those of the release run.

A whole sign-off run of 0db53ba (the RTL of db1f204) lost its ``rre``
run to the kernel's out-of-memory killer (its process at 10.8 GB, with a
layout's checks and two simulator builds running beside it), and was
stopped. Before that its mutant check had found that
the RTL as synthesis reads it failed the pacing run (one fast-table
entry never stored its row), which de62735 mends
(``pacing_release_1_2.rst``).

The CI dry run of 12e8ff7 on a fresh clone with an empty HOME passed
every step in 2,465 s, and its final DEFs of ``rre`` and ``rre_eco`` are
the same, by checksum, as those of the release 1.4 row above, on which
both whole sign-off runs were made (``release_1_4.rst``).

The CI dry run of c433e84 on a fresh clone with an empty HOME passed
every step in 2,858 s, and its final DEFs of ``rre`` and ``rre_eco`` are
the same, by checksum, as those of the release 1.5 row above, on which
both whole sign-off runs were made (``release_1_5.rst``).
