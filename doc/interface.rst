Magnetite-RRE interface
=======================

Magnetite-RRE paces the RoCEv2 READ responses of a dual-port 800G NIC.
The receive parser hands it READ request descriptors and congestion
notifications on the west edge, the packet builder takes segment
commands on the east edge, and software reaches the rate parameters and
the per-QP contexts through an AXI4-Lite port on the north edge.
This page gives everything that can be seen at those ports and
registers. The design behind it is in the *Magnetite-RRE
specification*.

Clocks and ports
----------------

Every port but the AXI4-Lite group is timed by ``clk``. The AXI4-Lite
group is timed by ``axil_clk``, which the block makes from ``clk`` (see
`Clocks`_). Every input is sampled on a rising edge and every output
changes only after one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.15 GHz (870 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``axil_phase``
     - in
     - 1
     - ``clk``
     - phase of the divided AXI4-Lite clock
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - READ request handshake
   * - ``req_data``
     - in
     - 144
     - ``clk``
     - READ request descriptor
   * - ``cnp_valid``, ``cnp_ready``
     - in, out
     - 1, 1
     - ``clk``
     - congestion notification handshake
   * - ``cnp_data``
     - in
     - 16
     - ``clk``
     - congestion notification
   * - ``seg0_valid``, ``seg1_valid``
     - out
     - 1
     - ``clk``
     - one segment command on link 0 or 1
   * - ``seg0_cmd``, ``seg1_cmd``
     - out
     - 128
     - ``clk``
     - segment command
   * - ``seg0_credit``, ``seg1_credit``
     - in
     - 1
     - ``clk``
     - one credit returned on link 0 or 1
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     - 106 pins
     - ``axil_clk``
     - AXI4-Lite subordinate, 12-bit address, 32-bit data, no ``prot``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - scan chains

The AXI4-Lite signals are ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_awaddr[11:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_bresp[1:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_araddr[11:0]``, ``s_axil_rvalid``,
``s_axil_rready``, ``s_axil_rdata[31:0]`` and ``s_axil_rresp[1:0]``.

``seg0_valid`` and ``seg1_valid`` come straight from a flip-flop. The
ready outputs, and the AXI4-Lite valid outputs, are flip-flops gated by
their domain's synchronized reset (see `Resets`_).

Pin order
---------

Requests and CNPs come in on the west edge, the two segment links leave
on the east edge, with link 0 to the north, and the AXI4-Lite port,
``clk``, the resets and ``axil_phase`` are on the north edge. Scan is on
the south edge, each chain's input beside its output. The table lists
the pins of each edge in order, counted from 1 from the south on the
west and east edges and from the west on the north and south edges.
The position is the pin's centre along its edge, in um from the die's
south-west corner. Bits of a bus that follow each other are given as a
range. Both revisions have these pins.

The table is written from the final DEF by ``make pin-order``, together
with ``doc/pin_order.csv``, which lists every pin with its layer and
coordinates. ``make check-pin-order`` fails when either differs from the
layout.

.. include:: pin_order.rst

Clocks
------

``axil_clk`` is ``clk`` passed through a clock gate whose enable is a
flip-flop that samples ``axil_phase``. The NIC's clock controller drives
``axil_phase`` high in every other cycle. When ``axil_phase`` is sampled
high at a rising edge of ``clk``, ``axil_clk`` pulses with the next
rising edge of ``clk``. The AXI4-Lite clock is therefore half the core
clock, with its rising edges on the odd rising edges of ``clk`` after
the phase flop. In test mode the gate is held open.

There is no asynchronous clock. Paths between the two domains are
timed in one core period.

Request descriptor
------------------

A request is taken in every cycle in which ``req_valid`` and
``req_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``qp``
     - queue pair, 0 to 2047
   * - [11]
     - ``port``
     - link that the responses go out on
   * - [14:12]
     - ``pmtu``
     - path MTU code: 1 = 256, 2 = 512, 3 = 1024, 4 = 2048, 5 = 4096 bytes; 0, 6 and 7 are taken as 5
   * - [23:15]
     - reserved
     - ignored
   * - [47:24]
     - ``psn``
     - PSN of the first response packet
   * - [111:48]
     - ``va``
     - virtual address of the first byte
   * - [143:112]
     - ``length``
     - DMA length in bytes, 0 to 2\ :sup:`31`

The port of a QP is taken from the request that finds the QP idle. A
QP stays on that port while it has requests queued, so a request whose
``port`` differs goes out on the QP's port. The port is decided when the
request reaches the QP's bank, before or after the last segment of the
QP's last queued request does. Without contention, a request taken
three or more cycles before that segment's command goes out on the QP's
port, one taken two cycles before it may go out on either port, and one
taken later goes out on its own port. Under load
either of the two may wait on its way to the bank, so the span in which
the port is free is wider.

``req_ready`` is low while the core is in reset or init, and while no
descriptor is free. The store holds 1,024 descriptors, so up to 1,024
requests can wait at once over all QPs. It can also fall for a few
cycles when the requests just taken wait for banks that are busy with
their own traffic. In the sustained workload, with a request offered in
every cycle, it stays high in all but at most one cycle of 20,000.

Congestion notification
-----------------------

A CNP event is taken in every cycle in which ``cnp_valid`` and
``cnp_ready`` are both high. ``cnp_data[10:0]`` is the QP and
``cnp_data[15:11]`` is ignored. Every accepted event is one rate cut,
however many marked packets it stands for. ``cnp_ready`` is low while
the core is in reset or init, and while the intake's CNP buffer is
full. When nothing else waits for its bank, the rate cut is made five or
six cycles after the CNP's handshake. Under load that wait is free (see
`Pacing`_).

Segment command
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``qp``
     - queue pair
   * - [12:11]
     - ``type``
     - 0 first, 1 middle, 2 last, 3 only
   * - [36:13]
     - ``psn``
     - PSN of this packet
   * - [100:37]
     - ``va``
     - address of its first byte
   * - [113:101]
     - ``len``
     - payload bytes, 0 to 4,096
   * - [127:114]
     - reserved
     - 0

A request of length L and path MTU P is cut into ceil(L / P)
segments, or one segment when L is 0. Each segment but the last carries
P bytes. The first segment has the request's PSN and address, and each
later one adds one to the PSN (modulo 2\ :sup:`24`) and P to the
address (modulo 2\ :sup:`64`). A request of one segment gives type
only, and a longer one gives first, middle and last.

Credit protocol
---------------

Each link has an outstanding count, which is 0 after init. A command
adds one, and every cycle with ``segN_credit`` high takes one off, down
to 0. A command goes out only while the count is below the link's limit
(``CREDIT0`` or ``CREDIT1``), so a limit of 16 allows 16 commands in
flight. A command and a credit return in the same cycle leave the count
as it was. A new limit takes effect at the latest two cycles after the
write's response. Credit returns are ignored while the core is in reset
or init.

The packet builder must be reset with the core (``rst_n``), because the
count starts again at 0 after a core reset and the builder must not
return credits for commands sent before it.

Pacing
------

Each QP has a next-send time. A request that finds its QP idle starts
it at the later of that time and the present. Each segment then
advances the time by its length divided by the QP's current rate,
counted from the later of the old time and the present less the burst
allowance (``BURST``). The QP's segments are scheduled on a timing
wheel of 512 slots of 2\ :sup:`k` cycles each (``SLOT_SHIFT``).

- No segment of a QP leaves before the start of the slot that holds its
  next-send time.
- A QP that is alone in its slot, on a link and a descriptor store
  without contention, and was listed before its slot began, sends
  within twelve cycles of the start of that slot: two for the slot
  search and ten from the slot's selection to the command. One listed
  after its slot began sends within one slot and twelve cycles of its
  time. Each QP ahead of it in the same slot adds up to eight cycles, or
  ten while lists of both links are walked in one bank.
- A QP whose time is more than 510 slots ahead waits on a far list and
  is looked at again once the group of 128 slots that holds its time
  lies within the wheel, or after 1,024 slots when it is further ahead,
  so it is never sent early.
- A QP whose full segment lasts less than 20 cycles keeps its rate with
  segments of 256 to 2,048 bytes, as long as the QPs on its link
  together fit the link and the QPs of its bank together need no more
  than one segment every two cycles (the bank's update rate). Its
  segments after the first in a request leave in the slot of their
  times, and the rules above hold for each of them. A bank lists at most
  four such QPs for their trains at a time: when more than four are
  waiting on the wheel, a QP whose request starts without its train goes
  round the wheel once more first, so its second segment may leave up to
  one trip late. Such a request runs as a train in its segmenter (six
  for each link), which counts each segment's present four cycles after
  its command. A rate change (CNP, timer or byte count) or a context
  write reaches the times of a train's segments that leave more than 24
  cycles after it reaches the QP's bank; a segment that leaves earlier
  may still follow the earlier rate and time. A selected QP that waits
  for its link's credit sends its first segment at the rate and time of
  its selection, and the rule holds from its second segment on, however
  long it waited (directed runs ``due_wait_write`` and
  ``due_wait_cnp``). A QP with longer segments goes round the wheel for
  each of them, about 20 cycles.

Segments of one QP leave in order, one request after another in the
order of acceptance. Between QPs the order is free within these rules,
and QPs whose times fall in one slot are served in any order. Under
contention a due QP whose link has credit is not passed over without
bound: the walkers that wait for one bank's pop register take it in
turn, so a walker waits for at most one pop of each of the other seven,
besides the links to that bank that go first. With 32 QPs of one bank
at line rate, half on each link, the longest gap between two segments
of one QP is 203 cycles against a mean of 64.6 (directed run
``starvation``). A train waits for SOP room in turn with the other QPs
of its link: with 32 QPs of one bank at line rate, each with long
requests, the longest gap is 152 cycles against a mean of 64 (directed
run ``train_busy_bank``).

The present that a request or a segment uses is taken when it reaches
the QP's bank. When nothing else waits for that bank, a request that
finds its QP idle reaches it eight or nine cycles after its handshake,
and a segment three or four cycles after its command. The last segment
of a request that was alone in its queue reaches it six or seven cycles
after its command. Under load these waits are free, but the requests of
one QP, its CNPs and its segments each reach the bank in the order in
which they were taken.

A segment of a QP that keeps its times therefore reaches its bank some
cycles after its time, at most 16 for a QP alone on its link (twelve to
the command and four more to the bank). A ``BURST`` below that delay
sets the next time later by the difference, so the QP runs below its
rate. For example, a QP alone on its link with one-segment requests
queued at a 64-cycle interval runs at 80% of its rate at ``BURST`` 0
with 1-cycle slots, and at 89% with the reset slot width of 8 cycles. A
``BURST`` of 16 or more keeps the rate of a QP that is alone on its link
and has requests queued.

Rate control
------------

Rates are kept in rate units of 1/4,096 byte per core cycle. At
1.15 GHz one unit is 2.246 Mb/s, and 800 Gb/s is 356,174 units. At
1.20 GHz, 800 Gb/s is 341,333 units. The reaction-point arithmetic,
with its widths and rounding, is given in the specification (section
*Rate update*), and the indirect access below shows its result.

Registers
---------

Registers are 32 bits wide at word addresses, and the two low address
bits are ignored. Bits not listed read 0 and are not written. Writes
honour ``s_axil_wstrb``. Only ``ID`` and ``STATUS`` are answered while the core is in reset or init; every other
access then ends with SLVERR and changes nothing. An address not in the
table ends with SLVERR. A write to a read-only register is ignored and
ends with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5252_4501
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0x800 (8 banks), 0x400 (4 banks)
     - [0] ready (core out of reset and init done), [1] init running, [11:8] number of banks
   * - 0x008
     - ``NOW``
     - RO
     - 0
     - [25:0] core cycle counter
   * - 0x010
     - ``SLOT_SHIFT``
     - RW
     - 3
     - [2:0] k, slot width 2\ :sup:`k` cycles
   * - 0x014
     - ``BURST``
     - RW
     - 64
     - [15:0] burst allowance in cycles
   * - 0x018
     - ``CREDIT0``
     - RW
     - 16
     - [7:0] credit limit of link 0
   * - 0x01C
     - ``CREDIT1``
     - RW
     - 16
     - [7:0] credit limit of link 1
   * - 0x020
     - ``TIMER_PERIOD``
     - RW
     - 248 (8 banks), 124 (4 banks)
     - [15:0] cycles between timer visits of a bank, 0 stops the timer. A period of 1 acts as 2. While events wait for a bank, its timer takes at most one operation start in four, so under load a period below 8 gives the timer one visit in 8 cycles
   * - 0x024
     - ``RATE_MAX``
     - RW
     - 356,174
     - [19:0] line rate in rate units
   * - 0x028
     - ``RATE_MIN``
     - RW
     - 64
     - [19:0] lowest rate; values below 64 act as 64
   * - 0x02C
     - ``RATE_AI``
     - RW
     - 18
     - [19:0] additive increase step (40 Mb/s)
   * - 0x030
     - ``RATE_HAI``
     - RW
     - 45
     - [19:0] hyper increase step (100 Mb/s)
   * - 0x034
     - ``ALPHA_G``
     - RW
     - 8
     - [3:0] g as a shift, g = 2\ :sup:`-n`; 0 acts as 1
   * - 0x038
     - ``STAGE_F``
     - RW
     - 5
     - [3:0] F, the fast recovery stages
   * - 0x03C
     - ``BYTE_LIMIT``
     - RW
     - 40,960
     - [15:0] byte counter limit in units of 256 bytes (10 MiB)
   * - 0x040
     - ``SEG_COUNT0``
     - RO
     - 0
     - commands sent on link 0, modulo 2\ :sup:`32`
   * - 0x044
     - ``SEG_COUNT1``
     - RO
     - 0
     - commands sent on link 1
   * - 0x080
     - ``CTX_QP``
     - RW
     - 0
     - [10:0] QP of the indirect access
   * - 0x084
     - ``CTX_CMD``
     - WO
     - 0
     - [0] 1 write, 0 read, [1] 1 link word, 0 context word. A write that strobes byte 0 starts an indirect access, and other writes start nothing. Reads 0.
   * - 0x090 to 0x09C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - RW
     - 0
     - context word bits [31:0] to [127:96]
   * - 0x0A0
     - ``LINK_DATA0``
     - RW
     - 0
     - link word bits [31:0]
   * - 0x0A4
     - ``LINK_DATA1``
     - RW
     - 0
     - [1:0] link word bits [33:32]

``SLOT_SHIFT`` is taken by each calendar when its wheel is empty, so a
new value may wait until the link's traffic pauses. Every other field
takes effect at the latest eight cycles after the write's response.

Indirect access
~~~~~~~~~~~~~~~

A write to ``CTX_CMD`` reads or writes the context word or the link
word of QP ``CTX_QP`` in its bank. The write response of ``CTX_CMD`` is
held until the bank has done the access, and a read leaves the word in
``CTX_DATA0`` to ``CTX_DATA3`` or ``LINK_DATA0`` and ``LINK_DATA1``.
The access goes through the bank's own arbiter, so it is ordered
against the engine's updates of that QP one way or the other, and each
sees the whole result of the one before. A context write sets every
field but the interval, which the bank computes again from ``rc``. A
context write to a QP that is on a wheel leaves it in its slot, and the
new time counts from its next segment. Writing a link word is meant for
idle QPs, and a write to a QP that is on a wheel can lose it. A link
word written to an idle QP must have state 0.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [19:0]
     - ``rc``
     - current rate, rate units
   * - [39:20]
     - ``rt``
     - target rate, rate units
   * - [51:40]
     - ``alpha``
     - congestion estimate, 4,095 stands for 1
   * - [55:52]
     - ``t_stage``
     - timer stage count, saturates at 15
   * - [59:56]
     - ``bc_stage``
     - byte counter stage count, saturates at 15
   * - [75:60]
     - ``byte_count``
     - bytes since the last byte counter event, units of 256 bytes
   * - [76]
     - ``cnp_seen``
     - a CNP came since the last timer visit
   * - [90:77]
     - ``int_mant``
     - interval mantissa
   * - [95:91]
     - ``int_exp``
     - interval exponent
   * - [125:96]
     - ``nst``
     - next-send time, cycles with 4 fraction bits, modulo 2\ :sup:`30`
   * - [127:126]
     - reserved
     - 0

After init every QP has ``rc`` and ``rt`` equal to ``RATE_MAX``,
``alpha`` 4,095, its interval for that rate, and every other field 0.

Link word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - ``cal_link``
     - next QP down the wheel list that holds this QP
   * - [20:11]
     - ``head``
     - descriptor at the head of the request queue
   * - [30:21]
     - ``tail``
     - descriptor at the tail of the request queue
   * - [31]
     - ``port``
     - link of the QP
   * - [33:32]
     - ``state``
     - 0 idle, 1 listed, 3 pending (see the specification); 2 only after an indirect write left a listed QP with its queue finished, and the next request makes it listed again

After init every link word is 0.

Resets
------

Both resets are active low and may fall or rise at any time. Each is
taken into its own clock domain by a two-flop synchronizer on both
edges. Counting the first rising edge of its clock at which the pin is
seen low as edge 1, the synchronizer's output asserts at edge 2, the
domain's flip-flops take their reset values at edge 3, and they run
again from the third edge after the pin is seen high. Counting the first
edge at which ``rst_n`` is seen high as edge 1, ``NOW`` is 0 until edge 3
and holds n - 2 after edge n. ``clk`` must run while ``rst_n`` is low,
and ``axil_clk`` (so also ``axil_phase``) while ``axil_rst_n`` is low.
A reset pulse must last three cycles of its clock. At power-up both pins
must be low together, since the bridge's request to the core side is
only defined once the AXI4-Lite reset has taken hold. In test mode the synchronizers are
bypassed and the pins act directly.

When ``rst_n`` falls, counting as above:

- ``req_ready`` and ``cnp_ready`` fall at edge 2, because they are gated
  by the synchronizer's output, so no request or CNP is taken after
  edge 2.
- ``seg0_valid`` and ``seg1_valid`` fall at edge 3, so the last command
  can be taken at edge 3.
- From edge 3 every request, event and context is dropped, the
  registers go to their reset values and credit returns are ignored.

When it lets go, the core runs an init sweep that writes every context
and link word and builds the free list of descriptors. It takes 520
cycles at most. ``STATUS`` shows it, and the ports stay closed until it
ends. Requests that were accepted after the pin fell, up to edge 2, are
dropped with the rest.

An AXI4-Lite reset alone clears the bridge and nothing else, so traffic,
contexts and register values go on. Every AXI4-Lite ready and valid
output falls at edge 2 of ``axil_clk``, gated by the synchronizer's
output as ``req_ready`` is. When the reset lets go, the ready outputs
stay low until any indirect access that had reached a bank has
finished. Its response is dropped, and a read still loads
``CTX_DATA0`` to ``CTX_DATA3`` or ``LINK_DATA0`` and ``LINK_DATA1``. The
first access after that is served normally.

A core reset alone leaves the bridge running. An access that is waiting
on the core when it takes hold ends with SLVERR. A register write that
has been handed to the core when an AXI reset takes hold may or may not
take effect; its response is dropped with the rest of the bridge.
