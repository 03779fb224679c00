First whole sign-off run
========================

We ran ``signoff run signoff/rre.toml -j 4`` once on the final layout of
commit cec4316 (chains not yet stitched), in a copy of the checkout with a
build folder of its own, to see where the design stands. At about 116,000
synthesized cells the run needed a little over an hour at four cores and
stayed within the machine's memory. It had not ended when this was written;
the checks that had ended are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, grid, design, macros, routing
     - pass
   * - lvs, equiv, rtl, crossings, gatesim
     - pass
   * - coverage, bench, mutants
     - pass
   * - parasitics, corners, slack, clocks, electrical
     - pass (slack 36 of 36, clocks 16 of 16)
   * - sdc, constrained, exceptions
     - pass
   * - power
     - pass, 217.7 mW, of which 171.4 mW are the SRAMs at the statement's figures
   * - structure
     - fail: 44 constant outputs and 34 unread inputs
   * - ir
     - fail: 3.60% on VDD (25.2 mV at a clock buffer by the north edge)

Both failures had plain causes. The constant outputs were ``scan_out``,
tied low until the chains are stitched, and the reserved bits [127:114] of
both segment commands; the unread inputs were ``scan_in``, the reserved
fields of the CNP and the request descriptor, and the two low address bits
of the AXI4-Lite port, which a register file of 32-bit words does not
decode. The chains are now stitched, and the others are listed under
``[[allow]]`` with their reasons.

The IR check fed each rail at bump points that had been typed in for an
earlier, smaller die, so the top strip of the current die had no VDD bump
near it. ``scripts/bump_sources.py`` now writes the points from the final
DEF's die and M9 straps. With those points, ``signoff run --only power,ir``
on the same layout reads::

    PASS  ir           2 of 2 items passed, 1442 s
    figures: power_mw=217.66
    ir_drop_pct 2.53, ir_drop_mv 17.7

The DRC deck then failed two rules that stock blocks do not break::

    FAIL  drc          3 of 5 items passed, 4867 s
    fail rule/M7.W.2: 20 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 13432 of 'Min. spacing between V6 : 45nm'

Both lie in the power grid: the V6 arrays between the M6 and M7 straps are
cut at the tool's default pitch, closer than the deck's 45 nm, and some M7
straps are wider than 640 nm. The grid script needs a wider cut pitch on
that connection and narrower M7 straps; the run is to be repeated after
that. SRAM power and timing rest on the statement's figures and
typical-only views, so power, IR drop and every path through a macro are
estimates. The antenna check and the goals had not reported when this was
written; the throughput goal (0.923 at this commit) is known to miss and is
listed in ``signoff/pending``.

Placement of a027d24
--------------------

The CI run of a027d24 placed at -56.2 ps on the banks' rate update, though
the banks had not changed since cec4316 (+21.2 ps). The repair after
placement stopped with 14% of the core free, saying further steps would
cost more area than they gained. Its effort and area settings given as
environment variables did not reach it (two runs gave the same -56.2 ps);
given in a hook before the repair (``tools/place_repair.tcl``, twenty area
units per period) they closed placement at +12.2 ps for 0.3% more area, and
the 833 ps view moved from -93.2 ps to -24.8 ps.
