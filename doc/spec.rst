==========================
Kamakura-BDS specification
==========================

Kamakura-BDS is the transmit scheduler of an optical-circuit-switched SmartNIC with four 50 Gb/s ports.
The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings. In every fabric
time slot each port is connected to one destination, as a 64-entry schedule gives it. At the slot start
the port drains that destination's ring into one burst that fits the slot less a guard time, adds a
header and a CRC-32 trailer, and sends the burst on four source-synchronous lanes.

The block is built in ASAP7 at a 1.125 GHz core clock. It is a top level, ``kamakura_bds``, with four
hardened copies of the port partition ``bds_port`` (``u_port0`` to ``u_port3``) and 21 SRAM macros. The
planned and the synthesized cell counts are given in section Floorplan. The ports, the registers and the
rules seen at them are given in the interface specification.


Data flow
=========

The stream unit writes each packet into the ring of its destination, starting on a 64-bit word
boundary. When the packet's last word has left the write staging of its bank group, the unit writes one
32-bit descriptor into the destination's descriptor ring and the VOQ tail of that destination advances.
The host learns of free ring words and descriptors from credits, which the top returns after a burst
commits and when a packet is dropped.

During slot s the slot sequencer reads schedule entry s+1 and gives every port its next destination
and budget. Each partition then queries that destination's VOQ state, reads its descriptors into a
queue, fits the packets to the burst, and reads ahead the burst's first ``PREFETCH_WORDS`` payload
words. The header and the packed read-ahead are written into the port FIFO but not yet published to
the port clock domain. At the next slot start the partition publishes them, reads the remaining packet
words at one word per core cycle, packs the packets back to back, splits the last packet that does not
fit and writes the trailer. When the burst's last payload read has been issued, the partition commits
the new descriptor head, the carry and the freed ring words to the top. The FIFO crosses into the port
clock, and the lane stage in the top drives the four lanes of the port.

Each port reads one 64-bit word per core cycle (72 Gb/s) against a 50 Gb/s line (64 bits at
781.25 MHz). Because a packet of 64 to 1,536 bytes starts on a word boundary, every word read carries
at least 7.2 payload bytes (65 bytes in nine words), while the line takes 5.6 bytes per core cycle.
Once the first live word has reached the FIFO, the FIFO therefore never runs empty before the trailer.
The read-ahead covers the line until then (section Latency, Read-ahead).

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - packet buffer
     - 16 ``fakeram_256x64`` banks (32 KB) in four interleave groups of four
   * - packet ring
     - 256 words (2 KB) per destination
   * - descriptor rings
     - 4 ``fakeram7_256x32`` macros, 64 entries per destination
   * - schedule
     - 1 ``fakeram7_64x28``, 64 entries
   * - descriptor queue of a partition
     - ``PREFETCH_DEPTH`` descriptors (24)
   * - read-ahead
     - ``PREFETCH_WORDS`` payload words (16), the whole word buffer
   * - word buffer of a partition
     - ``WORD_CREDITS`` entries of 64 bits (16)
   * - port FIFO
     - ``FIFO_DEPTH`` words of 65 bits (32)
   * - request credits of a port
     - ``DESC_CREDITS`` descriptor reads (4) and ``WORD_CREDITS`` word reads (16)

The sizes are parameters of ``bds_pkg``. A hardened partition takes no parameter override, so its port
number arrives on the tied input ``port_id[1:0]``.

``PREFETCH_DEPTH`` was left open between 8 and 24, to be set from the first synthesis of ``bds_port``
so that the partition comes nearest its planned size. That synthesis gave 10,687, 11,422 and 11,987
cells at depths 8, 16 and 24, about half the plan at every depth, so the depth is set to the top of
that range. The top synthesized to about 43,000 cells against a plan of 18,000 (section Floorplan).
The planned sizes were corrected to these first syntheses, and the cell ceilings follow them at twice
the corrected size.

.. list-table:: Planned cell counts
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - first plan
     - corrected plan, synthesized cells
     - ceiling
   * - ``bds_port``
     - 24,000
     - 12,000 at ``PREFETCH_DEPTH`` 24
     - 24,000
   * - ``kamakura_bds``
     - 18,000
     - 43,000
     - 86,000

Neither level is padded or cut, and the floorplan follows the synthesized sizes.


Units
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - count
     - function
   * - ``bds_stream_in``
     - 1
     - Stream slave behind a two-entry skid buffer, length check and drop, ring write pointers, free
       word and descriptor counts, descriptor build, credit return.
   * - ``bds_bank_group``
     - 4
     - The four banks of one interleave group, the group's write staging (a staged beat and a held
       beat), per-port read queues of two, per-way arbitration and the first-level read mux and
       register.
   * - ``bds_read_xbar``
     - 1
     - Per-port word request queues (16 deep), routing of requests to groups, the read fence of each
       commit, second-level mux from group to port and the response registers beside each partition.
   * - ``bds_desc_store``
     - 1
     - The four descriptor macros, DMA descriptor writes, per-port descriptor request queues (4 deep),
       arbitration and in-order responses.
   * - ``bds_voq_table``
     - 1
     - Per destination the descriptor head and tail, carry, burst sequence number and a 2-bit
       ``busy`` count for each port. Answers VOQ queries, holds each port's commits in a holding
       register and a spare, applies one commit per cycle and releases freed space to the stream unit.
   * - ``bds_slot_seq``
     - 1
     - ``slot_start`` capture, schedule macro and index, conflict resolution, budgets, next and
       current commands to the ports.
   * - ``bds_event_counters``
     - 1
     - STATUS, the event counters and SLOT_INDEX on ``core_clk``, read by ``bds_regs`` over the timed
       path.
   * - ``bds_lane_out``
     - 4
     - Lane registers, marker copies and forwarding cells of one port, on the leaves of that port's
       ``port_clk`` tree.
   * - ``bds_regs``
     - 1
     - AXI4-Lite slave and register file on ``cfg_clk``.
   * - ``bds_clk_div``
     - 1
     - ``cfg_clk`` from ``core_clk`` divided by two, with the scan bypass, and ``cfg_clk_out``.

``bds_stream_in`` and ``bds_voq_table`` exchange two messages. ``append_valid`` with ``append_dest``
tells that one packet is complete (descriptor written, last word out of the staging), so the tail
advances by one. ``release_valid`` with ``release_dest``, ``release_words`` and ``release_descs``
passes the ring words and descriptors that a commit freed, which ``bds_stream_in`` adds to its free
counts and returns as a credit. Every top unit runs on ``core_clk`` with the synchronized core reset,
except ``bds_regs`` (``cfg_clk``) and ``bds_lane_out`` (its ``port_clk``).

Port partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``bds_prefetch``
     - Next command, VOQ query and burst context, descriptor reads from the head up to the latched
       tail into ``bds_desc_queue``, refills during the drain.
   * - ``bds_desc_queue``
     - ``PREFETCH_DEPTH`` descriptors (offset and length), flushed with the context.
   * - ``bds_drain``
     - Slot decision, packet preparation with the per-packet fit (budget subtract, compare and select
       in one cycle), payload word reads under credits, header, FIFO publish and rewind, commit.
   * - ``bds_word_buffer``
     - ``WORD_CREDITS`` entries of returned payload words with their byte counts, one entry per
       outstanding or returned read. Each entry is written on its own gated clock.
   * - ``bds_packer``
     - Byte aligner for the carry offset and the joins between packets, header and trailer.
   * - ``bds_crc32``
     - CRC-32 over 64 bits per cycle with byte enables.
   * - ``bds_async_fifo``
     - ``FIFO_DEPTH`` words of 65 bits from ``core_clk`` to ``port_clk``, a write pointer and a
       published pointer, of which only the published one crosses, in Gray code. Rows on gated clocks,
       both sides flushed by either reset.
   * - ``bds_lane_tx``
     - FIFO read and the registered 65-bit lane word to the top.

Every partition input is registered inside the partition, and every output comes from a register.

.. list-table:: ``bds_port`` ports
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and raw core reset, synchronized inside
   * - ``port_clk``, ``port_rst_n``
     - in
     - 1
     - port clock and raw port reset, synchronized inside
   * - ``port_id``
     - in
     - 2
     - port number, tied in the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls, ``scan_en`` also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains 0 to 2 on ``core_clk``, chain 3 on ``port_clk``, ``scan_out`` tied low in the RTL
   * - ``cfg_port_enable``
     - in
     - 1
     - CONTROL.port_enable bit of this port
   * - ``slot_go``
     - in
     - 1
     - pulse, the next command becomes current
   * - ``next_valid``, ``next_enable``, ``next_dest``, ``next_budget``
     - in
     - 1, 1, 4, 10
     - next-slot command, budget in signed line words
   * - ``voq_req_valid``, ``voq_req_dest``
     - out
     - 1, 4
     - VOQ query, one outstanding
   * - ``voq_rsp_valid``, ``voq_rsp_head``, ``voq_rsp_tail``, ``voq_rsp_carry``, ``voq_rsp_seq``
     - in
     - 1, 7, 7, 11, 16
     - head and latched tail (wrap bit and 6-bit index), carry bytes, burst sequence number
   * - ``desc_req_valid``, ``desc_req_refill``, ``desc_req_dest``, ``desc_req_index``
     - out
     - 1, 1, 4, 6
     - descriptor read, at most one per cycle, for a refill (1) or a prefetch (0)
   * - ``desc_rsp_valid``, ``desc_rsp_data``
     - in
     - 1, 32
     - descriptor response, in request order
   * - ``word_req_valid``, ``word_req_dest``, ``word_req_offset``
     - out
     - 1, 4, 8
     - ring word read, at most one per cycle
   * - ``word_rsp_valid``, ``word_rsp_data``
     - in
     - 1, 64
     - word response, in request order
   * - ``commit_valid``, ``commit_enable``, ``commit_null``, ``commit_dest``
     - out
     - 1, 1, 1, 4
     - commit pulse, always accepted by the top
   * - ``commit_head``, ``commit_carry``, ``commit_words``, ``commit_descs``
     - out
     - 7, 11, 9, 7
     - new head and carry, ring words and descriptors freed
   * - ``event_burst``, ``event_skip``, ``event_short``
     - out
     - 1 each
     - one pulse per burst started, slot skipped, and budget below 3 words
   * - ``lane_word``
     - out
     - 65
     - ``{marker, data[63:0]}`` on ``port_clk``, from the FIFO read register

A descriptor read holds one of ``DESC_CREDITS`` credits until its response. A word read holds an entry
of the word buffer from its request until the packer takes the word, so at most ``WORD_CREDITS`` word
reads are outstanding. The top holds request queues of exactly these depths for every port and never
drops a request. Response latency varies with arbitration, but the responses of one port come in
request order. A port switches bank groups only when all its reads in the previous group have been
granted, since the groups answer at a fixed latency after the grant.

Wrappers
--------

Macros, clock gates and synchronizers are used only through wrappers: ``bds_sram_256x64``,
``bds_sram_256x32``, ``bds_sram_64x28``, ``bds_clock_gate`` (ICG with test enable), ``bds_clock_mux``,
``bds_sync`` (two stages, reset asynchronously), ``bds_reset_sync`` (asynchronous assertion,
synchronous release, bypassed by ``scan_mode``) and ``bds_clk_fwd``. Read data of a macro is valid
only in the cycle after an enabled read and is captured then. A macro takes one access per cycle.

``bds_clock_mux`` is built from kit cells (an inverter and an AO22). Synthesis gives an inferred mux a
consensus term of the two data inputs, through which the raw reset reached the synchronized reset, and
``core_clk`` reached ``cfg_clk`` around the divider, with ``scan_mode`` held at 0.

