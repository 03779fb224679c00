Magnetite-RRE specification
===========================

Magnetite-RRE paces the RoCEv2 READ responses of a dual-port 800G NIC.
It keeps a DCQCN reaction-point rate for each of 2,048 queue pairs
(QPs), schedules each QP's next segment on a timing wheel for its port,
and issues segment commands to the packet builder over two credit
links. The ports, formats and registers are given in the interface
document (*Magnetite-RRE interface*); this document says how the block
does it, and is what the RTL, the reference model and the testbench are
written from.

The block is one flat sign-off level named ``rre``, in ASAP7, at
1.15 GHz (870 ps), with 28 SRAMs and an estimated 82,000 placed cells
(the release 1.4 netlist has 157,535 cells after synthesis). A second
revision at 1.20 GHz (833 ps) is made from the routed base by timing
ECO, with the logic unchanged.

Data flow
---------

A READ request takes a free descriptor, which the intake writes into the
descriptor store, and an ENQ message appends the descriptor to its QP's
request queue in the QP's context bank. If the QP was idle, the bank
gives it a start time and inserts it into its port's calendar. When the
calendar reaches that time's slot, a walker pops the QP by reading its
link word, which names the head request. The segmenter reads that
descriptor, cuts one segment at the path MTU, and sends the command
once its link has a credit. It then sends SEND to the QP's bank, which
advances the next-send time by the segment's length times the QP's
interval per byte, counts the bytes, and inserts the QP again for its
next segment. A fast QP's request stays in the segmenter instead, which
cuts its later segments at the QP's own times (see `Trains`_).

A CNP, a timer visit or a byte-count event changes the QP's rate in its
bank, as the DCQCN paper describes (*Congestion Control for Large-Scale
RDMA Deployments*, section 3, the reaction point algorithm). Every CNP
is one event, so nothing assumes one CNP per marked packet.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Memories
     - Place
   * - Request and CNP intake, free descriptor FIFO
     - ``rre_intake``
     - 1
     - none
     - west
   * - Descriptor store and free lists
     - ``rre_desc_store``
     - 1
     - 4 x 256x128, 4 x 256x34
     - south-east
   * - Crossbar
     - ``rre_xbar``
     - 1
     - none
     - middle band
   * - Context bank with its update pipelines
     - ``rre_bank``
     - 8
     - 256x128 context, 256x34 link
     - centre, west to east
   * - Calendar: wheel, occupancy, slot search, walkers
     - ``rre_calendar``
     - 2
     - 2 x 256x32
     - north-east
   * - Segmenter and credit counter
     - ``rre_segmenter``
     - 2
     - none
     - east
   * - AXI4-Lite bridge and registers
     - ``rre_csr``
     - 1
     - none
     - north
   * - AXI clock gate and reset synchronizers
     - ``rre_clocks``
     - 1
     - none
     - north, near ``clk``

SRAMs, clock gates and synchronizers sit behind wrappers
(``rre_sram_256x128``, ``rre_sram_256x34``, ``rre_sram_256x32``,
``rre_clock_gate``, ``rre_reset_sync``).

Sizes
~~~~~

A QP index is 11 bits. With ``BANKS`` = 8, bits [2:0] pick the bank and
bits [10:3] the row of 256. With ``BANKS`` = 4, bits [1:0] pick the bank
and bits [10:2] the row of 512, and each bank has two macros of each
kind with a 2:1 mux on their read data. A descriptor index is 10 bits
(1,024 descriptors), and its two low bits pick the macro of the store.
Times are 26-bit cycle counts, and the next-send time carries 4 more
fraction bits. Each unit that needs the present time keeps its own
26-bit counter ``now``, which counts every cycle and is cleared by the
core reset, so all copies agree.

Memories
--------

Every macro is single-ported, does one read or one write per cycle,
and has no write mask, so any field update is a read-modify-write. Read
data is valid only in the cycle after the read.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - Descriptor body
     - ``fakeram_256x128``
     - 4
     - address, remaining length, PSN, path MTU and a started flag
   * - Descriptor link
     - ``fakeram7_256x34``
     - 4
     - next pointer and its valid bit, for request queues and free lists
   * - Context
     - ``fakeram_256x128``
     - 8
     - rates, estimate, counters, interval and next-send time
   * - Link
     - ``fakeram7_256x34``
     - 8
     - calendar link, request head and tail, port and state
   * - Wheel
     - ``fakeram7_256x32``
     - 4
     - top and bottom QP of a slot and the slot's far flag; even slots in one macro, odd in the other

That is 28 macros and 22,760 um\ :sup:`2`. The fakeram Liberty views
are typical only, and sign-off derates them by 10%, so SRAM timing is an
estimate and is marked so wherever it is quoted.

Descriptor body word: [63:0] address, [95:64] remaining length, [119:96]
PSN, [122:120] path MTU code (already mapped to 1 to 5), [123] started,
[127:124] 0. Descriptor link word: [9:0] next, [10] next valid, [33:11]
0. The context and link words are given in the interface document.

Messages between units
----------------------

Units talk over valid/ready channels. A message moves in a cycle in
which valid and ready are both high, ready never waits for valid, and a
sender holds its message until it moves. Every unit drives its outgoing
messages from flip-flops. The crossbar puts a buffer with a registered
ready at the far end of every channel, so no path crosses the die in
both directions within one cycle. Where several banks send to one unit,
the crossbar has a buffer for each bank and picks among them
round-robin. The context lane starts one operation every two cycles, so
most channels into it need no more than one message every two cycles,
and their buffers have a single entry. ENQ and CNP have two, so that a
burst of requests or CNPs to one bank passes at the lane's full rate.
LOP has two as well, because the link lane can take an operation in any
cycle (see `Link lane`_). The buffers at the store and the INS buffers
at the calendars have two entries. The POPRSP buffers at the calendars
have one, since a second entry does not raise the workload's figure.

.. list-table::
   :header-rows: 1

   * - Channel
     - From, to
     - Fields, low bits first
   * - ENQ
     - intake to bank (link lane)
     - qp 11, desc 10, port 1
   * - CNP
     - intake to bank (context lane)
     - qp 11
   * - LOP
     - calendar *p* to bank (link lane), one channel for each bank, in order
     - qp 11, kind 1 (0 POP, 1 LINK), below 11, below valid 1, done 1, next 10, next valid 1
   * - POPRSP
     - bank to the calendar that sent the POP
     - qp 11, cal_link 11, state 2, head 10, fast 1, interval 17 (exponent less 15, mantissa), nst 16 (low bits)
   * - SOP
     - segmenter *p* to bank (context lane)
     - qp 11, kind 1 (0 SEND; 1 RECHECK, or CLOSE with last set), len 13, last 1, next 10, next valid 1 (held, on a SEND with last 0)
   * - INS
     - bank to the calendar of the QP's port, or to its segmenter after a held SEND
     - qp 11, time 26, done 1, next 10, next valid 1, interval high 13; after a held SEND, next holds the time's fraction 4 and the interval's low 6
   * - DSC
     - bank to descriptor store, two channels (banks 0 to 3, banks 4 to 7),
       each in order
     - kind 2 (0 WRITE_NEXT, 1 READ_NEXT), desc 10, ptr 10, qp 11
   * - REL
     - bank to descriptor store, two channels (banks 0 to 3, banks 4 to 7)
     - desc 10
   * - NXT
     - descriptor store to bank (link lane)
     - qp 11, next 10, next valid 1
   * - DUE
     - calendar *p* to segmenter *p*
     - qp 11, head 10, recheck 1, single 1, fast 1, interval 17, nst 16
   * - Descriptor write
     - intake to store, one write credit each
     - desc 10, body 128
   * - Descriptor read, response, write-back
     - segmenter *p* to store and back
     - desc 10; body 128 with next 10 and next valid 1; desc 10 and body 128
   * - Free FIFO refill
     - store to intake, up to two a cycle
     - desc 10, desc 10
   * - Indirect access
     - registers to every bank, broadcast
     - write 1, link 1, qp 11, data 128; the bank answers with a done pulse and 128 bits

