First placement
===============

The first full netlist (103,589 cells, 23,085 flip-flops, 15,196 um\ :sup:`2`
of cells and all 28 SRAMs) was taken through floorplan and placement with
``make -f flow/layout.mk place`` at four threads, in 1 minute 50 seconds. The
floorplan sized the core at 62% from the netlist's area, and every flip-flop
but the four of the reset synchronizers was swapped to its scan twin before
placement, so the figures below include the scan flops, the AXI clock gate,
the 5% derates and 26 ps of setup uncertainty. Clocks are ideal and the
timing is from placement estimates at the slow corner.

The floorplan came out as drawn in the specification, and ``make -f
flow/layout.mk check-floorplan`` passes on the placed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 354.24 x 179.28 um
   * - Core
     - 349.92 x 174.96 um (2.00:1)
   * - Channels between the south pairs, the north pairs
     - 19.9 um, 23.3 um
   * - Band between the macro rows
     - 49.0 um
   * - Placed cells, taps and end caps, macros
     - 118,009, 9,068, 28
   * - Utilization (cells, taps and macros over the core)
     - 66.6%
   * - Global placement overflow
     - 0.0998

Timing
------

Setup misses by far more than the -44 ps we aim for at this stage.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
     - Failing endpoints
     - Distinct cells on failing paths
   * - 870 ps
     - -274.4 ps
     - -90,500 ps
     - 851
     - 5,535 (4.4% of 127,105 instances)
   * - 833 ps, port delays scaled
     - -311.4 ps
     - -131,486 ps
     - 1,376
     - 8,480 (6.7%)

The worst paths all lie inside the banks' rate update::

    -274.4  g_bank[3].u_bank.rate_max[1]$_DFF_P_/QN -> g_bank[3].u_bank.res_rc[4]$_DFFE_PP_/D
    -273.6  g_bank[7].u_bank.ctx_m_word[0]$_DFFE_PP_/QN -> g_bank[7].u_bank.res_rc[0]$_DFFE_PP_/D
    -266.5  g_bank[1].u_bank.res_rc[11]$_DFFE_PP_/QN -> g_bank[1].u_bank.ctx_m_pace_sum[13]$_DFFE_PP_/D

The worst one is 29 cells deep, mostly RVT, with 0.5 to 2 fF on each net
and its start and end 5 um apart, so wires are not the cause. The cells alone
take 986 ps against the 815 ps that remain after uncertainty and setup, and
the scan flop adds its 103 ps clock-to-output at a fanout of 7. Placement
repairs only slew and capacitance here (237 buffers), so the stage has to be
shortened or mapped to faster cells in the RTL and synthesis before the
tree is built. Synthesis had estimated these paths as met with 2 ps to spare.

Picture and congestion
----------------------

``doc/layout.png`` shows cell density over the macros. The band between the
macro rows and the channels are evenly filled at about 60 to 70%, and the
four corners beside the edge pins are nearly empty. The estimated congestion
is highest along the band's south side, where the crossbar runs past the tops
of the context RAMs. Global routing on the placed design finds 375 gcell edges
over their adjusted capacity, by 385 tracks in all, with free tracks on every
one, so routing should close. The bank logic does not keep to the channel
beside its context RAM: bank 7's result flops lie about 80 um west of it, in
the band, which will cost time on the SRAM read paths once those are the
worst.

Not done
--------

Scan chains are not stitched yet (0 of 16), and the hold, fast-corner and
IR-drop views were not looked at. The timing above uses ideal clocks and
placement wire estimates.
