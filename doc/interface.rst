====================================
Kamakura-BDS interface specification
====================================

``kamakura_bds`` takes packets from the host DMA on a 256-bit AXI4-Stream and returns ring credits on
the same clock. It is configured over AXI4-Lite on ``cfg_clk_out``, takes the fabric's slot timing on
``slot_start``, and sends bursts to four PHYs on sixteen source-synchronous lanes. The burst format,
the slot protocol and the reset lengths are given in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``cfg_clk`` (``core_clk`` / 2) forwarded to the AXI4-Lite master
   * - ``port_clk0`` to ``port_clk3``
     - in
     - 1 each
     -
     - port clocks, 781.25 MHz, asynchronous to ``core_clk`` and to each other
   * - ``port_rst_n``
     - in
     - 4
     - async
     - bit p resets the ``port_clk<p>`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``core_clk``
     - byte k in bits [8k+7:8k]
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``core_clk``
     - byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``s_axis_tdest``
     - in
     - 4
     - ``core_clk``
     - destination
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - registered, behind a two-entry skid buffer
   * - ``s_axis_credit_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle credit pulse, no handshake
   * - ``s_axis_credit_dest``
     - out
     - 4
     - ``core_clk``
     - destination of the credit
   * - ``s_axis_credit_words``
     - out
     - 9
     - ``core_clk``
     - ring words returned, 0 to 256
   * - ``s_axis_credit_descs``
     - out
     - 7
     - ``core_clk``
     - descriptors returned, 0 to 64
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     -
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     -
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - ``cfg_clk``
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     -
   * - ``slot_start``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse at every fabric slot start
   * - ``port<p>_lane<l>_data``
     - out
     - 16
     - lane clock
     - bits [16l+15:16l] of port p's 64-bit lane word
   * - ``port<p>_lane<l>_marker``
     - out
     - 1
     - lane clock
     - burst marker of port p
   * - ``port<p>_lane<l>_clk``
     - out
     - 1
     -
     - ``port_clk<p>`` forwarded, rising edge aligned with data changes
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - chains 4p to 4p+3 in partition p (4p+3 on ``port_clk<p>``), 16 to 19 in the top

p and l run from 0 to 3. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Resets are asserted asynchronously and released in any cycle. Their minimum lengths, what a reset of
one domain does, and when each interface accepts transfers again are given in the specification,
section Resets.


Stream
======

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both high. The host must keep
these rules, which the block does not check:

- ``s_axis_tkeep`` is contiguous from byte 0 and enables at least byte 0, and only the beat with
  ``s_axis_tlast`` may be partial,
- ``s_axis_tdest`` is the same on every beat of a packet,
- the beats of one packet are not interleaved with those of another,
- a packet is started only within the credits of its destination (section Credits).

Bytes 0 and 1 of a packet hold its byte length, little endian, and a packet whose prefix differs is
dropped (table Drop rules).

The block writes a packet into the ring of its destination and sends it, in the bursts of the slots
that the schedule gives that destination, split where a burst ends. ``s_axis_tready`` comes from a
register gated by the synchronized core reset, and never depends on the stream inputs in the same
cycle. It is low from the assertion of a core reset, and when the skid buffer is full. The skid buffer fills while a beat waits for room in its bank group's write
staging, and while a beat would overrun its destination's ring or find no free descriptor, which happens
only with a host that ignores its credits. While the host keeps to its
credits, a packet never waits for a slot.

.. list-table:: Drop rules
   :header-rows: 1
   :widths: 40 60

   * - packet
     - handling
   * - shorter than 64 bytes
     - found at its last beat
   * - longer than 1,536 bytes
     - found when the count passes 1,536 bytes, after which no more words are written (at most 192)
       and the other beats are taken and discarded
   * - length prefix differs from the counted length
     - found at its last beat

The count is the number of bytes enabled by ``s_axis_tkeep`` over the packet. A dropped packet is
never sent. No descriptor is written for it, the ring write pointer returns to its first word,
DROP_COUNT counts it, STATUS.drop is set, and its credit is returned at once. The stream keeps taking
beats while it drops a packet.


Credits
=======

The host keeps two credit counts per destination, in ring words and in descriptors. After every core
reset it holds 256 word credits and 64 descriptor credits for each destination. It may start a packet of
L bytes to destination d only while d holds at least ``ceil(L/8)`` word credits and one descriptor
credit. At the packet's first beat it deducts ``min(ceil(L/8), 192)`` word credits and one descriptor
credit.

A credit is returned as a one-cycle pulse of ``s_axis_credit_valid`` with ``s_axis_credit_dest``,
``s_axis_credit_words`` and ``s_axis_credit_descs``, and the host adds both counts to that
destination. There is no handshake, so the host must take a credit in every cycle.

.. list-table:: Credit sources
   :header-rows: 1
   :widths: 24 46 30

   * - cause
     - words and descriptors
     - returned
   * - a burst commits
     - ``ceil(L/8)`` summed over the packets that the burst completed, and their number, with no pulse
       when the burst completed no packet
     - after every read of the burst's ring words has been granted, and at the latest 16 core cycles
       after the ``port_clk`` edge that takes the burst's trailer off the lane pins
   * - a packet is dropped
     - ``ceil(L/8)`` of its counted length, at most 192, and one descriptor
     - within 28 core cycles after its last beat is accepted, once that beat has entered its group's
       write staging (section Concurrent requests)

The credit of a sent packet comes back with the burst that sends its last byte, usually before that
burst's trailer has left the pins. Each credit pulse carries one cause, and no pulse carries zero words
and zero descriptors. At most one pulse is sent per cycle. When a drop and commits free credits in the
same cycle, the drop's credit is sent first and the commits' credits follow in the next cycles, lower
port first. The credits of one destination come back in the order of their causes.


Slot start
==========

``slot_start`` is a one-cycle pulse sampled on ``core_clk``. It is ignored while CONTROL.run is 0. The
host must keep the pulses at least 64 core cycles apart, and the first pulse at least 64 core cycles
after the write response that sets CONTROL.run or after the end of a core reset. The time between two
pulses should be at least the current entry's slot length (in line words of 1.28 ns). A pulse that
comes earlier, while still at least 64 core cycles after the last one, is legal. It can find the
previous burst still in the FIFO, or a port's VOQ query for its next destination still unanswered
behind another port's burst. The affected port then skips that slot, and it never stops sending (the
specification, section Slot protocol, Special cases). A port whose read-ahead is not complete at such
a pulse skips that slot as well, so the marker never falls inside a burst. GUARD must be at least 8
line words.

A port skips no slot for its own read-ahead if each pulse comes at least
``max(64, ceil(S x 1.44), S - GUARD + 45)`` core cycles after the previous one, where ``S`` is the
slot length of the entry that the previous pulse started (the specification, section Latency, Slot
spacing). With GUARD at 8 the third term decides from 28 to 81 words, so those slots must be spaced by
more than their own length (87 cycles are not enough for a 60-word slot, 97 are). This holds also when
another port drained the destination in the slot before, and for the first pulse after a start of the
sequencer, given at least 64 core cycles after the start. Up to release 1.2 a burst whose first packet
was a short remnant could miss its read-ahead even at this spacing.


Lanes
=====

Each port drives four lanes. Lane l of port p carries bits [16l+15:16l] of the port's 64-bit lane word
on ``port<p>_lane<l>_data``, a copy of the burst marker on ``port<p>_lane<l>_marker``, and its forwarded
clock on ``port<p>_lane<l>_clk``. Payload byte 0 of a burst is therefore in bits [7:0] of lane 0 in
the word after the header.

A burst is sent as consecutive lane words, one per ``port_clk<p>`` cycle, from the header to the
trailer, with the marker high on every one of them. Between bursts the marker and the data are low.
A core or port reset cuts a burst in progress without its trailer, and the last word before the lanes
go idle can then have any of its bits at 0, the marker included (specification, section Resets).
The lane clock runs whenever ``port_clk<p>`` runs, including during a port reset.

.. list-table:: Lane timing at the pins
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - limit
   * - every data and marker bit against the rising edge of its lane clock
     - within 40 ps either way
   * - the four lane clocks of one port against each other
     - within 120 ps

Data and marker change at the rising edge of the lane clock (edge-aligned), and the receiver places its
own sampling point. The limits hold at SS and FF with extracted parasitics. The worst offset of every
lane is reported in the lane table.


AXI4-Lite
=========

The master is clocked by ``cfg_clk_out``. Addresses are 12-bit byte addresses, and bits [1:0] are
ignored. Every response is OKAY.

The slave handles one transaction at a time. It accepts a write when ``s_axil_awvalid`` and
``s_axil_wvalid`` are both high, raising ``s_axil_awready`` and ``s_axil_wready`` together for one
cycle. It accepts a read when ``s_axil_arvalid`` is high, raising ``s_axil_arready`` for one cycle.
``s_axil_bvalid`` and ``s_axil_rvalid`` stay high until their ready, or until a cfg reset asserts. The
next transaction is accepted after the response handshake. While the core domain is out of reset, the
response comes within 8 ``cfg_clk`` cycles of the acceptance. The ready and valid signals are low from
the assertion of a cfg reset until the reset has ended, and a response withdrawn by a cfg reset is
dropped, as the master is reset with it. At a core reset alone they keep their values up to the
divider's last ``cfg_clk`` edge, where master and slave both take a handshake that is offered, and they
are low from a core cycle after that edge until the core reset has ended (specification, section Resets). An
access in progress at a core reset completes once after it, with its own address, data and response.

Writes to CONTROL, GUARD, WINDOW and STATUS honour ``s_axil_wstrb`` byte by byte. A schedule write
needs ``s_axil_wstrb`` = 0xF and is ignored otherwise. Writes to read-only registers and to unmapped
addresses are ignored, and unmapped addresses read 0. Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 22 12 14 36

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4B424453
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x000000F0
     - run, port enables
   * - 0x008
     - GUARD
     - RW
     - 0x00000008
     - guard in line words
   * - 0x00C
     - WINDOW
     - RW
     - 0x00000040
     - schedule entries in use
   * - 0x010
     - STATUS
     - RW1C
     - 0
     - sticky error bits
   * - 0x014
     - SLOT_INDEX
     - RO
     - 0
     - index of the current slot
   * - 0x018
     - SEQ_STATE
     - RO
     - 0x00000001
     - sequencer stopped, ports with a slot command open (from release 1.1)
   * - 0x020
     - DROP_COUNT
     - RO
     - 0
     - packets dropped
   * - 0x024
     - CONFLICT_COUNT
     - RO
     - 0
     - slots whose entry had a conflict
   * - 0x028
     - SHORT_COUNT
     - RO
     - 0
     - slots with a budget below 3 words
   * - 0x030 + 4p
     - SKIP_COUNT<p>
     - RO
     - 0
     - slots skipped on port p
   * - 0x040 + 4p
     - BURST_COUNT<p>
     - RO
     - 0
     - bursts sent on port p
   * - 0x100 + 4s
     - SCHEDULE<s>
     - RW
     - undefined
     - schedule entry s, s from 0 to 63

CONTROL, GUARD and WINDOW are reset by ``cfg_rst_n``. STATUS, SLOT_INDEX, SEQ_STATE and the counters
live in the core domain, are reset only by ``core_rst_n`` and are read over the timed path from ``cfg_clk``. The
schedule is kept in its macro through every reset, so the host must write every entry in use before
it sets run.

ID (0x000)
----------

======= ======== ====== ============ ========================================
bits    field    access reset        function
======= ======== ====== ============ ========================================
[31:0]  id       RO     0x4B424453   the characters "KBDS"
======= ======== ====== ============ ========================================

CONTROL (0x004)
---------------

======= ============ ====== ====== ====================================================
bits    field        access reset  function
======= ============ ====== ====== ====================================================
[0]     run          RW     0      1 runs the schedule, 0 makes ``slot_start`` ignored
[7:4]   port_enable  RW     0xF    bit p at 0 makes port p send nothing and commit null
======= ============ ====== ====== ====================================================

When the sequencer sees run at 1 while stopped, it starts at entry 0, as the specification's section
Slot protocol describes. Clearing run lets the bursts in progress finish.

GUARD (0x008)
-------------

======= ======== ====== ====== ==========================================================
bits    field    access reset  function
======= ======== ====== ====== ==========================================================
[7:0]   guard    RW     8      line words taken from every slot length to give the budget
======= ======== ====== ====== ==========================================================

WINDOW (0x00C)
--------------

======= ======== ====== ====== ==========================================================
bits    field    access reset  function
======= ======== ====== ====== ==========================================================
[6:0]   window   RW     64     schedule entries in use, 1 to 64 (0 and values above 64
                               act as 64, and read back as written)
======= ======== ====== ====== ==========================================================

STATUS (0x010)
--------------

======= ========== ====== ====== ============================================================
bits    field      access reset  set by
======= ========== ====== ====== ============================================================
[0]     conflict   RW1C   0      a slot whose entry gives one destination to two ports
[1]     short      RW1C   0      a slot in which a port reports a budget below 3 words
[2]     skip       RW1C   0      a slot skipped on any port
[3]     drop       RW1C   0      a dropped packet
======= ========== ====== ====== ============================================================

The bits are sticky. Writing 1 to a bit clears it and writing 0 leaves it.

SLOT_INDEX (0x014)
------------------

======= ======== ====== ====== ==================================================
bits    field    access reset  function
======= ======== ====== ====== ==================================================
[5:0]   index    RO     0      schedule index of the slot made current last, 0 from a
                               start of the sequencer until its first slot
======= ======== ====== ====== ==================================================

SEQ_STATE (0x018)
-----------------

======= ========== ====== ====== ================================================================
bits    field      access reset  function
======= ========== ====== ====== ================================================================
[0]     stopped    RO     1      1 while the sequencer is stopped and no slot start is still on
                                 its way to the ``busy`` counts
[7:4]   pending    RO     0      bit p is 1 while port p has a slot command that has not committed
======= ========== ====== ====== ================================================================

SEQ_STATE was added in release 1.1. It is reset by ``core_rst_n`` only. Bits [3:1] and [31:8] read 0.

``stopped`` is 1 while the sequencer's own copy of CONTROL.run is 0, which is the case after a core
reset until run is seen at 1, and from one ``core_clk`` cycle after a write of run to 0. It stays 0
for one more cycle while a ``slot_start`` taken before run fell is made current, so that the command
is already counted in ``pending`` when ``stopped`` rises. Once a read has returned ``stopped`` at 1, no
slot command is made current until run is written to 1 again, or until a core reset ends while run
is 1, after which the sequencer starts on its own.

``pending`` bit p is 1 while any of port p's ``busy`` counts (the specification, section Slot protocol)
is above 0, that is from the edge after the one that makes a command with enable 1 current (E3 in the
specification, section Latency) until the VOQ table applies the port's commit for it. A command with enable 0 is never counted. A
command that the port skips, or that finds its port disabled, in reset, with a short budget or an empty
VOQ, commits null within 24 core cycles of its slot start (about 8 when no other commit waits), and its bit falls
then.

The field is read over the timed path from ``cfg_clk``. A read of SEQ_STATE returns the state of the
``core_clk`` cycle that ends at its sample edge, which is the ``cfg_clk`` falling edge between the
read's address handshake and the rise of ``s_axil_rvalid``. Every change made at that edge or later is
not seen, and every change made at an earlier edge is.

A commit is made when the burst's last payload read has been issued, so ``pending`` falls before the
burst has left the port. At most 52 line words of that burst are then still inside the block: 32 in
the port FIFO, the packer's output word, at most 18 words of payload in the packer's partial word and
the word buffer (16 entries held or requested and its head register, 143 bytes in all), and the
trailer, which carries the CRC. With the FIFO's pointer synchronizer and the lane registers, the burst's last word leaves
the lane pins at most 56 ``port_clk`` cycles (71.7 ns) after the edge at which its port's bit falls.
The driver therefore waits 100 ns after the read that returns the quiet state.

Stopping the block
~~~~~~~~~~~~~~~~~~

Before a port or core reset that must not cut a burst, the driver stops the block in this order:

1. write CONTROL with run at 0 and the port enables unchanged,
2. read SEQ_STATE until a read returns ``stopped`` at 1 and ``pending`` at 0 (0x00000001),
3. wait 100 ns, after which every burst has left the lane pins with its trailer,
4. assert the reset.

From release 1.2 a core reset alone after the stop keeps every lane idle, so ``port_rst_n[3:0]`` are
no longer needed with it. The FIFO read side reports empty from the moment its synchronized reset
asserts, and the read side's copy of the published pointer has no reset of its own and follows the
write side, so no reset can make a drained FIFO look non-empty (specification, section Resets). Port resets asserted together with the core reset are still allowed and change nothing on
the lanes. The partitions of releases 1.0 and 1.1 clear that copy with the reset one ``port_clk``
edge before the read pointer, so every port whose read pointer is not at row 0 sends one old row with
the marker high. With those releases the driver asserts ``port_rst_n[3:0]`` together
with ``core_rst_n`` and releases them after it.

A read that returns ``stopped`` at 1 and ``pending`` at 0 is final while run stays 0: no slot command
can be made current and none is open. While every port's clock runs, the poll takes at most one slot
length plus the drain of the last burst, about 0.4 us with 255-word slots. A port whose ``port_clk``
has stopped with its reset released cannot drain its FIFO, so its last read is never issued and its
bit stays 1. The driver therefore bounds the poll at 1 us, then asserts ``port_rst_n`` of every port
whose bit is still 1 and polls again. While run is 1, such a port keeps that burst's destination busy,
so every port that the schedule gives that destination skips all its slots until ``port_rst_n`` of the
stopped port is asserted. The driver asserts ``port_rst_n`` of a port whose ``port_clk`` has stopped. The FIFO's write side in reset takes every remaining word, so
the commit follows. A command that finds its port disabled or in reset commits null at once, while a
burst that started before its port was disabled finishes and holds the bit until it commits.

A core reset during the poll stalls AXI4-Lite until it ends (section AXI4-Lite). A read in flight when
it starts completes after it and returns 0, the state of the cycle in which the reset was asserted,
or 0x00000001, and
every read accepted after the reset returns 0x00000001 while run is 0. A read of 0 only prolongs the
poll. A cfg reset during the poll clears run, which the driver had already cleared, and returns the
port enables to 0xF. It leaves SEQ_STATE unchanged but drops a read in flight, which gets no
response, so the master is reset with it and starts the poll again. Scan shift leaves every register
arbitrary, CONTROL.run included, so both a core reset and a cfg reset, with ``cfg_rst_n`` released at
least 21 core cycles after ``core_rst_n`` (specification, section Minimum lengths), are needed before
SEQ_STATE means anything again.

Counters (0x020 to 0x04C)
-------------------------

Every counter is a 32-bit RO register that counts up by one per event, wraps, and is reset to 0 by
``core_rst_n``.

============== ============== ==================================================================
offset         counter        event
============== ============== ==================================================================
0x020          DROP_COUNT     a packet dropped by the drop rules
0x024          CONFLICT_COUNT a slot made current whose entry has a conflict
0x028          SHORT_COUNT    a slot in which a port reports a budget below 3 words, counted
                              once per slot
0x030 + 4p     SKIP_COUNT<p>  a slot of port p skipped (rows 3, 5 and 7 of the table Slot
                              outcome at ``slot_go`` in the specification, section Slot protocol)
0x040 + 4p     BURST_COUNT<p> a burst started on port p
============== ============== ==================================================================

SCHEDULE<s> (0x100 + 4s)
------------------------

======= ========== ====== ========= ===============================================
bits    field      access reset     function
======= ========== ====== ========= ===============================================
[27:0]  entry      RW     undefined schedule entry s (format in the specification,
                                    section Formats)
======= ========== ====== ========= ===============================================


Concurrent requests
===================

Where requests can meet on one address or resource, the outcome is as follows.

.. list-table:: Bank way (one way of one bank group, one access per cycle)
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - reads of two or more ports
     - Round robin over the ports. The others wait in their request queues, and the responses of
       each port stay in request order.
   * - read and staged write
     - The read goes first and the staged word waits. A staged word that has waited 8 cycles is written
       in the next cycle ahead of any read, and the read waits one cycle. A staged word is therefore
       written at most 9 cycles after its beat entered the staging.
   * - a read waiting at the head of its port's queue
     - Granted in its fifth cycle there at the latest. Round robin lets at most one read of each other
       port go ahead of it. An aged staged word is written to all its ways in one cycle, and the next
       one waits 8 cycles before it goes ahead of reads, so at most one staged word goes ahead of it.
   * - read of a word that is staged
     - Cannot occur. The tail moves only after the packet's last word has left the staging, so no read
       addresses a staged word, and the order above never changes data.
   * - three beats for one group
     - The staging holds a staged beat and a held beat. A third beat for that group waits in the skid
       buffer until every word of the staged beat is written. A beat therefore enters the staging at
       most 27 core cycles after its handshake: it can find the staged beat, the held beat and two more
       beats of its group (in the beat register and the skid buffer) ahead of it, and it enters once the
       first three of them are written, each within 9 cycles of becoming the staged beat.

.. list-table:: Descriptor macro
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - refill, prefetch and DMA descriptor write
     - Refills go first, then prefetch reads, then the DMA write. Within refills and within prefetch
       reads the ports take turns by round robin.
   * - read and DMA write of one entry
     - Cannot occur. A descriptor is written before the tail passes it and is read only below a latched
       tail, and it is written again only after its credit has returned.

.. list-table:: VOQ entry (one destination)
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - query and commit
     - A query is answered from registered state, in the cycle after the commit that lowered the last
       ``busy`` count of its destination, and the answer carries the committed state. A query for a
       busy destination is answered only after every port's count of it is 0.
   * - commit and append in one cycle
     - Both are applied. An answer given in the cycle of an append carries the tail before the append.
   * - commits of several ports in one cycle
     - Each waits in its port's holding register, or in the spare behind it. The table applies one
       commit per cycle and takes the ports round robin. A commit with enable 1 lowers only its own
       port's count, so commits for one destination can be applied in any order.
   * - two queries for one destination
     - Each is answered with the state of the cycle in which it is answered.

.. list-table:: Schedule macro
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - sequencer read and register access in one core cycle
     - The sequencer goes first and sees the old entry. The register access follows one core cycle
       later.

.. list-table:: Registers
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - read and write pending together
     - The read goes first.
   * - STATUS clear and a new event of that bit in one cycle
     - The event wins and the bit stays 1.
   * - counter read and increment in one cycle
     - The read returns the value before the increment, and the increment is kept.
   * - SEQ_STATE read and a write of run
     - The AXI4-Lite slave takes one transaction at a time, and a read pending with a write goes
       first, so it returns the state before the write. A read accepted after the write's response is
       sampled at least 6 core cycles after the sequencer has taken the new run. After a write of run
       at 0 it returns ``stopped`` at 1, and a slot start taken in the cycle before run fell is already
       counted in ``pending``.
   * - SEQ_STATE read and a slot start
     - A ``slot_start`` sampled at the read's sample edge or one edge before it leaves ``stopped`` at
       0 and is not yet in ``pending``. One sampled two edges before it leaves ``stopped`` at 0. One
       sampled three or more edges before it is counted in ``pending``.
   * - SEQ_STATE read and a commit
     - A commit applied by the VOQ table at an edge before the read's sample edge is seen, and its
       port's bit reads 0 if no other command of the port is open. One applied at the sample edge is
       not seen.
   * - write of run from 0 to 1 and ``slot_start`` in one cycle
     - ``slot_start`` is ignored.
   * - schedule, GUARD or WINDOW write and the sequencer's use
     - As given in the specification, section Slot protocol, Special cases.

.. list-table:: Credits
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - drop credit and commit credit in one cycle
     - The drop's credit is sent first and the commit's credit in the next cycle.
   * - commit credits of several ports in one cycle
     - One per cycle, lower port first among those whose reads have all been granted.