LOP messages from one calendar reach a bank in the order sent and the
bank's link lane takes them in that order, so a LINK is always applied
before a later POP that walks over it. A calendar has one LOP channel
for each bank, so it can send a LINK and a POP to two banks in one
cycle; at one segment a cycle each calendar sends about one LOP a
cycle.

DSC and REL each reach the store on two channels. The crossbar merges
banks 0 to 3 into the first and banks 4 to 7 into the second,
round-robin, so a bank always uses the same channel. DSC order matters
only within one bank, because a WRITE_NEXT of a descriptor and a later
READ_NEXT of it both come from the bank of the descriptor's QP. Each
DSC channel therefore stays in order, and the store serves each in
order.

A finished descriptor goes back to the store on REL, not on DSC. At one
segment a cycle the store sees one finished descriptor a cycle, which a
single channel that takes at most one a cycle cannot carry with any
margin, so each of the two REL channels carries about half a message a
cycle. REL needs no order against DSC, because a descriptor is released
only after its next pointer is known (see `Link lane`_).

Throughput budget
-----------------

At one segment a cycle every resource on a segment's path must have
room to spare, because banks, descriptors and QPs are picked at random
and the buffers between units are one to four entries deep. A resource
busy in a fraction u of its cycles makes a request wait about
u / (2 (1 - u)) of its service time on average and fills a single-entry
buffer about u of the time, so at 88% a POP or a SOP finds its way shut
in most cycles and the units behind it stop. We design to two ceilings:
60% of a single-port macro's cycles, and two thirds of the rate of a
serial resource (a channel, a register or a port that takes one message
a cycle). At those figures the mean wait is under one cycle, and the
throughput record shows what is left of the rate at higher ones.

The table counts each resource's macro cycles (a read or a write) or
messages per segment, and the occupancy that gives at one segment a
cycle, shared over the copies that carry the traffic. Two cases are
counted. In the workload every QP is due when it is put back, so the
late list carries the traffic, with single-segment READs and about two
requests queued per QP. In the paced case every QP is backlogged at a
set rate and goes through a wheel slot. The figures come from the
throughput bench (``make throughput``), which counts every macro access
and message in the window, so the mixes (how many ENQs find the QP idle,
how many inserts find a list) are measured, not assumed.

.. list-table::
   :header-rows: 1

   * - Resource
     - Copies
     - Workload, a segment
     - Workload, at 1.0
     - Paced, a segment
     - Paced, at 1.0
   * - Context macro
     - 8
     - 2.76 cycles
     - 0.35
     - 2.00 cycles
     - 0.25
   * - Link macro
     - 8
     - 4.82 cycles
     - 0.60
     - 4.33 cycles
     - 0.54
   * - Descriptor body macro
     - 4
     - 1.94 cycles
     - 0.48
     - 2.00 cycles
     - 0.50
   * - Descriptor link macro
     - 4
     - 2.57 cycles
     - 0.64
     - 3.00 cycles
     - 0.75
   * - Wheel macro (two a port)
     - 4
     - 0
     - 0
     - 1.94 cycles
     - 0.49
   * - Segmenter command slot
     - 2
     - 1
     - 0.50
     - 1
     - 0.50
   * - Segmenter descriptor read (offered until the store takes it)
     - 2
     - 1.49 cycles
     - 0.75
     - 1.56 cycles
     - 0.78
   * - Segmenter SOP queue's output register
     - 2
     - 1.31 cycles
     - 0.65
     - 1.14 cycles
     - 0.57
   * - Request port and ENQ register
     - 1
     - 0.94
     - 0.94
     - 1
     - 1.00
   * - ENQ channel into a bank
     - 8
     - 0.94
     - 0.12
     - 1
     - 0.13
   * - LOP channel, calendar to bank (POP and LINK)
     - 16
     - 1.50
     - 0.09
     - 2.00
     - 0.13
   * - POPRSP and INS into a calendar, DUE out of it
     - 2
     - 1 each
     - 0.50
     - 1 each
     - 0.50
   * - DSC channel into the store
     - 2
     - 0.26
     - 0.13
     - 1.00
     - 0.50
   * - REL channel into the store
     - 2
     - 1
     - 0.50
     - 1
     - 0.50
   * - Free FIFO refill (two a cycle)
     - 1
     - 0.94
     - 0.47
     - 1
     - 0.50

The segmenter rows count the cycles a read is offered until the store
takes it and a SOP waits in the output register until the bank takes
it, per segment of that segmenter. In the workload the bench offers
about 0.94 requests a segment once the engine runs faster than one
segment a cycle, so the intake's rows are below one.

The request port, the intake's ENQ register and the refill run at the
port's own rate by definition: one request a cycle is one segment a
cycle. They never hold a message for another unit's resource except the
ENQ channel of one bank, and the store's 1,024 descriptors cover their
losses, so they are left out of the ceilings. Three rows stay above
them. The link macro is at the ceiling in the workload with a word
buffer of four entries (eight entries give 0.48 for about 6,500 cells
more, and the same figure within 0.007). The descriptor link macro is at
0.64 and 0.75, since every segment still reads it once, the intake's
clear writes it once and each append writes it again. It is cleared at
the intake and not on release, because a clear on release holds finished
descriptors back from the intake's FIFO (see the throughput record).
A segmenter read is offered for about 1.5 cycles, because the store
ranks a read behind one intake write or DSC and the other segmenter's
read on its pair, a wait it bounds at four cycles.

Context bank
------------