Each partition has 48 clock gates: 16 on the word buffer entries and 32 on the FIFO rows. Their test
enable is ``scan_en``, so every gate is open while the chains shift.

.. list-table:: Macro addressing
   :header-rows: 1
   :widths: 22 8 70

   * - macro
     - count
     - address
   * - ``fakeram_256x64``
     - 16
     - Destination d uses group ``d mod 4``. Word w of its ring is in way ``w mod 4``, row
       ``(d div 4) x 64 + w div 4``.
   * - ``fakeram7_256x32``
     - 4
     - Descriptor entry i of destination d is in macro ``i mod 4``, row ``d x 16 + i div 4``.
   * - ``fakeram7_64x28``
     - 1
     - Schedule entry s is in row s.

A 256-bit beat writes four consecutive ring words, one in each way of one group. A port that reads a
ring visits the four ways in turn, and its refills visit the four descriptor macros in turn.


Formats
=======

Packet and ring
---------------

A packet has 64 to 1,536 bytes. Bytes 0 and 1 hold its own byte length, little endian. A packet of L
bytes occupies ``ceil(L/8)`` ring words from a word boundary, byte k in word ``k div 8``, bits
``[8(k mod 8)+7 : 8(k mod 8)]``. Ring word offsets count modulo 256, so a packet may wrap around the
end of its ring.

Descriptor
----------

============ =========================================================================
bits         field
============ =========================================================================
[7:0]        ring word offset of the packet's first word
[18:8]       byte length
[31:19]      tag, the low 13 bits of the destination's packet count (not used by the hardware)
============ =========================================================================

Schedule entry
--------------

============ =========================================================================
bits         field
============ =========================================================================
[5p+4:5p]    port p field ``{enable, dest[3:0]}``, port 0 lowest
[27:20]      slot length in line words (64 bits at ``port_clk``)
============ =========================================================================

The budget of a slot is ``slot_words - GUARD``, computed as a signed 10-bit number. Below 3 words the
port sends nothing. The payload capacity of a burst is ``(budget - 2) x 8`` bytes.

Burst
-----

A burst is a header word, the payload words and a trailer word. The marker is high on every word of a
burst and low otherwise, and data is zero while the marker is low. Inside the partition and towards
the top a lane word is ``{marker, data[63:0]}``.

.. list-table:: Header
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:56]
     - sync byte ``0xA5``
   * - [55:54]
     - source port (``port_id``)
   * - [53:50]
     - destination
   * - [49:34]
     - burst sequence number of the destination, 0 after a core reset and incremented by every sent
       burst
   * - [33:23]
     - carry-in, the bytes of the first packet that earlier bursts sent
   * - [22:12]
     - bytes of the first packet still to come (its length less the carry-in), 0 when the carry-in is 0
   * - [11:0]
     - zero

.. list-table:: Trailer
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [63:56]
     - sync byte ``0x5A``
   * - [55:48]
     - zero
   * - [47:32]
     - payload byte count of this burst
   * - [31:0]
     - CRC-32 of the payload bytes

The payload is the packets' bytes back to back. Payload byte 0 is in bits [7:0] of the first payload
word, and the last word is zero-padded. The burst begins with the bytes of the head packet that the
carry says are still unsent. Whole packets follow while they fit. The first packet that does not fit
in whole is split. Its first bytes fill the burst exactly to capacity, and its other bytes go first
into the destination's next burst. A burst also ends when the latched tail is reached, with fewer bytes
than its capacity.

CRC-32
------

The trailer's CRC is the IEEE 802.3 CRC-32 (reflected polynomial ``0xEDB88320``, initial value
``0xFFFFFFFF``, final XOR ``0xFFFFFFFF``) over the payload bytes in order, padding excluded. The CRC
value is placed in bits [31:0] as a number (the check value of the ASCII string ``123456789`` is
``0xCBF43926``).


Credits
=======

Ring room reaches the host as credits, in place of a room bit per destination (the design review,
rows R2 and S1). ``bds_stream_in`` keeps, per destination, the ring write pointer (9 bits), the free
word count, the next descriptor index (7 bits) and the free descriptor count, which mirror the host's
credits. A commit that freed ring words or descriptors reaches it as a release message, and a dropped
packet frees its own words and descriptor at once. Each is returned on ``s_axis_credit_*``. A commit
that frees nothing (a burst that completed no packet, or a null commit) sends no release, so no credit
pulse carries zero words and zero descriptors.

The release of a commit waits in ``bds_voq_table`` until the read fence of that commit has closed. The
fence is raised in ``bds_read_xbar`` by the commit pulse, counts the port's word reads that have not yet
been granted a way, in its own queue or in a bank group's queue, and closes when every one of them has
been granted. A granted read reaches its
macro before any later stream write can, so a returned credit never lets a staged write overtake a
queued read of a freed word. Releases leave one per cycle, the lowest port first among those whose
fence has closed.

A host that keeps to its credits never finds a stream packet waiting for a slot. The host's rules and
the order of returns are given in the interface specification, section Credits.


Slot protocol
=============

Sequencer
---------

While CONTROL.run is 0, ``slot_start`` is ignored and the sequencer is stopped. When the sequencer
sees run at 1 while it is stopped, it sets the schedule index to 0, reads entry 0 and issues it as
the next command. This happens after a write of run from 0 to 1, and at the end of a core reset when
run is still 1. Each later ``slot_start`` makes the next command current and the sequencer reads and
issues the entry after it. The index then becomes 0 if it has reached ``WINDOW - 1`` or more, and
counts up by one otherwise.

A ``slot_start`` counts only once the next command has reached the ports. A ``slot_start`` sampled at
the edge that starts the sequencer, or at any of the 4 edges that follow it or follow a counted
``slot_start``, is ignored.

To issue an entry, the sequencer takes each port's field and, where one destination is enabled on two
or more ports, keeps it on the lowest of them and gives the others enable 0. The budget is the entry's
slot length less GUARD, both read in the same cycle as the entry. The ports receive the command on
``next_valid``, ``next_enable``, ``next_dest`` and ``next_budget``.

At the slot start the sequencer raises ``slot_go`` to all four partitions and adds one to the ``busy``
count of destination d and port p for every port p whose new current command has enable 1 and
destination d. The count has 2 bits and counts the port's slot commands on d that have not yet
committed. A destination is busy while any port's count of it is above 0. SLOT_INDEX takes the
current index, and an entry with a conflict sets STATUS.conflict and counts once in CONFLICT_COUNT when
it becomes current.

Prefetch
--------

A next command with enable 1 and a budget of at least 3 words makes the partition query the VOQ table
for its destination, once the previous burst has committed and no earlier query is outstanding. The
table answers only while the destination is not busy, with the head, the tail at the time of the
answer (the latched tail), the carry and the sequence number. The partition then reads descriptors from
the head into its descriptor queue, never more than ``PREFETCH_DEPTH`` held or requested and none at
or above the latched tail, and fits the packets to the burst's capacity one after another.

From release 1.3 the packets are prepared in a pipeline of four stages, which takes one packet per
cycle: the descriptor is taken from the queue, its remaining bytes, words and first ring word are
computed, it is fitted to the capacity, and its word count and byte counts are put into the register
of the next packet to read. The packet after a one-word packet is therefore ready in the cycle after
that word is read, so the reads do not pause inside the read-ahead. The fit of the next packet waits
while the put stage is full, so every fit sees the capacity that the packets before it left. A packet
that ends the burst (the capacity is used up or its descriptor is the last below the latched tail)
stops the pipeline. The descriptors that the first stages have already taken behind it are dropped
with the queue at the commit. Up to release 1.2 each packet took six cycles of preparation, so a
first packet of 1 to 5 words left the reads waiting for up to five cycles (design review, row D23).

The partition reads ring words for the fitted packets and packs them into the FIFO behind the header,
which it writes once the first descriptor has been read. Before the slot start it stops once the words
read carry ``PREFETCH_WORDS`` x 8 payload bytes, unless the fit has already reached the burst's last
packet. Such a short burst is read whole before the slot start, bounded only by the word buffer and
the FIFO, so that its trailer cannot fall behind the line. None of these words is published yet. The
read-ahead depth is derived in section Latency, Read-ahead.

A next command that arrives before the previous one has become current replaces it. The prefetch of the
old one is discarded and its responses are dropped. A command that never becomes current gets no
commit.

Drain and commit
----------------

At ``slot_go`` the partition takes the outcome given by the first matching row of the table below. The
conditions are registered one cycle ahead, so that ``slot_go`` only selects. For a burst the header and
the read-ahead already in the FIFO are published from the fourth ``core_clk`` edge after the edge that
samples ``slot_start``. The published pointer then follows the write pointer by one word per core
cycle. Live reads follow the read-ahead at one word per cycle, the packer joins the packets and splits
the last one at the capacity, and the trailer follows the last payload word. A full FIFO stalls the
packer, and a full word buffer stalls the reads. Refills (``desc_req_refill`` at 1) keep the descriptor
queue filled up to the latched tail.

A null outcome while a prefetch is in progress discards it. The FIFO's write pointer is rewound to the
published pointer, the word buffer drops its words as they return, the descriptor queue is flushed and
late descriptor and VOQ responses are dropped. No FIFO write is taken in the cycle of the rewind.

The partition commits when the burst's last payload read has been issued. The commit carries the new
head (the first packet not completed), the new carry (the bytes of that packet sent so far), the ring
words freed (the sum of ``ceil(L/8)`` over the packets completed in the burst) and the descriptors
freed (the head advance). The top takes each port's commit into the port's holding register, or into a
spare register behind it while the holding register is still full, and applies one commit per cycle,
taking the ports round robin. For a commit that is not null, the VOQ table applies the head and the
carry and increments the sequence number. Every commit with enable 1 lowers by one the ``busy`` count
of its own port for its destination. The credit of a commit follows its read fence (section Credits).

Every slot command gets exactly one commit. A null commit with enable 1 only lowers its port's count,
and a null commit with enable 0 changes nothing. A partition's commits are not always in slot order.
The null commit of a slot that is skipped while the previous burst is still draining leaves before that
burst's commit. The counts per port keep the destination busy until the burst's own commit, and a
conflict loser, which commits with enable 0, never lowers the winner's count.

.. list-table:: Slot outcome at ``slot_go``
   :header-rows: 1
   :widths: 5 45 24 26

   * - order
     - condition
     - commit
     - counted
   * - 1
     - enable 0 (no destination for the port, or the port lost a conflict)
     - null, enable 0
     - nothing
   * - 2
     - CONTROL.port_enable of the port is 0
     - null, enable 1
     - nothing
   * - 3
     - the core side sees the port reset, or a port reset has flushed the prepared header, or the
       previous burst is still being read or packed, or the port side has not yet read every
       published word of it
     - null, enable 1
     - skip
   * - 4
     - budget below 3 words
     - null, enable 1
     - short
   * - 5
     - the prefetch has not started (a query for a replaced or skipped command is still unanswered,
       or the prefetch is starting again after a port reset)
     - null, enable 1
     - skip
   * - 6
     - empty VOQ (head equals the latched tail, so the carry is 0)
     - null, enable 1
     - nothing, and no header is sent
   * - 7
     - the read-ahead is not complete at edge E3 (section Latency), which includes a VOQ answer that
       has not arrived
     - null, enable 1
     - skip
   * - 8
     - the read-ahead is complete
     - burst and its commit
     - burst

The read-ahead is complete once ``PREFETCH_WORDS`` payload words, or every payload word of a shorter
burst, have been packed into the FIFO behind the header. A burst that started on fewer words could run
dry on the line, so the rule holds for every burst, whether its VOQ answer came late or it was
prepared again after a port reset.

