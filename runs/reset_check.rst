Four-state reset check
======================

``make xcheck`` runs ``tests/reset_x_tb.sv`` in the four-state simulator on
the RTL and on the synthesized netlist. Every input is driven from time 0,
every flop and SRAM word starts unknown, and both resets are held for the
interface's minimum of three cycles of their own clock. From the edge at
which each reset takes hold to core edge 800, every ready and valid output
must be 0 or 1, and every data and response output must be known while its
valid is high. After the init sweep the bench reads ``ID`` and ``STATUS``.

The first run, on the RTL of 5b7d1b2, passed on the RTL and failed on both
netlists::

   RESET-X FAIL ID read timeout s_axil_arready s_axil_awready s_axil_bresp s_axil_bvalid s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_wready

The bridge's ``req_q`` is cleared only by the AXI4-Lite reset, which takes
hold at AXI edge 3, that is core edge 6. With both resets at their minimum,
the core also starts running at edge 6, so the register unit sampled the
bridge's unknown request. In the netlist its state and busy flag went
unknown and stayed so, and through ``core_busy`` the AXI4-Lite ready
outputs followed. The RTL hid it because ``if (req)`` takes an unknown as
false. In silicon a random ``req_q`` at power-up could start a write of an
unknown word to an unknown register.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` held
     - Synthesized netlist of 5b7d1b2
   * - 3 cycles (the minimum)
     - fail
   * - 4 to 8 cycles
     - pass

The bridge now masks ``req`` with its synchronized reset, as it already
masked its port outputs (commit ea62b36, review row V22). With the fix the
check passes on the RTL and on the resynthesized netlist at the minimum.

Two copies of the RTL, each without one register's reset, made the check
fail as it must: without the reset of the bridge's ``rvalid_q``,
``s_axil_rvalid`` and its data were unknown from edge 10; without the reset
of ``init_done``, ``cnp_ready`` was unknown from edge 6.

The run has no request or CNP traffic, so the segment commands are checked
only while their valid is low. The netlists run without delays.