The bank is the only writer of its QPs' context and link words, so it
serialises every event of a QP. It has two lanes, one for each RAM,
each with its own arbiter. The context lane reads its row in an even
cycle and writes it back in the odd cycle three cycles later, so it
starts one operation every two cycles, and three operations of one QP
in a row, two cycles apart, each see the whole result of the one
before, with no stall. The link lane can start an operation in any
cycle (see `Link lane`_). The context lane's stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - the arbiter presents the row and the RAM reads
   * - X1
     - the RAM's output, or the result register when the operation two
       cycles earlier had the same row, passes the forward mux; ``rc``
       times 8,192 and the inverted partial products of the rate cut are
       reduced to three carry-save rows, the time tests against now are
       made, and the interval is registered
   * - X2
     - the adds finish, the new rate is chosen, length times interval
       is multiplied and added to the base time, and the counters are
       updated; the result register takes the new word, and the other
       messages that the operation sends are registered
   * - W
     - the RAM writes the result register; the context lane computes
       the interval from ``rc`` on the way in
   
The loop from the X1 forward mux through X2 to the result register is
two cycles and is the bank's critical loop. X1 starts with the SRAM's
clock-to-output (218 ps typical, 240 ps derated), which leaves about
550 ps for the forward mux and the first compressor levels. Four
full-adder levels take the cut's thirteen rows to three, and X2's first
level takes them to two, so X2 keeps the depth that it had with two
rows. Each time test needs only bits 29 to 23 of a difference with now,
which are the difference of the top seven bits less a borrow from the
rest, so a 19-bit compare picks one of two 7-bit tests, and no 30-bit
carry follows the SRAM read. The
interval is a function of ``rc`` alone, so the lane computes it in W
from the result register, both for the RAM write and for the forward
path into X1. That path starts at a flip-flop and ends at the X1
register, so the multiply by the interval waits for X2, where a 13 by
14 bit product, its shift and the 30-bit add fit the stage.

A lane starts an operation only when every message that the operation
may send has a free place in its output queue (ACT included), and a
source whose operation cannot start does not hold up the other sources.
Without that rule the loop from a calendar's insert, through a LINK,
an ENQ that posts ACT and the context lane's INS, back to the calendar
can fill every buffer on it and stop.

Context lane
~~~~~~~~~~~~

Priority: the indirect access first, then CNP, SOP from segmenter 0,
SOP from segmenter 1 and ACT in round-robin, so a flood of CNPs cannot
stop the segments. The timer visit waits until no other operation wants
the lane, but never more than one ``TIMER_PERIOD``; then it goes ahead
of all but the indirect access. While other operations wait it takes
at most one start in four, so with a period under eight a busy bank
gives the sweep a quarter of its starts and serves its events with the
rest.

.. list-table::
   :header-rows: 1

   * - Operation
     - Source
     - Effect (see `Rate update`_)
   * - CNP
     - intake
     - rate cut
   * - SEND
     - segmenter, after a segment; or the link lane, after a CLOSE
     - next-send time and byte count; increase on a byte-count event; sends INS, except after a CLOSE that left the QP idle
   * - RECHECK
     - segmenter, for a QP popped from the far list or found pending
     - sends INS with the stored next-send time
   * - ACT
     - the link lane, for an ENQ that found the QP idle
     - sends INS at the later of ``nst`` and now
   * - TIMER
     - the bank's sweep
     - alpha decay and timer increase, or clears ``cnp_seen``; pulls an idle time forward (only the pull while ``TIMER_PERIOD`` is 0)
   * - indirect
     - registers
     - reads or writes the whole word