A skip pulses ``event_skip``, sets STATUS.skip and counts in SKIP_COUNT of the port. A short budget
pulses ``event_short`` and sets STATUS.short. The ports' pulses of one slot come in one cycle and count
once in SHORT_COUNT. A burst pulses ``event_burst`` when it starts and counts in BURST_COUNT of the
port. A partition that holds no command at ``slot_go`` (none has been issued since its core reset)
does nothing and sends no commit.

Special cases
-------------

Conflict
   The lowest port keeps the destination. The other ports get enable 0, send nothing and commit null
   with enable 0, so they cannot lower the winner's count.

Slot start while the previous burst is still draining
   The new slot is skipped and the burst prepared for it is discarded. With the minimum guard this
   happens only when ``slot_start`` comes before the entry's slot length has passed.

Empty VOQ
   No burst is sent at all, and the sequence number does not change.

VOQ answer late
   A port whose VOQ answer has not arrived at ``slot_go`` skips the slot. The port does not wait,
   because the answer can only come while no port holds the destination busy, and this slot's own
   start has raised the port's count. The null commit lowers that count again, so the answer then
   comes and is discarded. The query of the next command is sent only after it, and until then the
   port skips its slots (row 5). The host's spacing of ``slot_start`` (interface specification,
   section Slot start) keeps every query answered before its slot starts. An answer that arrives only
   a few cycles before ``slot_go`` leaves too little time for the read-ahead, and that slot is skipped
   as well (row 7).

Schedule, GUARD and WINDOW writes while the sequencer runs
   A value is used for the command issued at a slot start if its write response came before the
   edge that sampled that ``slot_start``. It is not used for that command if its address handshake
   came 4 or more core cycles after that edge. Between the two, either value can be used. The current
   command never changes. A CONTROL.port_enable value decides row 2 of the table Slot outcome at
   ``slot_go`` for the slot that a ``slot_start`` makes current in the same way: it is used if its write
   response came before the edge that sampled that ``slot_start``, and not if its address handshake came
   4 or more core cycles after that edge, and between the two either value can be used. An entry read by the sequencer and an AXI4-Lite access in the same core
   cycle are ordered as the interface specification, section Concurrent requests, states.

Budget below 3 words
   Nothing is sent and the slot commits null. A budget that is negative (GUARD above the slot length)
   is treated the same.

Port in reset
   A port whose reset the core side sees at ``slot_go`` consumes nothing. A port reset that starts
   during a drain does not stop the drain. The drain reads and commits as usual, while the FIFO
   write side, held in reset, takes and discards every word. After a reset of its write side the FIFO
   accepts no word until the next header, so the rest of that burst never enters the FIFO, and the
   receiver sees the burst without its trailer and drops it.

Port reset between prefetch and slot start
   While the core side sees the port reset, the prepared header is held back, so that the read-ahead
   collects in the word buffer instead of being flushed with the FIFO. If the reset flushed a header
   already written, the partition prepares the burst again from a new VOQ query for the same command.
   In both cases the slot is skipped unless the read-ahead is complete again in time (row 7).

Latched tail
   A packet appended after the VOQ answer waits for the destination's next burst, even if the burst
   has capacity left.

Busy count
   A query is answered while no port holds the destination busy. A port that drains the same
   destination in two slots running waits for its own commit before its query is answered, because
   its query is sent only after that commit.

The spacing of ``slot_start`` pulses that the host must keep is given in the interface specification,
section Slot start.


Resets
======

Each of ``core_rst_n``, ``cfg_rst_n`` and ``port_rst_n[3:0]`` resets one domain through its own
``bds_reset_sync``, which asserts at once and releases on the second edge of its clock. The
synchronizers ``bds_sync`` are reset asynchronously by raw resets: the write side's copy of the FIFO
read pointer by ``core_rst_n & port_rst_n[p]`` and the core side's view of the port reset by
``core_rst_n``. From release 1.2 the read side's copy of the published pointer has no reset. Every
other flop has a synchronous reset or none. Each side of a port FIFO is reset by
``bds_reset_sync(core_rst_n & port_rst_n[p])`` in its own clock domain, and the read side reads empty
while its synchronized reset is asserted. The divider's reset is the synchronized core reset taken
through one more ``core_clk`` flop, so ``cfg_clk`` stops low and starts again without a runt pulse.
From release 1.5 the divider starts one core cycle after that flop releases, so the first ``cfg_clk``
edge after a core reset comes three core cycles after the synchronizer's release (two in releases 1.0
to 1.4).

A core or port reset therefore reaches the FIFO's read side only through the read side's
``bds_reset_sync``, whose output asserts at once and can only stop the read. It reaches the lane
register and the read pointer through the clear arc of that synchronizer, within the reset pins'
maximum delay of one ``core_clk`` period (section Crossings, and the clear arc check below).
The read side's copy of the published pointer
follows the write side, which resets its own pointer on the first ``core_clk`` edge. That jump changes
several Gray bits at once, but it reaches the copy's second stage no earlier than the second
``port_clk`` edge after the assertion, by which edge the read side reads empty. The copy has settled to
0 two edges later, long before the read side's reset is released (at least 16 core cycles plus two
``port_clk`` edges after the assertion). With its port clock stopped, the read side stays in reset
until the second edge after the clock returns, and the copy takes the write side's pointer at those
two edges. Releases 1.0 and 1.1 cleared the copy asynchronously with the FIFO's reset. The FIFO then
looked non-empty until its read pointer was reset at the next ``port_clk`` edge, so a port whose read
pointer was off row 0 sent one old row with the marker high (design review, row E1).

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - resets
     - effect on the rest
   * - ``core_rst_n``
     - Every ``core_clk`` flop of the top and the partitions (pointers, credits, VOQ state, ``busy``,
       sequence numbers, sequencer, counters, STATUS), the divider, and both sides of every port FIFO.
     - ``cfg_clk`` and ``cfg_clk_out`` stop low. Every lane goes idle. The lanes carry only the words
       that the partition's and the top's lane registers held at the assertion, and at most one more
       word read from the FIFO at the first ``port_clk`` edge after it. The partition's lane register
       is idle from the second edge and the pins from the third. A port whose FIFO is drained and
       whose lanes are idle at the assertion, as after a clean stop, stays idle through the reset. A
       burst in progress is cut without its trailer, unless the trailer is among those words. The
       reset reaches the lane register's inputs asynchronously, so the word read at the first edge
       can have any of its bits at 0, the marker included, and a word with the marker low and data
       bits high can then appear once at the pins. The next word on the lanes is the header of a
       burst that starts after the reset. Ring, descriptor and schedule contents are kept, but only the schedule
       stays usable. The register file keeps its values and an access in progress completes after the
       reset. ``s_axis_tready`` is low and AXI4-Lite stalls.
   * - ``cfg_rst_n``
     - The register file and the AXI4-Lite slave. CONTROL, GUARD and WINDOW return to their reset
       values.
     - CONTROL.run returns to 0, so ``slot_start`` is ignored. Bursts in progress finish and commit.
       Schedule, counters and STATUS are kept.
   * - ``port_rst_n[p]``
     - The ``port_clk`` flops of port p (FIFO read side, ``lane_word``, the lane stage in the top) and
       both sides of its FIFO.
     - The lanes of port p go idle while their clocks keep running. They are idle from the second
       ``port_clk`` edge after the assertion, so they carry at most one more word, which can have any
       of its bits at 0. The core side skips the port's slots until it sees the release. The other
       ports go on.

No port accepts a transfer while the logic behind it is in reset. A partition clears its ``core_clk``
outputs at the first edge of a core reset and sends the top no request and no commit from the second
edge on. The top gates each handshake output with the resets of the logic behind it. ``s_axis_tready``
is gated by the synchronized core reset, which asserts at once, so it is low from the assertion, before
any clock edge (section Crossings), until at most 4 core cycles after ``core_rst_n`` rises.
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are
gated by the synchronized cfg reset in the same way. They are low from the assertion of a cfg reset
until at most 4 ``cfg_clk`` cycles after ``cfg_rst_n`` rises, which also covers their power-up values
while ``cfg_clk`` is stopped, and a response still pending when a cfg reset asserts is withdrawn at
once, as the master is reset with the slave.

A core reset alone resets neither the register file nor the AXI4-Lite slave. The divider makes one more
``cfg_clk`` edge after the assertion, and that edge can come less than one core cycle after it, inside
the 890 ps in which the master may already have taken the pins. The top therefore gates these outputs
in a core reset with the divider's reset or its restart flop, both ``core_clk`` flops, and not with the
synchronized core reset, which asserts at once. A ready or valid raised before the assertion stays up
to the divider's last edge, and the AXI4-Lite outputs do not change in the 890 ps before it. Master and
slave both take a handshake offered there. One core cycle after that edge the outputs go low, and they
come back one core cycle after the synchronized release, when the divider's reset releases, two core
cycles before ``cfg_clk`` rises again. The register file holds an access in progress through the
reset, so the access completes exactly once after it, with its own address, data and response, and a
response that the master has not taken is offered until it is. Releases 1.0 to 1.3 clear the handshake
outputs only at the first clock edge of a reset, so there a beat can be taken at that edge, a response
can be seen at the first edge of a cfg reset, and the AXI4-Lite outputs keep their power-up values
until ``cfg_clk`` starts. Release 1.4 keeps a fault at a core reset alone. It takes the AXI4-Lite
outputs low at the assertion and holds the slave's sequence at the divider's last edge, so a waiting
response is withdrawn before its handshake, and a master that uses its 890 ps can take a handshake that
the slave then repeats or loses after the reset (design review, rows H1 and H2).

Minimum lengths
---------------

A reset must hold long enough to clear every clock, pipeline and handshake behind it. The minimum
lengths below round that need up with margin.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - reset
     - must clear
     - need
     - minimum
   * - ``core_rst_n``
     - Core flops one edge after the synchronizer asserts, the divider one edge later, every FIFO read
       side and lane stage two ``port_clk`` edges after assertion (up to 3.84 ns with the phase), and
       from release 1.2 the read side's pointer copy two ``port_clk`` edges after the write side's
       reset (up to 5.3 ns).
     - 5 core cycles
     - 16 ``core_clk`` cycles (14.2 ns)
   * - ``port_rst_n[p]``
     - FIFO read side and ``lane_word`` on the first ``port_clk`` edge, the lane stage on the second,
       FIFO write side on the first ``core_clk`` edge, the skip indication through a two-stage
       synchronizer.
     - 2 edges of each clock
     - 8 ``port_clk`` cycles and 8 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - Register file and AXI4-Lite slave on the first ``cfg_clk`` edge, a schedule access or core
       register read in flight (the sequencer can delay it by one core cycle).
     - 3 ``cfg_clk`` cycles
     - 8 ``cfg_clk`` cycles while ``cfg_clk`` runs

A core reset of 16 cycles contains at least 11 edges of every port clock, so it clears each FIFO read
side as fully as a port reset of minimum length. The divider is stopped during a core reset, so
``cfg_clk`` cycles count only after it restarts. The first ``cfg_clk`` rising edge comes at most 5
core cycles after ``core_rst_n`` rises. When both resets are asserted, ``cfg_rst_n`` must therefore
rise at least 21 core cycles after ``core_rst_n``. In releases 1.0 to 1.4 the divider starts one core
cycle earlier, and 4 and 20 core cycles hold there.


Latency
=======

The slot latency runs from the slot start to the burst's first word in the port FIFO, and its limit is
10 ``core_clk`` cycles. Cycle 1 is the cycle in which ``slot_start`` is high at the pin. It ends at edge
E1, which samples ``slot_start`` into the capture flop, and edge En ends cycle n. The header and the
read-ahead are written into the FIFO's rows during the previous slot (section Data flow), where the port
side cannot see them yet. The header enters the FIFO for the port side at E5, when the published pointer
passes it, so the slot latency is 5 cycles. The outcome is registered a cycle ahead of ``slot_go``
(section Drain and commit), so every burst has the same latency.

