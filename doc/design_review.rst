==========================
Kamakura-BDS design review
==========================

The plan was reviewed twice, and it was changed for every fault below. Each fault
was shown with a concrete failing case. R1 to R13 come from the first design review of the plan, and
S1 to S5 from the second. The bench runs are listed in the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In the sustained workload the first payload word reached the FIFO at core cycle 11 and the pins
       after the 10.24 ns guard, so the trailer ran into the next slot or every second slot was
       skipped (about 95 Gb/s instead of 190).
     - serious
     - The next burst's first 8 payload words are prefetched, the header enters the FIFO at cycle 4,
       the FIFO read register is the partition's lane output and the top's lane register drives the
       pins. The header reaches the pins in about 9 ns. The minimum guard is 8 words.
     - ``test=workload`` with random ``port_clk`` phases (``line_gbps``, ``slot_latency_cycles``, no
       skip, every last word before the next ``slot_start``)
   * - R2
     - Back-to-back 1,500-byte packets to one destination did not fit its 2 KB ring, so
       ``s_axis_tready`` fell mid-packet and held the whole stream until that destination's next slot,
       or for ever if it was not scheduled.
     - serious
     - Ring room is reported to the host, now as credits (S1), and the host starts a packet only
       within them.
     - ``test=credits``
   * - R3
     - Word-aligned packets below about 40 bytes gave the drain fewer bytes per read than the line
       takes, so the marker dropped inside a burst.
     - serious
     - Packets are 64 to 1,536 bytes, and the stream drops and counts the others. The worst case
       (65 bytes in nine words) gives 7.2 bytes per read.
     - ``test=sizes``
   * - R4
     - With entry {0, 4, 8, 12} all four descriptor rings were in one single-port macro, so refills ran
       at a quarter per cycle per port and small-packet bursts ran the FIFO empty.
     - serious
     - Descriptor entry i of destination d is in macro ``i mod 4``. Refills go before prefetch reads,
       and these before DMA writes.
     - ``test=samegroup``
   * - R5
     - With the lane stage in the partition, the top timed a lane through the partition's model with
       no common path between data and clock, and 5% OCV on two arcs of about 300 ps took 30 ps of a
       35 ps window.
     - serious
     - The lane stage moves to the top, each lane on one leaf of its ``port_clk`` tree, with about
       100 ps of matched path after the leaf, which leaves about 15 ps.
     - one placed lane timed at SS and FF at the floorplan stage, then the lane table of all 16 lanes
       at SS and FF from extracted parasitics
   * - R6
     - With entry {0, 4, 8, 12} and continuous reads, a packet appended during a drain got its
       descriptor while its words were still staged, because reads always won the way, and the burst
       carried stale ring bytes under a valid CRC.
     - serious
     - The tail advances only after the packet's last word has left the staging. A staged word that has
       waited 8 cycles takes its way ahead of reads.
     - ``test=samegroup`` with byte comparison, and the assertion that no read hits a staged word
   * - R7
     - A port reset held across a slot that gave the port destination 7 left ``busy`` of 7 set for
       ever, so the next port waited, the ring filled and the stream stopped.
     - serious
     - Every slot command gets exactly one commit. Skips, empty VOQs, ports in reset, short budgets
       and conflict losers commit null.
     - ``test=portreset``, and the assertion of one commit per slot command
   * - R8
     - ``core_rst_n`` asserted asynchronously into the divider could cut a ``cfg_clk`` pulse short while
       the registers and the AXI4-Lite master stayed out of reset.
     - minor
     - The divider's reset passes through one more ``core_clk`` flop, so it asserts and releases
       synchronously.
     - timing, which shows the divider reset as a timed path, and ``test=resets``, which asserts the
       core reset in each ``cfg_clk`` phase during a write
   * - R9
     - A guard of 8 with an entry's slot length of 6 gave an 8-bit budget of 254 words, a burst far past
       its slot.
     - minor
     - The budget has a sign bit. Below 3 words the port sends nothing, sets STATUS.short and commits
       null.
     - ``test=guard``
   * - R10
     - ``s_axis_tready`` depending on the presented ``tdest`` left 64 ps for a 16-way select at SS.
     - minor
     - ``s_axis_tready`` is registered behind a two-entry skid buffer.
     - timing check that the synthesized top has no path from an ``s_axis_t*`` input to
       ``s_axis_tready``
   * - R11
     - Counters on ``cfg_clk`` sampled one-cycle ``core_clk`` events on every second edge and missed
       half of them.
     - minor
     - Event counters stay on ``core_clk`` and are read over the timed path.
     - ``test=counters``
   * - R12
     - A die 170 um tall left 10 um for the lane, crossbar and stream rows and the halos, and the
       cluster channel was 12 um against about 9.6 um of cells at 62%.
     - minor
     - The channel is 14 um, halos are 1 um on a channel side and 2 um elsewhere, and the die is about
       356 x 178 um, derived again from the first synthesis and placement.
     - floorplan check in CI (channel widths, halos, density in the channels)
   * - R13
     - The macro inputs need 55 ps of hold after derating, and padding 1,388 of them with about five
       buffers each would add about 6,900 cells to the top.
     - minor
     - The banks are clocked about 60 ps ahead of their input registers. The top's size is planned
       again from the first synthesis.
     - cell count after the first synthesis and after hold repair on the first placed run
   * - S1
     - A room bit per destination was updated only after a packet's words had been written, so a host
       starting packets back to back to one destination could see room twice and overrun the ring.
     - serious
     - Credits replace the room bits. The host deducts a packet's words and descriptor when it starts
       it, and the top returns them at commit or at a drop.
     - ``test=credits``
   * - S2
     - A packet whose tail advanced between the VOQ answer and the slot start was seen by the drain but
       not by the prefetched queue.
     - serious
     - The VOQ answer carries a latched tail, and the burst uses descriptors from the head up to that
       tail only.
     - ``test=latetail``
   * - S3
     - A conflict loser's null commit for the same destination cleared ``busy`` while the winner was
       still draining it.
     - serious
     - ``busy`` stores its owner, the loser's command has enable 0, and only the owner's commit with
       enable 1 clears ``busy``.
     - ``test=conflict``
   * - S4
     - Packets packed back to back and split across bursts could not be delimited by a receiver that
       starts in the middle of a packet.
     - serious
     - Bytes 0 and 1 of every packet hold its length, which the stream checks. The header carries the
       bytes of the first packet still to come.
     - ``test=sizes`` (wrong prefixes dropped), header fields checked in every run
   * - S5
     - The top's IR analysis leaves out the current that the partitions draw through the top's grid.
     - minor
     - The partitions' current from the sustained workload is applied at their M6 connections in the
       top's analysis.
     - not built yet