INS carries the integer part of the time (``time = nst >> 4``). For
SEND it carries ``done`` (the segment was its request's last), and the
next pointer that the segmenter read with the descriptor. A held SEND
(next valid without last) comes from a segmenter that goes on pacing the
QP itself (see `Segmenter`_). Its INS carries the new time with its
fraction and the interval before the operation in place of the next
pointer, and the top level hands it to that segmenter, so the QP goes on
no list.

Each bank keeps four fast QPs, those whose interval exponent is at least
15 (``rc`` of 32,768 or more), with their interval and the low 16 bits
of ``nst``. W writes the entry of its row after every operation that
writes the context, and X2 of an ACT writes it too. An ACT or an
ordinary SEND of a fast QP that has no entry takes one, in turn, and an
entry whose QP is no longer fast is dropped. A held SEND takes no
entry, because its QP is in a train and on no list. An indirect write
drops the entry of its row, because it can move ``nst`` anywhere, and
the segmenter reads the low bits as lying within a slot of ``now``.
The link lane looks the row of each POP up in R, and the POPRSP
carries the entry when there is one.

Link lane
~~~~~~~~~

The link lane can start an operation in any cycle. It keeps the words
of the rows it has just used in a word buffer of four entries, each
holding a row, its current word and a dirty flag, so an operation that
follows another on the same QP (a POP and its CLOSE, a CLOSE and the
LINK that puts the QP back, a burst of ENQs) often finds its word there
and needs no read. The link macro serves one read or one write in each
cycle, and a read always goes first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - the arbiter picks an operation and registers its grant
   * - R
     - the message is taken and its row is compared with the buffer's
       entries; on a hit the operation takes that entry, on a miss the
       macro reads the row and the oldest clean entry is given to it
   * - X1
     - the word comes from the entry or from the macro, the new word is
       formed and written into the entry, dirty when it changed, and the
       operation's messages (POPRSP included) are pushed

An entry taken by an operation in R or X1 holds its row from R on, so a
later operation of the same row, even one cycle behind, finds it and
takes its word after the earlier result has landed. The select of the
X1 word mux is registered at the end of R, so the SRAM's output sees
only a 2:1 mux ahead of the update logic. Clean entries are given out
in turn, starting after the one given last, so the oldest goes first.
The entry that the operation in X1 writes is never given to another
row in that cycle.

In every cycle without a read a dirty entry is written back to the
macro, and it stays in the buffer as a clean entry. A row that is not in
the buffer therefore has its current word in the macro. The entry to
write back is picked a cycle ahead, so the macro's address and data come
from flip-flops and only its enable waits for the lookup in R.

Priority, highest first: indirect access, NXT, then CLOSE from
segmenter 0 and 1, then LOP from calendar 0 and 1, each pair in
round-robin. ENQ and that group take turns when both want the lane, so
requests keep flowing while the calendars are busy. With idle cycles
alone, ENQ would hold the intake to about 0.7 requests a cycle.

An operation starts only when the buffer can give it an entry (one
entry, or two while another operation is in R, clean and not held by
the operation in X1), and when every message it may send has room in
its queue behind the messages that the operations in R and X1 may still
push. The REL queue has four entries, and the POPRSP and DSC queues
two. A POP that finds an idle lane answers three cycles after its LOP
reaches the bank.

A segment costs the lane three operations (ENQ, POP, and LINK or
CLOSE), and a fourth (a LINK) when its request found the QP idle and
the list it joins is not empty. In the workload that comes to about 3.4
operations a segment, which take about 2.6 reads and 2.2 writes of the
macro, so at one segment a cycle each of the eight macros is busy in
about 60% of its cycles. Without the buffer every operation would read
its row and write it back, and the lane could start one only every two
cycles, so it would be about 85% busy.

CLOSE is the SOP of kind 1 with last set. The segmenter sends it in place of SEND
for the last segment of a request that was alone in its queue when the
QP was popped, so the QP leaves the engine without another POP and LINK.
A QP's link word has one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - idle (0)
     - no request queued, on no list
   * - listed (1)
     - requests queued; on one wheel list, or popped and in flight
   * - pending (3)
     - on a list, with its head request finished and the next pointer being read

POPRSP carries its own state code. It is 1 for a listed QP with more
than one request queued (head and tail differ), 2 for a listed QP with
exactly one (head = tail), 3 for a pending QP and 0 for an idle one,
which cannot happen.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect on the link word
     - Messages
   * - ENQ *d* to idle
     - head = tail = *d*, port from ENQ, listed
     - ACT to the context lane
   * - ENQ *d* to listed or pending
     - tail = *d*
     - DSC WRITE_NEXT (old tail, *d*)
   * - POP of listed or pending
     - none
     - POPRSP with state, head and ``cal_link``
   * - LINK, done 0
     - ``cal_link`` = below when below valid
     -
   * - LINK, done 1, head /= tail, next valid
     - ``cal_link`` as above; head = next
     - REL (old head)
   * - LINK, done 1, head /= tail, next not valid
     - ``cal_link`` as above; pending
     - DSC READ_NEXT (head)
   * - CLOSE, head = tail
     - idle
     - REL (head); SEND without INS to the context lane
   * - CLOSE, head /= tail, next valid
     - head = next
     - REL (old head); SEND to the context lane, its INS with done 0
   * - CLOSE, head /= tail, next not valid
     - pending
     - DSC READ_NEXT (head); SEND to the context lane, its INS with done 0
   * - NXT
     - head = next; listed
     - REL (old head)
   * - POP, LINK or CLOSE of an idle QP
     - none (cannot happen; flagged by an assertion)
     - POPRSP with state idle for a POP

The SEND that CLOSE posts goes through the same queue as ACT, with the
length from CLOSE and the port from the link word, and updates the
context as a SEND from a segmenter does. It follows any ACT posted
before it, so a QP that goes idle and gets a new request at once has its
time advanced before it starts again. The room rule covers this queue
for both ENQ and CLOSE.

A LINK with done 1 does not find head = tail in normal operation,
because such a request ends with CLOSE. If it does (after an indirect
write, for example), the bank marks the word with state 2 and frees the
head with REL. A POP then makes the QP idle and answers with state 0,
which the calendar drops, and an ENQ makes it listed again without ACT.

The last segment's DONE is thus folded into the LINK that puts the QP
back on a list, or into CLOSE when it was the QP's only request, and a
QP is inserted again only after its SEND has finished. A pending QP that is popped before its NXT arrives is not
served: the calendar sends it to the segmenter as a recheck, and its
bank inserts it again at its stored time. The descriptor is
released only after its next pointer is known: the segmenter read it
valid, so the WRITE_NEXT that appended to it has landed, or NXT brought
it back behind that WRITE_NEXT, or head = tail showed that nothing was
appended. So a late append can never land on a reused descriptor, and
REL needs no order against DSC. A freed descriptor
is never read again by its old QP, because the QP's head has already
moved past it.

Rate update
~~~~~~~~~~~

All rates are 20-bit rate units (1/4,096 byte per cycle). ``floor`` is
``max(RATE_MIN, 64)`` and ``clamp(x) = min(max(x, floor), RATE_MAX)``.
``g`` is ``ALPHA_G`` (0 taken as 1) and ``F`` is ``STAGE_F``. Products
are exact and every shift truncates.

CNP::

    rt' = rc
    rc' = clamp(rc - ((rc * alpha) >> 13))
    alpha' = alpha + ((4096 - alpha) >> g)
    t_stage' = 0;  bc_stage' = 0;  byte_count' = 0;  cnp_seen' = 1

TIMER, when ``cnp_seen`` is 1, clears it and changes nothing else but
the time pull below. Otherwise::

    alpha' = alpha - ((alpha + (1 << g) - 1) >> g)
    t_stage' = min(t_stage + 1, 15)
    increase(t_stage', bc_stage)

SEND of ``len`` bytes::

    nst' = later(nst, (now - BURST) << 4) + delta(len)        modulo 2^30
    sum = byte_count + ((len + 255) >> 8)
    if sum >= BYTE_LIMIT:
        byte_count' = 0;  bc_stage' = min(bc_stage + 1, 15)
        increase(t_stage, bc_stage')
    else:
        byte_count' = sum

``increase(T, B)``::

    if T > F and B > F:  rt' = rt + RATE_HAI * (min(T, B) - F)     hyper increase
    elif T > F or B > F: rt' = rt + RATE_AI                        additive increase
    else:                rt' = rt                                  fast recovery
    rt' = min(rt', RATE_MAX)
    rc' = clamp((rt' + rc) >> 1)

The rate parameters are those of the paper (section 3.1): a CNP cuts
the rate by alpha over two, alpha moves by g towards 1 on a CNP and
towards 0 on each timer period without one, and F stages of fast
recovery come before additive and then hyper increase. We use the timer
sweep for both the alpha timer and the rate increase timer, which the
paper sets to the same 55 us; at the reset ``TIMER_PERIOD`` each QP is
visited every 63,488 cycles, 55.2 us at 1.15 GHz. The alpha decay rounds
up so alpha can reach 0.

Interval and time
~~~~~~~~~~~~~~~~~

The interval per byte is ``2^28 / max(rc, 64)`` cycles in 16 fraction
bits, held as a 14-bit mantissa and a 5-bit exponent::

    r = max(rc, 64);  e = index of r's top set bit (6 to 19)
    m = r >> (e - 6)                           64 to 127
    int_mant = round(2^19 / m)                 a 64-entry table, 4,096 to 8,192
    int_exp = e
    delta(len) = (len * int_mant) >> (e - 3)   next-send time units (1/16 cycle)

``round`` is to nearest with halves up. Modular comparison on the
30-bit time: ``later(a, b)`` is ``a`` when ``(a - b) mod 2^30 < 2^23``
and ``b`` otherwise. A busy QP's time is less than one slot and 2^18
cycles (4,096 bytes at the lowest rate) ahead of now, so a time that
seems more than 2^23 units (2^19 cycles) ahead is old and is taken as
now. Without the narrow window an idle QP's time could age past half the
modular range and be read
as 29 ms in the future. ``now`` is the bank's counter in the operation's
X1 cycle.

The timer visit also pulls an idle QP's time forward so modular
comparisons stay valid: if ``((now << 4) - nst) mod 2^30`` is at least
2^28 and ``later(nst, now << 4)`` is not ``nst``, then
``nst' = (now << 4) - 2^28``. A busy QP's time stays within the bound
above, so the pull never touches it. A visit comes at least once every
2^25 cycles at any period (512 rows at 65,535 cycles), and once every
2^18 cycles (2^19 with four banks) with the rate timer stopped (see
`Timer sweep`_), so an idle
time is never more than 2^24 + 2^25 cycles behind now and never reads
as ahead.

ACT sends INS with ``later(nst, now << 4) >> 4`` and RECHECK with
``nst >> 4``. Neither writes the context.

Timer sweep
~~~~~~~~~~~