.. list-table:: Slot start to the lane pins
   :header-rows: 1
   :widths: 8 60 32

   * - edge
     - event
     - time after E1 (worst)
   * - E1
     - ``slot_start`` in the capture flop
     - 0
   * - E2
     - the sequencer fires, slot message to the VOQ table
     - 0.89 ns
   * - E3
     - ``slot_go`` in the port command register beside the partition, ``busy`` counts raised
     - 1.78 ns
   * - E4
     - ``slot_go`` in the partition's input register, the registered outcome selected
     - 2.67 ns
   * - E5
     - published pointer past the header, then one more word per core cycle
     - 3.56 ns
   * - P1
     - Gray published pointer in the first synchronizer stage, at the first ``port_clk`` edge that
       meets its setup
     - 4.91 ns
   * - P2
     - second synchronizer stage, the read side sees the header
     - 6.19 ns
   * - P3
     - header in the FIFO read register, the partition's ``lane_word``
     - 7.47 ns
   * - P4
     - header in the top's lane register
     - 8.75 ns
   * - pins
     - clock to output of the lane stage, about 0.15 ns
     - 8.9 ns

``slot_start`` reaches the pin up to one core period before E1, so the header is on the lane pins about
9.8 ns after ``slot_start``. The guard of 8 line words lasts 10.24 ns, which leaves about 0.4 ns. A
burst of ``S - G`` words therefore leaves its last word before the next ``slot_start``, ``S`` line
words after its own. The minimum guard is 8 words.

Measured latency
----------------

``make slot-latency`` runs the sustained workload (``test=workload``) with a probe on the write side of
each port's ``bds_async_fifo``. The probe takes the word written with the FIFO's first-word flag as the
header and counts from the edge that samples ``slot_start`` to the edge at which the published pointer
passes that word. It fails above 10 cycles, when a port publishes no header, or when the testbench
fails. On a copy of the RTL with 6 more registers after the ``slot_start`` capture it reports 11 cycles
and fails.

.. list-table:: Slot latency at the port FIFOs, sustained workload, seed 1
   :header-rows: 1
   :widths: 10 12 30 48

   * - port
     - bursts
     - header published
     - header written
   * - 0
     - 19
     - cycle 5
     - 40 to 263 cycles before E1
   * - 1
     - 20
     - cycle 5
     - 40 to 262 cycles before E1
   * - 2
     - 19
     - cycle 5
     - 40 to 215 cycles before E1
   * - 3
     - 19
     - cycle 5
     - 39 to 207 cycles before E1

Seeds 2 to 6, with other ``port_clk`` phases, also give cycle 5 at every port. The testbench checks
the same 77 bursts byte for byte in that run.

The testbench sees only pins, so it reports an upper bound. The port side adds 3 ``port_clk`` periods
(3.84 ns) after the first ``port_clk`` edge that follows E5, and that edge comes up to one period
(1.28 ns) after E5. The testbench reports ``slot_latency_cycles`` as
``ceil((t_pins - t_E1 - 3.84 ns) / 0.8889 ns)``, where ``t_pins`` is the rising edge of the lane clock
that carries the header and ``t_E1`` the ``core_clk`` edge that samples ``slot_start``. The wait for the
first ``port_clk`` edge stays in the figure, so it reads 5 when that edge comes within one core period of
E5 and 6 otherwise, and never less than the cycle in which the header is published. The workload run
prints the worst port's figure, 6 at seeds 1 to 6.

Read-ahead
----------

From the header on the port side reads one word per ``port_clk`` cycle, so the first word that is read
live must be published before the line has taken the header and the read-ahead. The live reads start
at the slot start. The first live word reached the FIFO about 13 core cycles after the header, 7 cycles
of read latency in the top and about 5 inside the partition. With four ports reading one bank group,
15 cycles of read latency in the top were measured. A read-ahead of 8 words gave a deadline of
9 x 1.28 ns = 11.52 ns at the worst ``port_clk`` phase, about 12.96 core cycles, which the first
measurement already missed. With ``PREFETCH_WORDS`` at 16 the deadline is 17 x 1.28 ns = 21.76 ns,
about 24.5 core cycles. The first live word arrives after at most about 21 cycles (15 in the top and 6
in the partition), and the read-ahead fills the whole word buffer. From the first live word on, words
enter the FIFO faster than the line takes them (section Data flow), so the lane side starts a burst
on its header and its marker never drops inside the burst.


Slot spacing
------------

Between two slot starts a port must read the rest of its current burst and then the whole read-ahead
of the next one, and that chain is set by the reads, not by the slot length. After ``slot_go`` the
burst's live reads run at one word per core cycle, and a packet takes one read more than the line
words it fills when its length is just above a multiple of 8 bytes (a 65-byte packet takes nine reads
for 8.1 line words). The last read issues the commit. Measured on the worst cases (four ports reading
one bank group while the host writes it), the next destination's VOQ answer comes 8 cycles after the
commit, its first descriptor 11 to 13 cycles after the answer, the first read 5 cycles later, and the
16 read-ahead words follow at one per cycle. The last of them is packed into the FIFO 13 to 15 cycles
after its read (7 to 9 with the ports on different bank groups). The outcome is registered one cycle
before ``slot_go``.

With a budget of ``B = S - G`` words the worst chain measured took ``B + 41`` core cycles, with packets
of 73 to 82 bytes and four ports on one bank group. A read-ahead is therefore complete at E3 when the
slot start comes at least

``max(64, ceil(S x 1.28 ns / 0.8889 ns), B + 45)`` core cycles

after the previous one, with 4 cycles of margin on the worst measured case. For ``G = 8`` the third
term decides from 28 to 81 words, so those slots need more time than their own length. From 82
words up the slot length itself is enough, because the burst's live reads then wait for the FIFO,
whose last 32 words leave at the line rate while the next read-ahead is being read. Below 28 words the
minimum spacing of 64 cycles is enough. The interface specification, section Slot start, states the
same rule, and the testbench holds the RTL to it at that spacing (section Testbench).

The rule is measured, not proved. It was run at exactly that spacing with every packet length from 64
to 136 bytes and longer ones up to 1,536, slot lengths from 11 to 255 words, the ports on one bank
group and spread (run record verif_prepare_ahead_1).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 22 36 14 14

   * - clock
     - source
     - period
     - uncertainty setup / hold
   * - ``core_clk``
     - port, north edge centre
     - 0.8889 ns
     - 25 / 10 ps
   * - ``cfg_clk``
     - ``core_clk`` divided by two in ``bds_clk_div``
     - 1.7778 ns
     - 50 / 10 ps
   * - ``cfg_clk_out``
     - ``cfg_clk`` through ``bds_clk_fwd``, generated on its port
     - 1.7778 ns
     - 50 / 10 ps
   * - ``port_clk0`` to ``port_clk3``
     - ports, south edge under each partition
     - 1.28 ns
     - 35 / 10 ps
   * - ``port<p>_lane<l>_clk``
     - ``port_clk<p>`` forwarded, generated on its port
     - 1.28 ns
     - 35 / 10 ps

``cfg_clk`` is synchronous to ``core_clk``, with timed single-cycle paths both ways. The port clocks are
asynchronous to ``core_clk`` and to each other. The targets hold at SS, 0.63 V, 100 C with 5% OCV, and
hold is also met at FF.

Clock trees
-----------

The partitions are hardened, so each tree target is split between the top and the partition. A
partition's clock pin is balanced in the top as a sink whose latency is the partition's own insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - target
     - total
     - top
     - partition
   * - ``core_clk`` insertion
     - 595 ps
     - 395 ps to the partition pin, 595 ps to its own sinks
     - 200 ps
   * - ``core_clk`` skew
     - 100 ps
     - 60 ps
     - 40 ps
   * - ``cfg_clk`` insertion
     - 420 ps
     - 420 ps (about 250 ps to the divider, 60 ps divider and mux, 110 ps tree)
     - none
   * - ``port_clk`` insertion
     - 350 ps
     - 230 ps to the partition pin, 350 ps to the lane leaves
     - 120 ps
   * - ``port_clk`` skew
     - 80 ps
     - 50 ps
     - 30 ps

``cfg_clk`` reaches its flops up to 175 ps before ``core_clk`` reaches the core flops. Paths from
``cfg_clk`` to ``core_clk`` flops therefore need about 185 ps of minimum delay. They are few (register
fields, schedule write data and access strobes), and hold repair pads them. Paths the other way gain
that margin for hold and lose it for setup within 889 ps.

The macro inputs need 55 ps of hold after derating. Every macro is clocked about 60 ps ahead of the
registers that drive its inputs, which meets this hold without buffer chains. The
macro clock pins form their own group in the tree, outside the skew target.

The trees are built by the flow's tree builder with SLVT buffers (BUFx4f to BUFx16f), and timing is
repaired after them against the constraints read again, since the port budgets count from the mean
clock arrival. Three edits follow the tree at the top:

- The divider's register is clocked from the root net of ``core_clk``, through a buffer beside it
  since that net's edge is slow far from its driver. Hung on a leaf it put ``cfg_clk`` 468 ps from
  the source and about 210 ps behind the core flops (design review, row D11).
- Each lane's sixteen data registers and marker copy (SLVT) and its forwarding cell hang on a leaf
  buffer of their own, driven from the net above the leaf that the tree gave the first register.
  Every data path is a register and an inverter that drives the pin, stacked in the rows under the
  pin, and the register drives its scan neighbour through a buffer of its own.
- Delay cells go in ahead of the forwarding cell, one at a time, until the data lies in the middle of
  the window at SS. The last is then tried in slower sizes and flavours against one cell fewer. The
  lane cells are then kept from timing repair and fixed in place.
- On the routed top, after the timing repair, each lane's forwarding cell, delay cells and data
  inverters may be swapped between the threshold flavours of their footprint (SLVT, LVT, RVT), which
  share every pin shape and leave the wires as routed, while a swap raises the lane's worst margin at
  SS and FF on extracted wires (the lane trim stage).

In the routed top of run signoff_top_5 the memory clock pins arrive 236 to 256 ps after the source
at SS, before the top's registers (up to 293 ps), and hold into the memories is met at every corner.
Timing is repaired again on the routed top, setup with the slow corner alone and hold with the fast
corner alone. With both corners in one session a divided clock takes the slow latency up to its
divider at the fast corner too, which hid hold misses of paths from ``cfg_clk`` flops at FF.

Crossings
---------