Each bank visits its rows in order, one every ``TIMER_PERIOD`` cycles,
with a TIMER operation. A period of 1 acts as 2, because the context
lane starts one operation every two cycles. A period of 0 stops the
rate-increase timer, but the sweep goes on at one row every 1,024
cycles with visits that only pull idle times forward, so an idle QP's
time never ages past the comparison window while the timer is stopped.

Init
~~~~

After the core reset the bank writes every row of both RAMs, one row a
cycle (both RAMs at once): the context word of the interface's init
values and a link word of 0. That takes 256 cycles with eight banks and
512 with four. The bank takes no message until it has finished.

Calendar
--------

Each port has a calendar with a 512-slot wheel of 2\ :sup:`k` cycles a
slot, where k is the value of ``SLOT_SHIFT`` taken when the wheel was
last empty: no slot occupied, no insert in the pipeline, the late and
far lists empty and every walker free. In that cycle ``sp`` is set to
the slot of now under the new k. A slot's absolute number is ``time >> k``, and its wheel
index is that number modulo 512. Each slot holds a list of QPs linked
through the link words' ``cal_link``, kept as a stack: a new QP goes on
top, and its ``cal_link`` points at the QP that was on top. The wheel
word holds the top and bottom QP of the slot, and 512 occupancy
flip-flops say which slots hold a list.

The service pointer ``sp`` is the absolute number of the oldest slot
not yet selected. Slots before it have been handed to walkers, and the
wheel covers the 511 slots from ``sp``.

Insert
~~~~~~

An INS of QP q with time t goes, with ``s = t >> k`` compared modulo
2\ :sup:`26 - k`:

1. to the late list when s is at or before the slot of the next cycle
   (the slot of ``now + 1``);
2. to slot s when s lies after that and no further than ``sp + 510``;
3. to the far list when s lies past ``sp + 510``.

The choice is made as the insert enters the pipeline. The search looks
at slots up to the slot of ``now``, and its first stage sees an insert
one cycle after that choice, while the insert is in its access stage.
So no slot the search has looked at is filled again. Otherwise the
search could find a slot empty and move ``sp`` past it just before the
insert lands, and the QP would wait a whole turn. The cost is that a QP
whose slot begins in the next cycle is served from the late list.

The late list and the far lists are stacks like a slot's, with their
top and bottom held in flip-flops, so back-to-back late or far inserts
never touch the wheel macro. There are eight far lists, one for each
group of 128 slots taken modulo eight groups (slot bits [9:7]), and a
far QP goes on the list of its slot's group. A list is handed to a
walker whole, marked recheck, once ``sp`` has passed the first slot of
the group three before the list's group, so the whole group then lies
within the wheel and its first slot is at least 383 slots ahead; an
empty list is passed over without a walker. A hand-over therefore walks
only the QPs due in one group, and a QP more than eight groups ahead
is looked at once every 1,024 slots and put back on its list. A far QP
is at least 511 slots ahead when it is put there, so it is looked at
again while still ahead and is never sent early, and a QP from an
ordinary slot is rechecked only when it is found pending. An insert into a wheel slot is a read-modify-write of its word
(read, data, write). Inserts into one slot follow each other through
that pipeline with forwarding: a later insert, or a selection, of a
slot that an earlier insert is still writing takes the earlier one's
new top from the pipeline, not from the macro. A selection and an
insert of one slot are ordered the same way, so an insert that comes
after its slot was selected goes to the late list instead.

Every insert sends one LOP LINK to q's bank with ``below`` the old top
(``below valid`` 0 when the list was empty) and the INS's done and next
fields, except an insert into an empty list with done 0, which needs no
LINK.

Selection and walkers
~~~~~~~~~~~~~~~~~~~~~

A two-stage rotated find-first-set over the occupancy looks for the
first occupied slot from ``sp`` up to the slot of ``now``. When one is
found and a walker is free, the calendar reads its word, clears its
occupancy, hands its top and bottom to the walker, and moves ``sp``
past it. When none is found, ``sp`` moves to the slot after the one of
``now``. The late list is handed to a walker whole, and emptied,
whenever it holds QPs and a walker is free. The wheel and the late list
take turns when both are ready, and a far list that is due goes before
both. One list is handed over in a cycle, to the next free walker in
turn.

Each calendar has eight walkers, because a POP takes six to eight
cycles to come back and the calendar must pass on more than half a DUE
a cycle. A walker sends LOP POP for its top QP, and on the POPRSP:

- listed (state 1 or 2): passes (qp, head) to the segmenter as DUE,
  with single set for state 2 and recheck set if the list is the far
  list;
- pending (state 3): passes it to the segmenter as DUE with recheck
  set, so its bank inserts it again at its stored time;
- idle (state 0): drops it, since this cannot happen;
- then, unless the QP was the list's bottom, goes on with ``cal_link``.

A walker that gets its POPRSP sends the next POP in the same cycle
when that bank's LOP register is free. Each bank has its own LOP
register, so POPs to different banks leave in the same cycle. A LINK
takes the register first, then a waiting walker, then the walker that
has just been answered, then a freshly selected slot. Waiting walkers
take the register in turn, because with a fixed order a walker that is
reloaded with new lists would win every cycle over one that waits, and
a due QP could wait thousands of cycles in a busy bank. A POP waits while
a LINK of its own QP is still queued, so the LINK always reaches the
bank first. A fresh slot's top comes from the macro late in the cycle,
so its POP waits while a LINK of a wheel insert to that bank is
queued. A LINK of a late or far insert never names that QP, because a
listed QP is popped only after its LINK has left. Every POP in
flight holds a place in the DUE queue (ten entries), so a POPRSP is
never refused. A POP leaves only while at most one DUE is queued. An answered walker pops again
in the cycle its answer is queued, so the worst case is the queued DUE,
that answer and eight POPs in flight: ten.

Far traffic is never urgent, so it gives way to a fresh slot. While a
slot is selected, or one is due and a walker is free, a far LINK at the
head of the LINK queue and the POPs of walkers holding a far list wait.
Otherwise a recheck could take a bank's LOP register or link lane in
the cycle before a QP whose slot has just come.

A popped QP is on no list until its bank inserts it again, so a QP is
on at most one list at a time.

The search selects a slot in the cycle after the slot begins. From the
selection to the segment command takes: selection (1), walker POP (1),
crossbar to the bank (1), arbitration (1), link read (1), word and
POPRSP (1), crossbar back (1), descriptor read (1), segment cut and
credit check (1) and output register (1). That is ten cycles, the bound
with no margin, so the calendar passes a
listed POPRSP to the segmenter as DUE in the cycle it arrives when no
older DUE waits, without a register of its own. This holds for the
first QP of a list. A walker pops its list one QP at a time, and each
QP ahead in the same list adds a round trip of six to eight cycles. When
both calendars walk lists in one bank, their POPs and the segmenters'
CLOSEs share its link lane, and a round trip can take ten cycles.

Segmenter
---------

The segmenter takes DUE messages into a queue of four entries, in order.
A read pointer runs ahead of the queue's head and offers the head
descriptor read of the oldest entry whose read has not gone yet, so a
read leaves as soon as the store has taken the one before it and does
not wait for its answer. When no entry waits for its read, a new DUE
goes straight to the read register, so a DUE that finds the segmenter
idle reaches the store in the next cycle. Recheck entries need no read
and are passed over. The store answers the reads of one segmenter in
order, two cycles after it takes each, and the answers wait in a queue
of their own until their entry reaches the head.

At the head, a recheck entry sends SOP RECHECK and nothing else. Any
other entry waits for its answer, cuts one segment as the interface
describes and holds the command until the link's outstanding count is
below its limit. In the cycle the command leaves, the segmenter queues
the advanced body's write-back to the store (unless the segment was the last)
and queues SOP SEND with the length, the last flag and the next pointer
it read. For the last segment of a request whose DUE had single set, it
sends CLOSE instead of SEND, with the same fields, because the QP had no
other request queued when it was popped and the bank can end it without
putting it back on a list. A started flag in the body marks that the
first segment has gone. The segmenter cuts at most one segment a cycle.

SOPs wait in a queue of four entries (the output register and three
behind it) for their bank's crossbar buffer, so a SOP for a busy bank
holds up no later command. The cut stops only when that queue is full.
The queue keeps its order. Apart from a train's SENDs, a QP has at most
one SOP in it, because a popped QP is on no list until its bank inserts
it again after the SOP.

Trains
~~~~~~

Going round the wheel takes a QP about 20 cycles from one command to
the next (SOP, the bank's SEND, INS, the late list, a walker's POP,
POPRSP, DUE, the descriptor read and the cut), so a QP that waits for
each segment to come back round can send no more than one segment in
20 cycles. At 800 Gb/s a 1,024-byte segment lasts 11.9 cycles and a
256-byte one 2.9, so the segmenter keeps the request of a QP whose
segments are shorter than that trip and cuts it at the QP's own times,
as a train. Each segmenter has six trains. A link carries at most six
QPs whose 256-byte segments last less than 20 cycles each (a seventh
would take it past 800 Gb/s), so every such set that the link can carry
at its rates gets a train for each QP.

When the DUE queue takes a DUE that carries the QP's interval and time
(``fast`` set, see `Context lane`_), it works out for every path MTU
code whether a full segment lasts less than 20 cycles,
``mantissa * 2^(code + 6 - exponent)`` with the mantissa in (4,096,
8,192]. A head cut of such a QP that leaves more of the request opens a
train when one is free. A head cut for which no train is free, or whose QP lost its
fast entry to four other fast QPs of its bank, is an ordinary cut, and
the QP goes round the wheel once more. The train takes the QP, the descriptor, the
advanced body, the single flag and the next pointer read with the body,
and in the next cycle its time, ``later(nst, t - BURST)`` plus the time
of a full segment, ``(mtu * interval) >> 16``, which is the sum the
bank adds. Here t is four cycles after the command's. The bank takes a
SEND's present three or four cycles after its command when nothing else
waits, so the train counts from no earlier than the bank. The low 16
bits of ``nst`` are extended from the segmenter's own count. A due QP's
time is at most a slot ahead, because the bank drops the fast entry of
a QP whose context is written, so a lead of more than a slot stands for
a time more than 2,048 cycles behind, which is taken as 2,048 behind.

Each later segment of a train goes as soon as the slot of its time has
begun (the wheel's rule, with the calendar's k), and its time follows
the bank's rule, ``later(time, t - BURST) + (mtu * interval) >> 16``.
Due trains take turns among themselves, and the head entry of the DUE
queue and the trains take turns when both can cut. A train is never
cut in two cycles running, so six trains on one link can send at most
one segment a cycle between them. The trains together keep at most two
places of the SOP queue, and each keeps at most four held SENDs in
flight, so the other QPs of the port keep moving. Once a due train has
waited four cycles for SOP room, the head entry waits too. Otherwise
cuts for a busy bank could take each place that its SOPs free and hold
the train off for as long as that bank stays busy. The four cycles
leave the other QPs of a busy bank their turns.

Every SEND of a train but the last is held (next valid set with last
clear), so the bank updates the context as for any SEND and sends the
INS back to the segmenter with its time for the next segment and the
interval it used. The train takes that interval for its later segments,
and sets a second time, its floor, to the bank's time plus one
segment's time for each held SEND still in flight. The new floor counts
in the cycle that sets it. Each cut adds a segment's time to both, and
a segment goes only once the slots of both have begun. So a train never
stays ahead of the bank's times. A change of the QP's rate or context
reaches the train with the answer to the first SEND that the bank takes
after it, so segments cut before that answer arrives, within 24 cycles
of the change reaching the bank, may still follow the earlier rate and
time (see the interface, *Pacing*).

A DUE's interval and time were read when the bank answered its POP,
and a change may reach the bank while the DUE waits, for example for
credit. A DUE that left the calendar's DUE queue rather than going
straight through, or that waited four cycles or more in the segmenter's
queue, is late, and a train that it opens cuts its second segment only
after the bank's answer to the first SEND. So the train follows every
change that reached the bank before that SEND. A DUE that is not late
opens its train at once, from the values of its POP. A train counts on
from its latest answer, or from the POP, for at most 11 cycles. After
that it cuts only once every held SEND that it sent has its answer, so
a busy bank that holds up the answers cannot leave the train on old
values. The last segment's SEND, or CLOSE
for a single request, is an ordinary one, the bank lists the QP again
from its own time, and the train is free. The body is written back
after every segment, as outside a train, so the store always holds the
next segment's body. A CLOSE whose next pointer went stale during the
train is handled by the link lane as any other (see `Link lane`_).

A multi-segment request's write-back always lands before the next read
of its descriptor. That read belongs to the QP's next DUE, which comes
only after the SEND has reached the bank and the QP has been inserted
and popped again, and a train reads its descriptor only once. The read
also comes from the same segmenter, since the QP keeps its port while a
request is open, and the store serves a segmenter's write-back ahead of
its read of the same descriptor.

Write-backs wait in a queue of two entries. A segment that leaves more
of its request is cut only when the queue had a free entry at the start
of the cycle, so the store's grant of that cycle does not reach the
cut. A write-back that has waited a cycle goes ahead of its segmenter's
read, so the queue drains long before the next read of the same
descriptor, which is at least one trip round the wheel away.

The segmenter keeps the credit count of its link, as the interface
describes, and counts commands for ``SEG_COUNT``.

Intake and descriptor store
---------------------------

The intake accepts a request when a free descriptor is waiting in its
FIFO (16 entries), its ENQ queue has room and it holds a write credit.
In the cycle it accepts, it writes the body word and a null link word
through the descriptor write port and hands on the ENQ. The link word
must be cleared here, because a descriptor can come back from REL with
the next pointer of its previous request still in it. CNP events go to
their bank's CNP channel.