Every crossing between ``core_clk`` and a port clock goes through ``bds_async_fifo`` or ``bds_sync``.
No register field reaches a port clock domain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - constraint and reason
   * - Gray pointers into the other domain's synchronizer (the published pointer into ``port_clk``,
       the read pointer into ``core_clk``)
     - Maximum delay of 0.889 ns, data path only, so that two successive pointer values never reach a
       synchronizer together. No hold check.
   * - FIFO storage (``core_clk``) to the read register (``port_clk``)
     - Maximum delay of 1.28 ns, data path only. The word is read only after its pointer has passed two
       ``port_clk`` edges. No hold check.
   * - raw resets into ``bds_reset_sync`` and ``port_rst_n`` into the core-side ``bds_sync``
     - Maximum delay of one ``core_clk`` period from ``core_rst_n`` and ``port_rst_n``, and of one
       ``cfg_clk`` period from ``cfg_rst_n``, data path only, with no hold check, because the input is
       asynchronous. In ``shift`` the bypass takes the raw resets to the registers across the die and
       the bound is the shift period. The synchronized release is timed as usual.
   * - the FIFO read side's synchronized reset into the lane register and the read pointer (from
       release 1.2)
     - Asserts through the clear arc of the read side's ``bds_reset_sync`` and can only force the
       read side empty, so a late arrival lets one more word through and a partial one clears some of
       its bits. Sign-off's timing does not trace clear arcs, so the project's clear arc check
       (``make idle-clear-arc``, and ``make ahead-clear-arc`` for release 1.3, both run by ``make
       signoff``) times the signed-off partition with them traced, from each reset pin to every lane
       word and read pointer register, against the reset pins' maximum delay of one ``core_clk``
       period (888.9 ps). It fails if a register misses the bound or is not reached. In release 1.2
       the lane word is reached last, 763.3 ps after ``core_rst_n`` and 708.2 ps after ``port_rst_n`` at
       SS (slack +99.4 and +154.5 ps), and 374.1 and 349.2 ps after them at FF.
   * - the core reset's term of the AXI4-Lite handshake outputs (from release 1.4)
     - Setup of two ``core_clk`` periods (one ``cfg_clk`` period) from ``core_clk`` to those outputs,
       hold as usual. From release 1.5 the term is the divider's reset or its restart flop, which
       follows it by one core cycle. It changes only at core edges at which ``cfg_clk`` does not rise:
       it falls a core cycle after the divider's last ``cfg_clk`` edge, and it rises two core cycles
       before ``cfg_clk`` rises again, since the divider starts one core cycle after its reset releases
       (RTL assertion ``axil_core_up_apart_from_cfg_clk``).
       In release 1.4 the term is the synchronized core reset, whose output changes at a clock edge only
       when it releases, two core cycles before ``cfg_clk`` rises (RTL assertion
       ``core_release_before_cfg_clk``).
       The assertion of ``core_rst_n`` reaches ``s_axis_tready``, and that of ``cfg_rst_n`` the
       AXI4-Lite outputs, through the clear arc of its ``bds_reset_sync``, which sign-off's timing does
       not trace. The project's clear arc check (``make handshake-clear-arc``, and ``make
       last-edge-clear-arc`` for release 1.5, both run by ``make signoff``) times them with the arcs
       traced, against one period of the sampling clock less the output delay: 488.9 ps from
       ``core_rst_n`` to ``s_axis_tready`` and 887.8 ps from ``cfg_rst_n`` to the AXI4-Lite outputs. In
       release 1.4 it also bounds ``core_rst_n`` at the AXI4-Lite outputs by 887.8 ps. From release 1.5
       the assertion of ``core_rst_n`` has no path to those outputs but through the divider's reset
       flop, and the check finds none.
   * - ``scan_mode``, ``port_id``
     - Constant in each mode.

Lane window
-----------

The lane registers, marker copies and forwarding cell of a lane hang on one leaf of the
``port_clk<p>`` tree in the top, so common path pessimism removes every delay up to the leaf. The
window of the interface specification, section Lanes, with 35 ps of setup and 10 ps of hold
uncertainty, leaves the data between -30 and +5 ps of its lane clock at the pins. After the leaf the
data path is one register and one inverter that drives the pin (SLVT), about 70 ps at SS, and the
clock path three delay cells and the forwarding cell, about as long. 5% OCV on both takes about 7 ps
from each side of the window, and a bit's rising and falling edges lie about 3 ps apart, which
leaves the routes and the spread between bits about 18 ps. With an output buffer after the inverter
both paths were about 100 ps, and on a lane as routed the setup and hold slacks added up to -2 ps
(run route_top_3, on the layout of signoff_top_3). Each lane bit stands on its pin's slot, with the
register above the inverter and the partition's ``lane_word`` pin above both (section Placement), so
the bits of a lane have alike wires. The lane clock is placed by its delay cells where the setup and
hold margins at SS are equal. The four lanes of a port hang on four leaves of one tree, which keeps
their clocks within the 80 ps tree skew and well inside 120 ps of each other.

In the signed-off top (run signoff_top_5) every lane lies within -26.8 to +0.9 ps of its clock at
SS and -16.3 to -1.6 ps at FF, and the worst lane output has 4.1 ps of setup and 3.2 ps of hold
slack at SS in sign-off.

Inside a partition the lane stage would be timed through its timing model, where a lane's data and
clock arcs share no common path. That is why the lane stage is in the top.

Lane timing exception
---------------------

Each lane's data and marker ports are timed against that lane's forwarded clock, with output delays of
-40 ps (maximum) and +40 ps (minimum) and a multicycle of 0 for setup and -1 for hold. Without the
exception, setup would be checked against the lane clock edge one period after the launch, and hold
against the launching edge itself.

The exception is correct because data and clock leave on the same edge. The lane register and the
forwarding cell hang on one leaf of the same ``port_clk<p>`` tree, and ``port_clk<p>`` edge k both
launches the register and, through the forwarding cell, becomes edge k of the lane clock at the pin.
The lanes are edge-aligned, so the quantity to bound is the offset between a data change and the clock
edge that comes with it, which is what a setup check on edge k (multicycle 0) and a hold check on the
same edge k (multicycle -1 after it) give. The next edge, k+1, carries the next word and is no capture
edge for word k. The receiver places its own sampling point. The testbench samples a port's lanes on
the falling edge of the lane clock, half a period from every data change, and never on the edge that
launched the data.

At placement the clocks are ideal and the forwarded clock has no insertion delay, while the data path
carries the register's clock to output and its route. Every lane output then misses by about 60 to
68 ps (run ci_flow_1). The lane window is judged after the clock tree, on extracted parasitics at SS
and FF.

Port budgets
============

Top I/O
-------

Every top input is captured by a top register before any partition pin, and every top output comes
from a top register, so the top's I/O delays bound only the top's own paths. From release 1.4 the
handshake outputs come from a register gated by the synchronized resets (section Resets). ``core_clk`` I/O delays are
taken against the clock edge at the block's sinks, as the chip balances its tree to the block's
insertion. AXI4-Lite delays are taken against ``cfg_clk_out``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 46

   * - ports
     - clock
     - outside delay
     - inside, less uncertainty
   * - ``s_axis_*``, inputs and outputs
     - ``core_clk``
     - 400 ps
     - 464 ps from the pin to the first register, or from the last register to the pin
   * - ``slot_start``
     - ``core_clk``
     - 490 ps
     - 374 ps to the capture flop
   * - ``s_axil_*``, inputs and outputs
     - ``cfg_clk_out``
     - 890 ps
     - 838 ps
   * - lanes
     - lane clock
     - +40 / -40 ps
     - see section Lane window

Partition pins
--------------

The partition's pins are all registered inside, so each boundary path runs from a register in one
level to a register in the other. One period is shared, 60% to the partition's side (pin to register,
or register to pin, with the partition's clock uncertainty) and 40% to the top's side (clock to output
of the top register and the route to the pin). Both shares are measured between the clock edges at the
flops. When the partition is timed alone with a propagated clock, its pin constraints therefore carry
its own insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - pins
     - clock
     - top's side (pin delay)
     - partition's side, less uncertainty
   * - commands, VOQ answers, responses, ``cfg_port_enable``
     - ``core_clk``
     - 356 ps input delay
     - 508 ps from the pin to the input register
   * - requests, commit, events
     - ``core_clk``
     - 356 ps output delay
     - 508 ps from the output register to the pin
   * - ``lane_word``
     - ``port_clk``
     - 512 ps output delay
     - 733 ps from the read register to the pin
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 10 ns
     - 4 ns
     - 6 ns less uncertainty
   * - ``core_rst_n``, ``port_rst_n``
     - none
     - asynchronous
     - into ``bds_reset_sync``, bounded to one ``core_clk`` period (section Crossings)
   * - ``port_id``, ``scan_mode``, and ``scan_en`` in ``shift``
     - none
     - constant
     -

The minimum input and output delays are 0 ps, so each level meets hold on its own side.


Power and IR drop
=================

The drop limit is 3% of the supply on each rail. It is shared as 2% in the top and 1% in each
partition, because a partition cell sees the top's drop at the partition's supply pins plus the drop
inside the partition. The SRAM models carry no real power figure, so the analyses count 4.0 mW per
``fakeram_256x64``, 2.5 mW per ``fakeram7_256x32`` and 1.0 mW per ``fakeram7_64x28``, 75 mW in all.
Cell activity comes from the sustained workload. SLVT cells are at most 35% of each level's cells.

The kit's timing views of the memories carry placeholder power of their own: a clock pin energy that
gives about 3.0 mW per memory at 1.125 GHz and 0.13 mW of leakage, 66.8 mW for the 21 memories. The
sign-off command adds the estimate above to whatever a memory's Liberty states, so the top's power
analysis reads the memories' typical views without those groups (built by ``make macro-views``), and
each memory counts with its estimate alone. Run signoff_top_4 had counted both, 192.8 mW in all.

.. list-table:: Power of the top on the sustained workload at TT, run signoff_top_5
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - power
     - drawn by the drop analysis at
   * - standard cells of the top (internal 21.9, switching 9.3, leakage 0.1 mW)
     - 30.9 mW
     - each cell's rail pins on M1
   * - memories (16 x 4.0 + 4 x 2.5 + 1.0 mW, estimates)
     - 75.0 mW
     - each memory's M4 supply pins, joined by the memories' M5 straps
   * - partitions (4 x 4.93 mW, each from its own run, signoff_port_7)
     - 19.7 mW
     - each partition's M6 supply pins, where the top's M7 straps cross them
   * - nets driven by the memories' outputs (switching of their loads)
     - 0.4 mW
     - the memories' supply pins
   * - total
     - 126.0 mW
     -

The top's supplies are fed at its M7 strap pins. The worst drop of the top is 0.94% on VDD and 0.92%
on VSS, beside a ``core_clk`` buffer at (77.5, 86.7) um (run signoff_top_5); the partition adds 0.25%
(run signoff_port_7), 1.19% of the 3% in all. With the memories counted twice the worst drop had been
1.93%, at the schedule memory.


Floorplan
=========

The outline is set by die cost. It was planned from estimated cell counts and is now derived from the
first synthesis and placement (run ci_flow_1) and the first global route of the top (run
route_top_1). The partition's core is a square at 62% utilization with every flop counted as a scan
flop. The die is four partitions wide, with three 8 um channels and 18 um at each end, and about twice
as wide as tall, but at least as tall as a partition, a crossbar band of 16 um, two bank macros with
their halos and a stream band of 19 um stacked. The two bands carry the top's horizontal wiring, since
the partitions leave the top no horizontal layer over them. With bands of 6 and 9 um, global routing
overflowed by 9,300 tracks, almost all horizontal in the crossbar band and across the die's centre
(design review, row D12).

The RTL is frozen at commit defa5ec, after the first routed layouts of both levels and their sign-off
runs, with line coverage of 100% and branch coverage of 99.7% at both levels. The outline is frozen with
it: the top's die is 325.51 x 192.78 um and the partition's 66.36 x 66.36 um, with the placement below.
A later change of the RTL or of the outline needs a reason from a report, a review or a failing test.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - planned
     - first synthesis and placement, run ci_flow_1
   * - partition cells
     - 24,000, corrected to 12,000
     - 11,983 after synthesis, 12,913 placed
   * - partition cell area, with scan flops
     - 3,400 um2
     - about 2,560 um2 (2,643 um2 placed)
   * - partition side
     - 74 um
     - core 64.2 um square at 62%, die 66.4 um square, 64.4% placed
   * - top cells
     - 18,000, corrected to 43,000
     - 43,060 after synthesis, 55,655 placed
   * - top cell area
     - 2,550 um2
     - 8,743 um2 placed
   * - top utilization of the area free of macros and partitions
     -
     - 34.5%
   * - die
     - 356 x 178 um
     - 325.73 x 172.80 um, now 325.51 x 192.78 um with the wider bands (run route_top_2)