An ENQ whose bank's channel is full waits in a queue of eight entries.
In every cycle the ENQ output register takes the oldest queued ENQ whose
bank can take it, so one busy bank does not hold up requests to the
others. A new ENQ goes straight to the register only when no queued ENQ
waits for its bank. Requests of one QP stay in order, because a QP maps
to one bank. A bank takes an ENQ only when its link lane is free of
POPs, CLOSEs and LINKs, or on its turn against them, so a run of
requests for a few busy banks can fill the queue. Eight entries are
enough that such runs seldom drop ``req_ready`` in the sustained
workload.

The intake holds eight write credits. The store keeps a held queue of
eight intake writes, one for each credit, and returns a credit for every
write that lands, so the queue never overflows and the long wire needs
no ready. A credit comes back four cycles after it was spent when the
write lands at once, so eight credits leave four cycles of slack before
the intake has to wait. That slack covers the spells in which the
store's pairs are busy with reads and pops.

The store keeps one free list in each of its four link macros, linked
through the next pointers, with the heads in flip-flops. It refills the
intake's FIFO through a register of two entries, which moves to the
FIFO when the FIFO has room for both. Finished descriptors from the two
REL channels go straight into that register when it can move, two a
cycle. When the FIFO is full, each finished descriptor is pushed on its
macro's list (one link write) in a cycle in which no other access names
that pair, and it keeps waiting for that push even if room comes first.
A push that has found its pair's link taken once takes that link ahead
of every other access in the next cycle, unless the list was popped in
the cycle before or a segmenter read that has already given way once
wants the link. A read that gives way to such a push goes ahead of the
push from then on. The push gives way to the head of the held writes
for one cycle, and then goes ahead of it as well. In the unit bench a
push onto a pair that both segmenters read in every cycle waits at most
five cycles, and no read more than three.
When both channels push on one list in the same cycle they take turns,
so a stream of pushes on one channel cannot hold off the other.
The room then goes to a free-list pop, one a cycle, taking the lists in
turn. Without that rule the descriptors of a busy pair, which cannot be
pushed, would take the FIFO whenever it had room, and in the workload
all traffic would gather on one pair. The new head of a list is known
only in the cycle after its pop reads it, so in that cycle neither a push nor
another pop uses that list. After the core reset the store writes the
four free lists (256 cycles), each list linking its descriptors in index
order.

WRITE_NEXT writes a link word, READ_NEXT reads one and answers with
NXT. Both DSC heads may go in one cycle when they name different macro
pairs. When they name the same pair, or both are READ_NEXTs (there is
one NXT register), only the first may go: the head that has waited, or
else the channel whose turn it is, and the turn passes after such a
cycle.

Each pair serves one body access and one link access a cycle:

.. list-table::
   :header-rows: 1

   * - Access
     - Body
     - Link
   * - intake write (held or new)
     - write
     - write
   * - segmenter read
     - read
     - read
   * - segmenter write-back
     - write
     -
   * - WRITE_NEXT, READ_NEXT
     -
     - write, read
   * - push or pop of a free list
     -
     - write, read

Intake writes and DSCs on one side and segmenter accesses on the other
take turns in this way. An access that has lost its pair to the other
side once goes ahead of the other side from then on. Per pair the grants
go, in this order, to:

#. segmenter reads that have lost their pair to an intake write, a DSC
   or a waited push
#. the link, for a push of a free list that has waited a cycle
#. segmenter write-backs that have lost their pair to an intake write or
   a DSC
#. DSC heads that have waited a cycle
#. the head of the held queue
#. a new intake write (otherwise it joins the held queue)
#. the other segmenter accesses
#. new DSC heads
#. a push or pop of a free list, on a pair that no other access names

The two segmenters take turns, the turn passing every cycle. A
write-back goes ahead of its own segmenter's read when both name the
same descriptor or the write-back has waited a cycle. A read or DSC that
names a descriptor whose intake write has not landed waits for it,
because that write clears the link word. The ENQ, POP and DUE ahead of
any read or WRITE_NEXT of a descriptor take far longer than the
intake write, so in normal traffic that wait does not arise.

The ranks bound every wait. A segmenter read loses its pair to intake
writes and DSCs at most once, since it then goes ahead of them. In
single-segment traffic a read therefore waits at most four cycles: one
for a read of the other segmenter that had already lost once, one for
the other segmenter's next read in its turn, one for an intake write or
DSC, and one for the other segmenter's read in its turn once both have
lost to it. Each write-back queued on the pair ahead of the read can add
one cycle. No run of intake writes, DSCs or finished descriptors can
hold a read longer, because a run on one pair makes each of its reads
lose once and then go first. A WRITE_NEXT waits at most six cycles:
one as a new head, then up to two for reads that had lost once, one for
the other channel's waited head on the same pair, and two for the reads
that lost to that head. A push that has waited takes the link once for each
finished descriptor, which adds at most one cycle to each of these
bounds. A READ_NEXT also waits for the store's single
NXT register, which empties only when the target bank takes its NXT,
and a bank takes an NXT only with room for the REL that may follow, so
its wait depends on that bank's REL traffic. Only a DSC head that can
go in the cycle claims its pair, so a READ_NEXT waiting for the NXT
register never holds off the push of a finished descriptor. A held DSC
stops its bank's link lane only when the bank's DSC queue is full.

In the workload each segment brings one intake write, one read and about
0.25 WRITE_NEXT. The bench offers about 0.94 requests a segment there, so
the intake's FIFO is often full, and a segment also brings about 0.2
pushes and 0.15 pops of the free lists. That is about 2.5 link accesses
and 1.9 body accesses a segment, so at one segment a cycle each link
macro sees about 0.64 accesses a cycle and each body macro about 0.48.

Registers and the AXI4-Lite bridge
----------------------------------

The registers and all engine state are in the core domain, and the AXI
domain holds only the bridge. The bridge takes one access at a time. It
answers ``ID`` and ``STATUS`` itself and hands every other access to
the core side with a four-phase request and acknowledge, which works
whatever the phase of ``axil_clk``. The core side also shows a busy
level while an access is under way. After an AXI reset the bridge holds
its ready outputs low until busy is low, which drops the response of an
indirect access that was under way. If the core is in reset or init the
bridge ends the access with SLVERR without handing it over, and also
ends with SLVERR an access that is waiting when the core reset takes
hold.

Each unit keeps a registered copy of the parameters it uses, so the
register file's outputs never reach far logic in one cycle.

Clocks and resets
-----------------

``clk`` is the core clock at 870 ps. ``axil_clk`` is ``clk`` through an
ICG whose enable is a flip-flop that samples ``axil_phase`` (forced
open by ``test_mode``). In the SDC ``axil_clk`` is a generated clock on
the gate's output with edges 1, 2 and 5 of ``clk``. Both clocks share
one tree, so AXI-to-core paths see one core period and little skew.

Each reset goes through a two-flop synchronizer on its own clock that
both asserts and releases on the clock. Every flip-flop of the domain
that holds state is reset synchronously from that output. The domain's
ready outputs, and the AXI4-Lite valid outputs, are flip-flops gated by
that output, so they close one edge before the flip-flops take their
reset values. A whole domain thus enters reset on one edge, and no
neighbour sees a port change between edges. The flip-flop that samples
``axil_phase`` has no reset, so the AXI clock keeps running through a
core reset.
In ``test_mode`` the synchronizer is bypassed so the reset pin is
controllable for scan. The synchronizer flip-flops are kept off the
scan chains.

A core reset alone clears the engine and, by the integration rule in
the interface, the packet builder's side of both links. The init sweep
follows. An AXI reset alone clears the bridge and leaves traffic and
parameters untouched.

Modes and scan
--------------

Sign-off times two modes. In ``func``, ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and ``clk`` runs at 10 ns; the AXI gate
is forced open, so every flip-flop shifts on ``clk``. Sixteen chains are
stitched by location after a first global placement. Fifteen hold the
flip-flops on ``clk``, 2,562 or 2,563 each, and one holds the 92 behind
the AXI clock gate (38,528 in all in the release 1.4 netlist).
Each chain holds one clock domain and none ends on a synchronizer's
first stage. ASAP7's scan flip-flop has only QN, so chains invert.
Functional clock gates take ``scan_en`` on their test enable.
``scan_out`` is tied low in the RTL until the chains are stitched.

Floorplan
---------

The outline is a rectangle about 2:1, long axis west to east, sized at
62% starting utilization from the macro area and the trial synthesis.
The statement's estimate (22,760 um\ :sup:`2` of macros and about
11,000 um\ :sup:`2` of cells) gives a core of about 330 by 165 um. The
netlist of the frozen RTL has 17,619 um\ :sup:`2` of cells, so the
floorplan script sizes the core at 360.94 by 181.44 um (65,489
um\ :sup:`2`, 61.7% utilization at the start, aspect 1.99:1) inside a
die of 365.26 by 185.76 um (67,851 um\ :sup:`2`). The outline is fixed
from RTL freeze on, so the floorplan script takes that core size from
the flow settings for any later netlist, and a larger netlist starts
above 62% in it.
The core height steps by 2.16 um so that the north SRAMs' pins meet the
routing tracks, and the SRAM pairs stand 0.54 um apart, because abutted
pairs leave spacing markers on M4.

::

   north   [CSR][link RAMs 0..7, above their banks      ][desc link x4][wheel x4]
           [   ][-------------- crossbar band (E-W) ------------------][calendars]
   west    [intake][bank logic between the context RAMs ][desc store ][segmenters] east
   south   [      ][ctx0|ctx1][ctx2|ctx3][ctx4|ctx5][ctx6|ctx7][d0|d1][d2|d3]     ]

The 256x128 macros stand upright along the south edge in back-to-back
pairs (R0 and MY), pins facing the channel where their bank's pipeline
sits. Channels are at least 16 um wide, since rows under 14 um beside a
macro get no taps. Link RAMs sit along the north edge above their
banks, and the descriptor links and wheels at the north-east beside the
calendars. Banks are ordered west to east by index, so the crossbar's
longest wire (intake to bank 7, or bank 0 to the calendars) is about
250 um, and it gets a register at each end. Macros keep a 2 um halo and
stay off the east edge, where the 260 segment-link pins go. Requests and
CNPs come in on the west edge, the AXI4-Lite port on the north edge and
scan on the south edge.

Power
-----

Rails on M1 and M2, straps on M5 and M6 between the macros, and a mesh
on M8 and M9. M8 and M9 carry only power, and signals stay on M1 to M7.
Each SRAM is crossed by M5 straps that reach its M4 pins. The IR check
feeds each rail at the package's bumps, modelled as a 50 um grid for
each rail with VDD and VSS offset by half a pitch, each bump as the
points of its 16 um pad on the M9 straps. With 4 mW per 256x128 macro,
2 mW per smaller macro and the logic at the workload's activity, the
block draws about 4 W/mm\ :sup:`2`, so the 3% drop target per rail
needs the M8 and M9 straps at about half coverage.

Timing budgets
--------------

At the slow corner a flop-to-flop stage has 870 ps less 26 ps
uncertainty, the flip-flop's clock-to-output (76 ps) and setup (24 ps),
and the 5% derate: about 700 ps of logic and wire (670 ps at 833 ps). A
stage that starts at an SRAM output has about 550 ps (520 ps). West
inputs arrive 348 ps into the cycle and leave about 450 ps to their
first flip-flop, and east outputs leave about 360 ps after their last.
Every input lands in a flip-flop within 30 um of its pin.

SLVT is used only where LVT misses, aiming at 20% of cells so that the
1.20 GHz ECO keeps room under the 35% cap. From the first placement the
833 ps view is timed too, and the distinct cells on its failing paths
are counted and kept under 2% of instances with a worst slack above
-40 ps, because the ECO may touch only 4% of instances.

The 1.20 GHz revision
---------------------

``rre_eco`` is made by timing ECO rounds on the routed base, with its own
constraints (833 ps and 1,666 ps, 25 ps setup uncertainty, 333 ps west,
375 ps east and 833 ps on AXI4-Lite, ``axil_phase`` at 417 ps) and the
base's derates. A round may resize cells, swap their threshold voltage
and buffer data paths. The outline, pins, macros, power grid and clock
tree stay as they are, so a round never touches a clock net, a cell on
one or a register, and the base's barred cells stay barred. After its
edits a round legalizes with every unchanged cell locked and routes the
changed nets again incrementally. Each round counts the instances that it
added, removed, resized or moved against the base's placed instances,
and the total over all rounds must stay within 4%. Each round's netlist
is proved equal to the base netlist, and the last one is signed off with
a frozen table that holds the logic, pins, pin order, outline, clock
tree and the M8 and M9 mesh; a script of our own holds the macros, the
grid on M1 to M7 and the SLVT share.

The first round sizes and swaps cells on the data paths that miss the
833 ps view at SS, and adds buffers where that is not enough. It holds
every other cell, and its holds stay in the database. The second round
recovers, by sizes and swaps alone, the setup slack that routing takes
back, and then repairs hold at FF. The third round releases the cells on
the paths that still miss by less than 3 ps, gives each its SLVT twin,
sizes them and repairs hold again.

Verification
------------

The reference model computes the rate arithmetic, the
interval table and segmentation bit for bit, and the testbench checks
the design against it through the ports and the indirect access.

The sustained workload sends single-segment READs on 512 QPs over every
bank and both ports, at rates above the engine's capacity, with one CNP
for every 16 requests to QPs that have none, and prompt credit returns. The
testbench holds both links closed until 700 requests wait, then opens
them. That backlog is served on top of the request port's own rate, so
the window opens only once it has drained to 48 outstanding requests,
or at the latest 60,000 cycles after the first command, and lasts
20,000 cycles. The request port is kept fed through the window, and
requests not offered by its end are left out.
``FIGURE segments_per_cycle`` is the commands on both links in the
window over its 20,000 cycles, the rate sustained with a request offered
in every cycle, and it must reach 1.0.