The partition is off its planned size for the reason given in section Sizes.

The top is about 2.4 times the first plan of 18,000 cells, and its planned size is corrected to the
43,000 cells of its first synthesis (section Sizes). By the synthesis estimate of the units, the main
contributors are the four bank groups (about 3,900 cells each), the stream slave (about 7,000), the
crossbar (about 3,300) and the descriptor store (about 1,800). Placement adds the buffering of the
synchronized reset, the bank write data and the long nets between the clusters. The placed total of
both levels, about 57,000 + 4 x 14,400 = 115,000, is near the 114,000 of the first plan.

The frozen outline is held as a goal on the die area: at most 62,753 um2 for ``kamakura_bds``
(325.51 x 192.78 um) and 4,404 um2 for ``bds_port`` (66.36 x 66.36 um).

.. list-table:: Placement, run ci_flow_1
   :header-rows: 1
   :widths: 30 70

   * - object
     - place
   * - partition p
     - 66.4 x 66.4 um, orientation N, lower left corner at (18.1 + 74.4p, 3) um, in port order from west
       to east along the south edge
   * - channels between partitions
     - 8 um, without rows, so they hold no cells (run route_top_4)
   * - lane stage of port p
     - in the rows under partition p, each bit's inverter under its pin and its register above the
       inverter, with the partition's lane word pin above both; each forwarding cell under its clock
       pin; placed so after the clock tree
   * - crossbar response registers and port command registers
     - the crossbar band above each partition's north edge (69.4 to 85.4 um)
   * - bank cluster g
     - above partition g, macros from 85.4 um, centred over the partition (x = 51.3 + 74.4g um) where
       that keeps clear of the descriptor cluster, and otherwise moved outwards until it does (groups 1
       and 2)
   * - descriptor cluster
     - centred on the die's centre between bank clusters 1 and 2, macros from 85.4 um
   * - schedule macro, VOQ table, sequencer, registers, divider
     - west end, beside the AXI4-Lite and ``slot_start`` pins
   * - stream registers
     - along the north edge above the clusters
   * - other top logic
     - between the clusters and at the east end

A bank cluster is two mirrored pairs, stacked. In each pair the pin edges face a central channel of
14 um that holds the group's staging and first-level mux, so a cluster is about 48 x 86 um
(2 x 16.72 + 14 by 2 x 42 + 2). The descriptor cluster is built the same way with an 8 um channel
(2 x 8.36 + 8 by 86). Bank clusters 1 and 2 keep the halos of both clusters apart. Halos are 1 um on a
channel side and 2 um elsewhere. The macro pins are on one side edge on M4, so macros are placed in N
and MY only.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 16 42 42

   * - edge
     - top
     - partition
   * - north
     - ``core_clk`` at the centre, ``core_rst_n``, ``s_axis_*``
     - ``core_clk``, ``core_rst_n``, ``port_id``, every top-facing signal, ``scan_en``, ``scan_mode``,
       ``scan_in[2:0]``, ``scan_out[2:0]``
   * - west
     - ``cfg_rst_n``, ``cfg_clk_out``, ``s_axil_*``, ``slot_start``
     -
   * - south
     - under partition p, lanes 0 to 3 from west to east, each lane's clock pin in the middle of its
       data and marker pins, ``port_clk<p>`` between lanes 1 and 2, ``port_rst_n[p]``
     - ``lane_word``, ``port_clk``, ``port_rst_n``, ``scan_in[3]``, ``scan_out[3]``, on the slots of
       the top's pins below them (see below)
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     -

A port's south pins stand on 74 slots 0.864 um (18 M5 tracks) apart, centred on the partition's
width, which the partition and the top share: lanes 0 and 1, then ``port_clk<p>`` and
``port_rst_n[p]``, then lanes 2 and 3, from west to east, and in each lane data bits 0 to 7, the lane
clock, data bits 8 to 15 and the marker. The partition's ``lane_word`` bit for lane l, bit b
(``lane_word[16l+b]``) stands on the slot of ``port<p>_lane<l>_data[b]``, its ``port_clk`` and
``port_rst_n`` on those of the top's, the marker bit ``lane_word[64]`` on lane 1's marker slot, and
``scan_in[3]`` and ``scan_out[3]`` on the clock slots of lanes 0 and 2. Each lane bit then runs
straight down from the partition's pin through its register and inverter to the top's pin, and a
lane spans about 15 um. Left to the pin placer as one ordered group, the 72 lane pins of a port
took 7 um at one end of the partition, and the lane cells spread over the rows beside them (design
review, row D15).

The partitions route on M1 to M6 with their supply pins on M6. The top routes on M1 to M7, and its M7
straps cross the partitions and join their M6 grid. The top's M5 and M6 straps stop 0.5 um short of
the partitions.

The channels between partitions have no rows, because a cell there reaches the rest of the top only
up through the channel's mouth, and the top is placed at a target density of 45%, well above its
average of 27% of the free rows. Both spread the crossbar band over partitions 1 and 2, the only
horizontal path below the memories for the read data that crosses the die's centre (512 wires from
groups 0 and 1 to ports 2 and 3 and back). Global routing still ends with 780 tracks over the adjusted
capacity there, and detailed routing with no violation (run route_top_4).


Scan and modes
==============

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 100 MHz, ``scan_mode`` bypasses
the divider so the ``cfg_clk`` flops shift on ``core_clk``, the reset synchronizers pass their pin
reset, and the clock gates pass on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - chains
     - clock
     - contents
   * - ``scan_in[4p]`` to ``scan_in[4p+2]``
     - ``core_clk``
     - the core flops of partition p
   * - ``scan_in[4p+3]``
     - ``port_clk<p>``
     - the port flops of partition p, then port p's lane registers in the top
   * - ``scan_in[16]`` to ``scan_in[19]``
     - ``core_clk``
     - the top's own core and ``cfg_clk`` flops

A partition has four chains and the top has 20. Synchronizers and reset synchronizers stay off the
chains, so no chain ends on a synchronizer's first stage. So does the divider's register, which drives
``cfg_clk`` and is bypassed in ``shift``. It is clocked from the root of the ``core_clk`` tree, and as a
scan flop its output would reach the next flop's scan input about 140 ps before that flop's clock.
From release 1.5 the divider's restart flop, added by an ECO on the routed top, stays off the chains
too, and it and the run term in front of the divider's register are tested only through the function of
the divider. Every other flop has a synchronous reset so that it can become a scan flop. The flow swaps and stitches
the chains by location, and ``scan_out`` is tied low in the RTL. The partition's chains hold 1,556,
1,555, 1,555 and 77 flops. The top's chains 16 to 19 hold 2,779 to 2,780 flops each, and chain 4p+3 continues
through port p's 68 lane registers. Each chain ends in a buffer beside its ``scan_out`` pin. A shift
simulation flushes every chain.


Verification
============

Testbench
---------

The self-checking top-level testbench drives the stream, the schedule, the registers, the slot starts
and the resets, and sees only the block's pins. Its reference model, a SystemVerilog package used as
the scoreboard, predicts every burst byte for byte, every credit, every counter and every register
read, from this specification and the interface specification.

Every run checks that:

- the marker of a burst stays high from its header to its trailer, and data is zero while it is low,
- the last word of every burst leaves the lane pins before the next ``slot_start``, wherever that
  comes at least the entry's slot length later,
- every burst matches the reference model, fills its capacity unless it ends at a packet boundary
  behind the latched tail, and holds no packet accepted after its slot start,
- every credit is returned within the time given in the interface specification, section Credits, and
  no credit pulse returns nothing,
- no port accepts a transfer while the logic behind it is in reset, and no lane carries a burst while
  its port is in reset or in the 4 port clock cycles after it,
- each lane's data and marker change only at a rising edge of that lane's own clock, and the four lane
  clocks of a port rise within 120 ps of each other,
- every AXI4-Lite ready is high only while its request is valid, for one cycle, never while a
  transaction waits for its response, with awready equal to wready, and never for a read and a write
  together.
- from release 1.2, after every core reset alone each lane carries the words that the specification
  allows (section Resets): at the first ``port_clk`` edge the burst's next word, at the second a word
  whose bits are a subset of the next one, and from the third nothing but the header of a burst that
  starts after the reset, with each cut burst counted as lost by the scoreboard.
- from release 1.3, every slot start that comes on time (section Latency, Slot spacing, with the worst
  slot length and GUARD that the sequencer may have used) gives a burst on every port whose
  destination has data queued, unless the port is disabled, in reset or near a reset, its budget is
  below 3 words, it lost a conflict, its VOQ is empty, or another port's burst of the same destination
  or its own burst of an earlier early slot is still ending. Each run prints how many port slots were
  checked so and how many were excused.

The RTL carries its own assertions, among them exactly one commit per slot command, ``busy`` lowered
only by its own port's commit, no word read of a ring word that is still staged, no FIFO write during a
rewind and no credit released over one still waiting for its reads. At every bank way they check the
round robin order and that a read at the head of its queue is granted within 5 cycles (interface
specification, section Concurrent requests). In the top they check that no partition sends a request
or a commit from the second edge of a core reset on. Each assertion is enabled once its domain's reset
has been applied for 4 cycles, because a random power-up state can look like a reset of up to two
cycles.

The sign-off command's mutant runs take the mutated level without its assertions, so an assertion
catches a mutant there only from a level that is not mutated. The top's reset assertion does so for
the partition's mutants. The round robin assertions cannot do so for the top's own mutants, and
``make assertion-faults`` shows them failing on a copy of the RTL with a way's pointer held.

The run list is that of the design's bench configuration. The latency figure that the workload run
prints is the upper bound from the pins, and the latency at the port FIFOs is measured by
``make slot-latency`` (section Latency).

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``test=workload``
     - The sustained workload: 16 destinations rotated over the four ports, slots of 200 line words
       (288 core cycles), a guard of 8 words, 64-byte packets, every VOQ kept full, random
       ``port_clk`` phases. No slot may be skipped and every burst must fill its budget. It prints
       ``FIGURE line_gbps`` (payload rate over whole slots, 190 when every burst fills its budget, at
       least 189.9) and ``FIGURE slot_latency_cycles`` (the bound from the pins, worst over all
       bursts, at most 10).
   * - ``test=credits``
     - A ring filled with 64-byte packets gives a full burst. Ten 1,500-byte packets to one
       destination among round-robin traffic, first with that destination absent from the schedule,
       then scheduled. No stream stall while the host keeps to its credits, no loss.
   * - ``test=sizes``
     - Packets of 63 and 1,537 bytes and packets with a wrong length prefix are dropped, counted and
       credited. 64- and 65-byte packets fill a burst. Long packets are split over short bursts, with a
       wrong prefix among them.
   * - ``test=samegroup``
     - Entries {0, 4, 8, 12} and {4, 8, 12, 0} with 64-byte packets in every VOQ, then packets of mixed
       lengths appended during the drains, and the same two phases on bank group 1 (entries
       {1, 5, 9, 13} and {5, 9, 13, 1}). No refill stall, bytes compared. The four ports read one
       group at once, so their reads contend at every way.
   * - ``test=portreset``
     - A port reset held across a slot, each port's reset released one cycle before ``slot_start``,
       resets of minimum length during bursts and swept across the transfers of bursts into the port
       clock domains.
   * - ``test=resets``
     - From a random start state: each reset alone and all together at minimum length in mid-traffic
       and in each cycle of a transfer between clocks, with an access in the first cycle after each
       reset ends. The core reset is asserted in each phase of ``cfg_clk`` during an AXI4-Lite write,
       and the register reset across schedule writes and counter reads.
   * - ``test=coreidle``
     - Release 1.2, from release 1.3 in a run of its own from a random start state: 33 trials of the driver's stop followed by a core reset alone
       of minimum length, each with a burst length per port that leaves every port's FIFO read pointer at
       each of the 32 rows across the trials, counted from the pins. No lane word from the assertion
       until the next trial's header, and a stream beat and a register read in the first cycle after
       the reset.
   * - ``test=corecut``
     - Release 1.2, from release 1.3 in a run of its own from a random start state: 40 core resets alone of minimum length in traffic with 60-word slots, 24 stepped by
       core cycles and quarter port cycles across the transfer of a header into the port clock domains
       and 16 across payload words. Every cut burst is counted as lost, and traffic resumes after each
       reset.
   * - ``test=seqcases``
     - Release 1.2, after ``test=portreset,seqstop``: the driver's poll with one port's clock stopped in a
       burst (its pending bit stays 1 for the 1 us bound, the driver's port reset ends the poll, the
       other ports finish whole, and the port sends again once its clock returns and its reset is
       released), and a read lost to a register reset in four places: just after its address
       handshake, at the falling edge after it, just before its response and during a schedule read.
       No response comes for the lost read, and the next poll ends with the reset values.
   * - ``test=seqscan``
     - Release 1.2, first in its run from a random start state: 2,800 cycles of shift mode at 100 MHz
       with random scan inputs and every reset released, then a core reset and a register reset, the
       register reset released 20 core cycles after the core reset (21 from release 1.5). Every register and SEQ_STATE read
       their reset values, no lane word is sent during the resets, and a run then sends bursts on every
       port. The RTL has no scan chains (they are stitched in the layout), so the state that a shift
       leaves is stood in for by the random start; the shift simulations of the netlists flush the
       chains themselves.
   * - ``test=guard``
     - GUARD written above an entry's slot length during traffic, and schedule, GUARD and WINDOW writes
       around slot starts.
   * - ``test=conflict``
     - One destination on two and on three ports of an entry, conflicts next to busy destinations.
       Then destination 5 alternates between ports 0 and 1 in slots of 100 words, each slot of port 1
       starting 70 to 130 cycles after that of port 0, so that its VOQ answer comes after, just before
       and well before its slot start. Port 1 may skip, but no burst runs dry and no slot has a
       second burst (design review, row D10).
   * - ``test=latetail``
     - Packets completed in the cycles around the VOQ answer and the slot start. One port draining a
       destination in every slot, so that each answer waits for its own commit.
   * - ``test=counters``
     - Skips and drops forced in both ``cfg_clk`` phases, counter reads against increments and STATUS
       clears against new events.
   * - ``test=registers``
     - Reset values, access types, ``wstrb``, unmapped addresses, reads and writes pending together,
       responses held unchanged while ``s_axil_bready`` or ``s_axil_rready`` comes 4 cycles late, port
       enables and run cleared during traffic.
   * - ``test=random``
     - Random schedules, packet sizes, slot lengths and port resets.
   * - ``test=remnants``
     - Release 1.3, at the on-time spacing: every burst begins with a packet remnant of 1 to 8 bytes,
       with 65- to 72-byte packets and the four ports reading one bank group at 60 words while the
       host writes that group, at 68 words on one group and spread over the groups, and a short
       remnant followed by 1,536-byte packets at 40 and 72 words. SKIP_COUNT stays 0 on every port.
   * - ``test=remnantsizes``
     - Release 1.3: slots of 11, 26, 40 and 60 words, the four ports in one entry and on one bank
       group, each remnant length from 1 to 8 bytes on every port, bursts that lie inside one packet
       and split it again at their last word (the carry of a carry), remnants followed by 64-byte
       packets, and runs of 64-byte packets in 11-word slots. SKIP_COUNT stays 0.
   * - ``test=spacing``
     - Release 1.3: a random window of 3 to 8 entries at the on-time spacing, GUARD 8 or 9 to 40, slot
       lengths from GUARD + 3 to 255, packets of 64, 64 to 72, 65 to 72, 64 to 96, 64 to 200 or 64 to
       1,536 bytes, destinations grouped by bank group or mixed. SKIP_COUNT stays 0.
   * - ``test=powerup``
     - Release 1.4, first in its run from a random start state: every reset asserted at once, the core
       reset released after 20 core cycles and the register reset 20 core cycles later (21 from release
       1.5). The AXI4-Lite
       ready and valid outputs are 0 at the assertion and at every edge of the register reset, and
       ``s_axis_tready`` through the core reset; a read at once after the release.
   * - ``test=handshakes``
     - Release 1.4: a core reset at eight offsets before a ``core_clk`` edge with a beat offered there,
       a register reset 400 ps after the edge that raises ``s_axil_bvalid`` and then
       ``s_axil_rvalid``, and a core reset after the ``core_clk`` edge that follows the rise of a ready,
       so that the divider's last edge falls in the reset, for a read and for a write. In 1.4 every
       handshake output is 0 at every edge of the reset behind it. From release 1.5 the handshake offered
       at the divider's last edge is taken there and the response comes after the reset, while the
       outputs stay 0 at every edge of a register reset. The master sees exactly one address and data
       handshake and one response for the access in progress, and an access follows each reset.
   * - ``test=portstop``
     - Release 1.4: four entries of 200 to 255 words, port p's clock stopped for 6,000 core cycles in a
       burst with run at 1, then the driver's stop, the port reset and the restart, with the RTL
       assertions on; every port sends again.
   * - ``test=lastedge``
     - Release 1.5: a read and a write response waiting for their ready, with a master that takes the
       pins at its edge, and a core reset 366 ps after the core edge that follows the master's first
       sight of the response. The response is still shown at the divider's last edge and is taken
       once, there or after the reset.
   * - ``test=earlymaster``
     - Release 1.5: a master that takes the pins 889 ps before its edge and drives other values on the
       lines after each handshake, for a read address, a write address and data, and a read and a
       write response, with the core reset 30 to 1,730 ps before the handshake edge in 100 ps steps.
       One handshake of each kind, the right read data, GUARD written once and no response for an
       access not handed over. In every run of 1.5 no ready or valid output changes in the 890 ps
       before a ``cfg_clk_out`` edge outside a register reset, a response shown and not taken is shown
       at the next edge, and the outputs are 0 from a core cycle after the divider's last edge until
       ``core_rst_n`` rises.

Protocol models
---------------

Two Murphi models check the drain and commit protocol between the partitions and the VOQ table, with
two ports, two destinations, a ring of 4 words and 2 descriptors per destination. The message model
(``slot_messages``) covers the sequencer, conflicts, ``busy`` and its owner, the latched tail, the
skip on a late VOQ answer, the drain with refill and carry split, the commit and the credits. The
cycle model (``drain_pipeline``) covers the register stages from ``slot_start`` to the commit, the
slot outcome registered a cycle before ``slot_go``, the skip on a late answer or an incomplete
read-ahead, the word request queue with stalls at the way, and the credit register. In both a skip
drops the answer or the read-ahead word that is still due when it arrives. Both check ownership,
that every payload word is sent once and in order, the accounting of freed words and descriptors,
that no unit gets a message it does not expect, and deadlock. A cover for each kind of skip makes a
run fail if that skip is never reached.

The models leave out port resets, drops, sequence numbers, the CRC, the event counters, descriptor
read latency, the write staging, more than 2 descriptors per destination and a read-ahead of more
than one word. The cycle model sends packets to one destination only, with budgets of 2 payload
words and read stalls of at most 2 cycles. In both models a slot starts only once every command of
the previous slot has committed, so a slot start during a burst, the ``busy`` counts and the spare
commit register are outside them. Both models commit after the last response, while the RTL commits
when the last read has been issued and holds the credit behind the read fence (section Credits).
The fence rests on the bench and on the RTL's assertions. The line side is outside the models as
well. They show that a skip on an incomplete read-ahead keeps the protocol intact, not that a burst
started on fewer words would run dry.

The models forced these rules, each shown by a counterexample when its fault switch is set:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - counterexample
     - rule
     - bench run
   * - ``LOSER_CLEARS_BUSY``
     - Only the commit of a port that holds the destination busy, with enable 1, lowers ``busy``.
       A conflict loser commits with enable 0.
     - ``test=conflict``
   * - ``LIVE_TAIL``
     - A burst uses descriptors up to the latched tail only.
     - ``test=latetail``
   * - ``BUSY_BYPASS``
     - A VOQ query is answered from registered state, so a commit applied in one cycle is seen by a
       query in the next.
     - ``test=latetail`` (each answer after its own commit)
   * - ``COMMIT_AT_ISSUE``
     - No freed ring word is returned to the host while a read of it can still be served. The RTL
       keeps the rule with the read fence.
     - ``test=samegroup`` (reads stall at a way while rings are refilled)
   * - ``WAIT_FOR_ANSWER``
     - A port never waits at its slot start for a query that is still unanswered, because the count
       that this slot start raised for the port blocks the answer. The port skips the slot.
     - none yet (design review, row D9)

The models also took a rule that the RTL follows. ``slot_go`` and a next command can reach a port in
the same cycle, and the port makes the old next command current first. As in section Slot protocol,
Special cases, a port whose VOQ answer has not arrived at ``slot_go`` skips the slot, and the cycle
model also skips a burst whose read-ahead is not complete at ``slot_go`` (design review, row D10).

Other checks
------------

The flow checks the placed partition and top in both modes (constraints that match nothing,
unconstrained endpoints, macro placement, supplies, the SLVT share), the equivalence of the placed
partition with the RTL and the floorplan of both levels. Around the sign-off command, ``make signoff``
runs the project's own checks, most of them on each level's final netlist and extracted parasitics, one
corner a session:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - what it holds to its target
   * - lane table
     - the earliest and latest arrival of every data and marker bit of each lane against its lane
       clock's rising edge at the pins, at SS and FF, within 40 ps, and the lane clocks of each port
       within 120 ps of each other
   * - clock figures
     - insertion and skew of ``core_clk`` through the partitions, of ``cfg_clk`` and of each
       ``port_clk`` at SS and FF, without derates, against section Clock trees; memory clock pins apart
   * - cell mix
     - the SLVT share of each level's cells, at most 35%
   * - flat timing
     - both levels' netlists linked flat, each partition instance with its own parasitics, both modes
       at SS and FF, with hold inside the partitions reported apart
   * - shift simulations
     - every chain of the placed partition (4) and of the placed top (20) flushed in ``shift``
   * - four-state check
     - every control output known after each reset at its minimum length, with all clocks running
   * - slot latency
     - the header of every burst of the sustained workload published in its port FIFO within 10 core
       cycles of the slot start, at every port (section Latency)
   * - assertion faults
     - the round robin order assertion firing in ``test=samegroup`` with way 0's pointer held, and the
       core reset assertion in ``test=resets`` with a descriptor request let out during a core reset

Each of them exits non-zero on a miss and is seen to fail on a faulty input.


ECOs
====

A change to the released block is made as an ECO on its routed database. The frozen RTL and layout
scripts stay as they are, so ``make`` still rebuilds the released database. The RTL and testbench
changes are patches in ``eco/``, which the build applies to a copy of the sources (``build/eco/src``
for release 1.1, ``build/eco/src_reset_idle`` for release 1.2, which takes the 1.1 patches first,
``build/eco/src_prepare_ahead`` for release 1.3, which takes both, and ``build/eco/src_handshake_reset``
for release 1.4, which takes all three and patches the function mode's constraints too). The
ECO is a layout script that starts from the released level after routing and before fill. It adds and
connects cells, places them in free sites, routes only the nets that it changed, and then the level
is filled, reported and streamed as any layout is. Each ECO has a sign-off configuration of its own
with the level's locked limits and a frozen start. The partition of release 1.3 is the exception: its
change could not be made in the released netlist's free sites, so it is laid out anew within the
released boundary (section Packet preparation).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - release
     - partition
     - top
   * - 1.0
     - as built by the flow
     - as built by the flow
   * - 1.1
     - 1.0
     - SEQ_STATE ECO on the 1.0 top, 1.0 partition views
   * - 1.2
     - reset idle ECO on the 1.0 partition
     - the 1.1 top layout unchanged, with the 1.2 partition's views and GDS
   * - 1.3
     - laid out anew from the patched RTL, in the 1.2 outline and pins
     - the 1.2 top layout unchanged, with the 1.3 partition's views and GDS
   * - 1.4
     - 1.3
     - handshake ECO on the routed 1.1 top, which 1.2 and 1.3 keep, with the 1.3 partition's views

SEQ_STATE (release 1.1)
-----------------------

Release 1.1 adds the read-only register SEQ_STATE (interface specification, section SEQ_STATE) to the
released top. The patched RTL adds two functions of existing registers and reads them through the
counters' read mux at word address 0x006, which read 0 before:

- ``seq_stopped`` (bit 0) is ``!run_q && !slot_valid`` in ``bds_slot_seq``,
- ``port_pending[p]`` (bits 4 to 7) is the OR of the 2-bit ``busy`` counts ``owned[d][p]`` over the
  16 destinations in ``bds_voq_table``.

No register is added, and synthesis of the patched RTL gives the same 11,404 registers under the same
names. The next state of ``read_data`` bits 0 and 4 to 7 changes only for address 0x006, so it can be
written as the released next state ORed with a new term:

``read_data[b] next = released next | (cfg_phase & divider_rst_n & address == 0x006 & field bit)``

Every other register keeps its next state. The ECO therefore keeps each released cone and puts one
AO21 in front of the register's D pin, with the released cone on its OR input. The new cells come from
that equation and the polarity of the kit's scan flops, which have an inverted output (QN) only:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - function
     - cells
     - from
   * - ``port_pending[p]``, one tree a port
     - 4 x 11
     - the QN of the 32 count bits of port p into eight AND4, two AND4 and a NAND2, which gives the OR
       of the true counts
   * - ``seq_stopped``
     - 2
     - a BUFx2 beside ``slot_valid``, whose copy crosses the die, and an AND2 of the two QN outputs
       beside ``run_q``
   * - ``address == 0x006``, ``cfg_phase`` and ``divider_rst_n``
     - 5
     - two AND4 of the QN of the eight address bits that are 0, a NOR2 of the QN of bits 1 and 2, a
       NOR2 of the QN of the phase and divider reset registers, and an AND4 of the four
   * - the five register inputs
     - 5
     - AO21 (select AND field bit, OR released next state) beside each register

That is 56 gates. The VOQ table lies at the east end of the top (x = 232 to 246 um) and the register
file at the west end (x = 2 to 12 um), so five of the new nets are about 230 um long. The estimate of
the change was 80 cells, 56 gates and some 24 repeaters, and its sign-off goal allows 1.5 times that,
120 cells. The repeaters are inserted by the resizer on the new nets alone: every start cell and start
net is marked untouchable for that step and given its old mark back afterwards. The new cells are then
legalized with every start cell locked, so no placed cell moves, and only the nets of new cells lose
their wires and are routed again.

Sign-off holds the ECO layout to its start (the released database before fill, written as DEF) for
ports, pin shapes, pin order, outline, placement and the clock tree, and proves the ECO netlist equal
to the patched RTL synthesized again. The lanes are held to the released ones by the project's own
comparison: every lane cell in place with its master, every wire of a net on a lane cell or lane port
unchanged, and the lane table within 0.5 ps of the released one at SS and FF. The figures are in the
run record of the ECO.

Reset idle (release 1.2)
------------------------

Release 1.2 removes the old FIFO row that a core reset alone sent on the lanes (section Resets, and
the design review, row E1). The patched RTL changes two things in ``bds_async_fifo``:

- the read side's synchronizer of the published pointer has no reset instead of
  ``core_rst_n & port_rst_n``,
- ``rd_empty`` is ``!rd_rst_n || (rd_gray == pub_gray_sync)``, so the read side reports empty while its
  synchronized reset is asserted.

No register is added. Synthesis folds ``rd_empty`` into the read pointer's logic, where the reset
already dominates, and into the lane register's load, where it appears as a second reset term. The
next state of the 65 ``lane_word`` registers becomes

``lane_word next = (port_reset_n & fifo_rd_reset_n) ? released next without reset : 0``

and every other register keeps its next state. In the released netlist the lane registers' reset
term is one tree, headed by the inverter of the synchronized port reset, which also feeds the core
side's synchronizer of the port reset (``u_port_up_sync``). The ECO therefore adds one NAND2 of the
two synchronized resets beside the tree's head, moves every load of the head's output to it, and
gives the inverter in front of ``u_port_up_sync`` the head's output back, so that the core side still
sees the port reset alone. The twelve reset pins of the pointer synchronizer leave the net of
``core_rst_n & port_rst_n`` for the tie cells that already hold each flop's set pin high, which adds
no cell. The estimate of the change is two
cells, the NAND2 and at most one repeater, and its sign-off goal allows three. The clock trees, the
lane registers' clock and output pins and their wires to the partition's pins are not touched.

The partition ECO starts from the 1.0 partition after detailed routing and before fill. Its sign-off
holds the ECO layout to that start for ports, pin shapes, pin order, outline, placement and the clock
tree, and proves its netlist equal to the patched RTL synthesized again. The top of release 1.2 is the
1.1 top layout with the ECO partition's abstract, timing views and GDS: its own netlist, placement,
wires and clock tree are those of 1.1, and sign-off holds them so. The figures are in the run record
of the ECO.


Packet preparation (release 1.3)
--------------------------------

Release 1.3 removes the skip of an on-time slot whose burst begins with a short packet remnant
(section Slot protocol, Prefetch, and the design review, row D23). The patched RTL changes only
``bds_drain``: the six-state preparation of one packet at a time becomes the four-stage pipeline of
section Prefetch, and the registers of the old sum and last states (``end_byte``, ``last_word``,
``last_bytes``, ``last_packet`` and the state) give way to the pipeline's valid bits and the fields
that travel with each packet (``fit_addr``, ``fit_words``, ``fit_first``, ``fit_tail``, ``size_first``,
``size_tail``, ``load_first``). The end of the fitted part and the next packet's byte counts are
computed in the put stage from the fit stage's registers. The patched partition synthesizes to 12,125
cells with 4,776 registers, against 12,021 and 4,777 for release 1.2; 26 registers are new and 27 are
gone.

The change is not an ECO on the routed partition. No tool here derives a functional patch of the
released netlist, and the partition synthesized again differs from the released one in the fan-in
cone of 3,646 of its 4,776 registers (7,136 gates), because the pop of the descriptor queue and the
stop of the descriptor requests now come from the pipeline and synthesis maps the neighbouring logic
anew. That is far more than the free sites near the drain hold. The partition of release 1.3 is
therefore placed, clocked and routed again by the flow of release 1.0, in the die and rows of the
released partition and with every pin where the released partition has it (the north pins from the
released pin placement, the south pins on their lane slots). Its sign-off holds its ports, pin
shapes, pin order and outline to the 1.2 partition. The top of release 1.3 is the 1.2 top layout with
the new partition's abstract, timing views and GDS: its own netlist, placement, wires and clock tree
are those of 1.2, and sign-off holds them so. The lane stage sits in the top, so the lane table is
measured again on the 1.3 top and held to the window at SS and FF. The figures are in the run record
of the change.

Handshake outputs in reset (release 1.4)
----------------------------------------

Release 1.4 holds the stream's and the register file's handshake outputs low from the assertion of
each reset behind them (section Resets). The patched RTL changes the top alone. Each of
``s_axis_tready``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid`` becomes its register ANDed with the synchronized resets, and the register file's
sequence (its state, the five handshake registers and the schedule request) keeps its value while the
synchronized core reset is asserted. The partition is that of 1.3, and the RTL assertion of a commit for
every slot command now ages an open command only in core cycles that see an edge of its port's clock,
so it holds with a port clock stopped for any length. Neither assertion change adds a cell.

The ECO starts from the routed top of release 1.1, which releases 1.2 and 1.3 keep as it is, before
fill. In the netlist every output gets an AND2 between its driver and its output buffer, with the
reset taken from the copy of the synchronized reset nearest to it, and each held register gets an
AO22 in front of its D pin that selects its own output, through a new inverter, while the core reset
is asserted and the cfg reset is not:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - function
   * - 6 AND2
     - ``s_axis_tready`` = old & ``core_rst_sync_n``; each AXI4-Lite handshake output = old &
       (``cfg_rst_sync_n`` & ``core_rst_sync_n``)
   * - AND2, 2 inverters, AND2
     - ``cfg_rst_sync_n`` & ``core_rst_sync_n``; hold = !``core_rst_sync_n`` & ``cfg_rst_sync_n`` and its
       inverse
   * - 10 inverters, 10 AO22
     - D = hold ? Q : old D at ``u_regs.state[3:0]``, the five handshake registers and ``sched_req``

No register is added and no placed cell moves. Only the nets of the 30 new cells are routed again, and
the top is then filled, reported and streamed with the 1.3 partition's views and GDS. Sign-off holds
the ports, pins, pin order, outline, placement and clock tree to the start. The function mode's
constraints gain the setup exception of the synchronized core reset into the AXI4-Lite outputs
(section Crossings). The figures are in the run record of the change. Release 1.5 removes the hold of
the sequence and takes the AXI4-Lite outputs' core reset term from the divider (section AXI4-Lite
outputs at the divider's last edge).



AXI4-Lite outputs at the divider's last edge (release 1.5)
----------------------------------------------------------

Release 1.5 keeps the AXI4-Lite handshake outputs up to the divider's last ``cfg_clk`` edge after a
core reset asserts (section Resets). The patched RTL changes the top alone. The divider gets a restart
flop, which follows the divider's reset by one core cycle, and the divider and its phase copy leave
reset only when both are high, so ``cfg_clk`` starts one core cycle later than before. The core reset's
term of the AXI4-Lite gating is the divider's reset or the restart flop, in place of the synchronized
core reset. The register file's sequence no longer holds in a core reset. ``s_axis_tready`` and the
cfg reset's term are unchanged.

The ECO starts from the routed top of release 1.4 before fill. The divider's reset flop has only QN, so
its true value comes from a new inverter:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cells
     - function
   * - restart flop (DFFHQNx1), inverter
     - ``restart`` <= ``divider_rst_n``, off the scan chains like the divider's register
   * - NOR2
     - ``divider_rst_n`` & ``restart``, into the AND2 in front of ``divided`` and of ``phase`` in place of
       ``divider_rst_n``
   * - NAND2
     - ``divider_rst_n`` | ``restart``, into the AND2 of 1.4 that gates the five AXI4-Lite outputs
   * - 23 cells removed
     - the ten AO22 and ten inverters that held the sequence, the two gates of the hold term and the
       inverter of the synchronized core reset

No other cell moves or goes. Only the nets whose pins changed are routed again, and the top is then
filled, reported and streamed with the 1.3 partition's views and GDS. Sign-off holds the ports, pins,
pin order, outline, placement and clock tree to the start, with the removed cells and the new flop
named. The setup exception of the core reset's term into the AXI4-Lite outputs is kept, with the new
term behind it (section Crossings). The figures are in the run record of the change.
