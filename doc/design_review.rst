==========================
Kamakura-BDS design review
==========================

The plan was reviewed twice and changed for every fault found there. Each fault was shown with a
concrete failing case. R1 to R13 come from the first design review of the plan and S1 to S5 from the
second. D1 to D26 were found in the design itself, by the testbench, the protocol models, the flow, the
sign-off command's mutants and reasoning. E1 to E8 come from the review of the SEQ_STATE change of
release 1.1, by one reviewer who had the requirements, the specification and the change only, and E9
and E10 from that change's testbench. F1 to F20 come from the review of the reset idle change of
release 1.2, again by one reviewer with the requirements, the specification and the change only, who
worked a core reset at each phase of the FIFO's pointer crossing, overlapping port resets, scan mode,
the first slot after the release, a full or empty FIFO and a stopped port clock; F7 to F20 are the
cases that were worked and hold. G1 to G16 come from the review of the drain change of release 1.3, by
one reviewer with the requirements, the specification and the change only, who worked the smallest
slot at the minimum spacing, each remnant length, splits at the burst's last word, late answers,
conflicts, resets and aborts with the preparation pipeline full, four ports on one bank group and
register writes while the sequencer runs; G3 to G16 are the cases that were worked and hold. H1 to
H9 come from the review of the handshake change of release 1.4, by one reviewer with the requirements,
the specification and the change only, who worked a core reset in each state of the AXI4-Lite slave
at both ``cfg_clk`` phases, a cfg reset alone in each state, power-up from random states, both orders
of release, the schedule access across a core reset, scan mode, the new exception's edges and a
stopped or slow port clock; H4 to H9 are the cases that were worked and hold. I1 to I12 come from
the two reviews of the last-edge change of release 1.5, by one reviewer with the requirements, the
specification and the change only, who worked a core reset at each offset in each state of the slave
with masters that sample at their edge and 889 and 890 ps before it, a core reset asserted again soon
after its release, the resets overlapping, power-up, scan mode and the exception's edges, and from that
change's testbench; I6 to I12 are the cases that were worked and hold. The bench runs are listed in the specification, section Verification. The last column names
the bench run, the timing or flow check that covers a row, or says that it is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 8 22

   * - id
     - failing case
     - severity
     - fix
     - status
     - test or run
   * - R1
     - In the sustained workload the first payload word reached the FIFO at core cycle 11 and the pins
       after the 10.24 ns guard, so the trailer ran into the next slot or every second slot was
       skipped (about 95 Gb/s instead of 190).
     - serious
     - The next burst's header and first payload words are prepared in the FIFO before the slot start
       and published at its fourth edge. The FIFO read register is the partition's lane output and the
       top's lane register drives the pins. The minimum guard is 8 words.
     - fixed
     - ``test=workload`` with random ``port_clk`` phases (``line_gbps``, ``slot_latency_cycles``, no
       skip, every last word before the next ``slot_start``)
   * - R2
     - Back-to-back 1,500-byte packets to one destination did not fit its 2 KB ring, so
       ``s_axis_tready`` fell mid-packet and held the whole stream until that destination's next slot,
       or for ever if it was not scheduled.
     - serious
     - Ring room is reported to the host, now as credits (S1), and the host starts a packet only
       within them.
     - fixed
     - ``test=credits``
   * - R3
     - Word-aligned packets below about 40 bytes gave the drain fewer bytes per read than the line
       takes, so the marker dropped inside a burst.
     - serious
     - Packets are 64 to 1,536 bytes, and the stream drops and counts the others. The worst case
       (65 bytes in nine words) gives 7.2 bytes per read.
     - fixed
     - ``test=sizes``
   * - R4
     - With entry {0, 4, 8, 12} all four descriptor rings were in one single-port macro, so refills ran
       at a quarter per cycle per port and small-packet bursts ran the FIFO empty.
     - serious
     - Descriptor entry i of destination d is in macro ``i mod 4``. Refills go before prefetch reads,
       and these before DMA writes.
     - fixed
     - ``test=samegroup``
   * - R5
     - With the lane stage in the partition, the top timed a lane through the partition's model with
       no common path between data and clock, and 5% OCV on two arcs of about 300 ps took 30 ps of a
       35 ps window.
     - serious
     - The lane stage moves to the top, each lane on one leaf of its ``port_clk`` tree, with about
       100 ps of matched path after the leaf, which leaves about 15 ps.
     - fixed in the RTL
     - not built yet (the lane window is judged after the clock tree, on extracted parasitics at SS
       and FF)
   * - R6
     - With entry {0, 4, 8, 12} and continuous reads, a packet appended during a drain got its
       descriptor while its words were still staged, because reads always won the way, and the burst
       carried stale ring bytes under a valid CRC.
     - serious
     - The tail advances only after the packet's last word has left the staging. A staged word that has
       waited 8 cycles takes its way ahead of reads.
     - fixed
     - ``test=samegroup`` with byte comparison, and the RTL assertion that no read hits a staged word
   * - R7
     - A port reset held across a slot that gave the port destination 7 left ``busy`` of 7 set for
       ever, so the next port waited, the ring filled and the stream stopped.
     - serious
     - Every slot command gets exactly one commit. Skips, empty VOQs, ports in reset, short budgets
       and conflict losers commit null.
     - fixed
     - ``test=portreset``, and the RTL assertion of one commit per slot command
   * - R8
     - ``core_rst_n`` asserted asynchronously into the divider could cut a ``cfg_clk`` pulse short while
       the registers and the AXI4-Lite master stayed out of reset.
     - minor
     - The divider's reset passes through one more ``core_clk`` flop, so it asserts and releases
       synchronously.
     - fixed
     - ``test=resets``, which asserts the core reset in each ``cfg_clk`` phase during a write and checks
       ``cfg_clk_out`` for runt pulses, and the timed divider reset in run ci_flow_1
   * - R9
     - A guard of 8 with an entry's slot length of 6 gave an 8-bit budget of 254 words, a burst far past
       its slot.
     - minor
     - The budget has a sign bit. Below 3 words the port sends nothing, sets STATUS.short and commits
       null.
     - fixed
     - ``test=guard``
   * - R10
     - ``s_axis_tready`` depending on the presented ``tdest`` left 64 ps for a 16-way select at SS.
     - minor
     - ``s_axis_tready`` is registered behind a two-entry skid buffer.
     - fixed
     - timing of the placed top in run ci_flow_1, where ``s_axis_tready`` leaves from a register
   * - R11
     - Counters on ``cfg_clk`` sampled one-cycle ``core_clk`` events on every second edge and missed
       half of them.
     - minor
     - Event counters stay on ``core_clk`` and are read over the timed path.
     - fixed
     - ``test=counters``
   * - R12
     - A die 170 um tall left 10 um for the lane, crossbar and stream rows and the halos, and the
       cluster channel was 12 um against about 9.6 um of cells at 62%.
     - minor
     - The channel is 14 um, halos are 1 um on a channel side and 2 um elsewhere, and the die is derived
       again from the first synthesis and placement.
     - fixed
     - floorplan checks of both levels in run ci_flow_1 (channel widths, halos, density in the channels)
   * - R13
     - The macro inputs need 55 ps of hold after derating, and padding 1,388 of them with about five
       buffers each would add about 6,900 cells to the top.
     - minor
     - The banks are clocked about 60 ps ahead of their input registers. The top's size is planned
       again from the first synthesis.
     - open until the clock tree
     - not built yet (hold is repaired after the clock tree; at placement, with ideal clocks, only the
       macro inputs miss hold, run ci_flow_1)
   * - S1
     - A room bit per destination was updated only after a packet's words had been written, so a host
       starting packets back to back to one destination could see room twice and overrun the ring.
     - serious
     - Credits replace the room bits. The host deducts a packet's words and descriptor when it starts
       it, and the top returns them after a commit or at a drop.
     - fixed
     - ``test=credits``
   * - S2
     - A packet whose tail advanced between the VOQ answer and the slot start was seen by the drain but
       not by the prefetched queue.
     - serious
     - The VOQ answer carries a latched tail, and the burst uses descriptors from the head up to that
       tail only.
     - fixed
     - ``test=latetail``
   * - S3
     - A conflict loser's null commit for the same destination cleared ``busy`` while the winner was
       still draining it.
     - serious
     - The loser's command has enable 0, and only a commit with enable 1 lowers ``busy``, and only its
       own port's count (D2).
     - fixed
     - ``test=conflict``
   * - S4
     - Packets packed back to back and split across bursts could not be delimited by a receiver that
       starts in the middle of a packet.
     - serious
     - Bytes 0 and 1 of every packet hold its length, which the stream checks. The header carries the
       bytes of the first packet still to come.
     - fixed
     - ``test=sizes`` (wrong prefixes dropped), header fields checked in every run
   * - S5
     - The top's IR analysis leaves out the current that the partitions draw through the top's grid.
     - minor
     - The top's IR analysis carries each partition's power from its own run of the sustained workload,
       drawn at the partition's supply pins (specification, section Power and IR drop).
     - fixed
     - the sign-off drop analysis of the routed top (run signoff_top_5: 4.93 mW a partition, 0.94%)
   * - D1
     - The first live payload word reached the FIFO about 13 core cycles after the header, after the
       8 read-ahead words had left the line, and later still with four ports reading one bank group,
       so the marker dropped inside the burst.
     - serious
     - The read-ahead is 16 words (``PREFETCH_WORDS``), the whole word buffer. The derivation is in
       the specification, section Latency, Read-ahead.
     - fixed
     - ``test=workload``, ``test=samegroup``
   * - D2
     - With one owner per destination, the null commit of a slot skipped while the port's own burst
       overran into it arrived before that burst's commit and cleared ``busy`` while the burst still
       read the destination. A conflict loser's commit had to be kept from clearing it as well.
     - serious
     - ``busy`` is a 2-bit count per destination and port. Every commit with enable 1 lowers its own
       port's count, a conflict loser commits with enable 0, and each port has a holding register and
       a spare for commits.
     - fixed
     - ``test=conflict``, ``test=latetail``, and the RTL assertions on ``busy`` and on commits per
       slot command
   * - D3
     - A commit sent when the last read was issued freed ring words whose read still waited at its way,
       and the host rewrote them before the read (model ``drain_pipeline``, ``COMMIT_AT_ISSUE``).
     - serious
     - The partition still commits when the last read has been issued, but the top holds the credit
       until that port's queued word reads have all been granted (the read fence).
     - fixed
     - ``test=samegroup``, and the RTL assertion that no release overruns one waiting for its reads
   * - D4
     - Synthesis built the reset bypass mux with a consensus term of its two inputs, so in function
       mode the raw core reset reached every flop with a synchronous reset, and ``core_clk`` reached
       ``cfg_clk`` around the divider.
     - serious
     - ``bds_clock_mux`` is built from kit cells (an inverter and an AO22), which keep the drawn
       structure.
     - fixed
     - the reset crossing check of the synthesized netlist, and the timing of both modes in run
       ci_flow_1
   * - D5
     - A burst that completed no packet (it ended inside one) sent a credit pulse of zero words and
       zero descriptors.
     - minor
     - A commit that frees nothing sends no release and no credit pulse.
     - fixed
     - every bench run, which fails on the first empty credit pulse (``test=sizes`` and ``test=random``
       split long packets)
   * - D6
     - The packer could write a word into the FIFO in the cycle in which a null decision rewound the
       write pointer to the published pointer.
     - minor
     - The packer's FIFO write is blocked during the abort that rewinds the FIFO.
     - fixed
     - ``test=counters`` and ``test=registers`` (skips and disabled ports after a prefetch), and the
       RTL assertion of no FIFO write during a rewind
   * - D7
     - A port reset between the prefetch and the slot start flushed the header already prepared in
       the FIFO, and the burst of that slot was lost.
     - serious
     - The header waits while the core side sees the port reset. A flushed header makes the partition
       prepare the burst again, and the slot is skipped unless the read-ahead is complete by the slot
       start.
     - fixed
     - ``test=portreset`` (each port released one cycle before ``slot_start``), ``test=random``
   * - D8
     - On the path where the VOQ answer arrives after ``slot_go``, the drain starts the burst without
       read-ahead and publishes the header as soon as it is written, before any payload word follows.
       The line can then take the header and find the FIFO empty, so the marker drops inside the burst.
       Found by reasoning.
     - serious
     - The wait path is removed. A port whose VOQ answer has not arrived at ``slot_go`` skips the
       slot (D9).
     - fixed
     - none needed, the path no longer exists
   * - D9
     - A VOQ query still waiting behind another port's burst when its own slot starts is blocked by the
       ``busy`` count that this slot start gave its own port. The answer never comes, and the port
       skips every later slot until a core reset. A ``slot_start`` earlier than the slot length can
       cause it. Found by reasoning, and shown by the model ``slot_messages`` (``WAIT_FOR_ANSWER``).
     - serious
     - A port whose VOQ answer has not arrived at ``slot_go`` skips the slot with a null commit with
       enable 1, counted in SKIP_COUNT, which lowers the port's ``busy`` count. The late answer is
       discarded, and the next command's query waits for it, so the port skips its slots until then.
     - fixed
     - ``test=conflict``, whose last part starts port 1's slots 70 to 130 cycles after port 0's on a
       shared destination, so that port 1's VOQ answer comes after, just before and well before its
       slot start
   * - D10
     - With slot starts earlier than the slot length and destinations shared between ports, a VOQ
       answer that arrives only a few cycles before ``slot_go`` starts the burst on the normal path
       with its read-ahead incomplete. The line then runs dry, the marker falls and a second burst
       follows in the same slot. Found by a directed stress outside the bench.
     - serious for a fabric that sends early slot starts, none while slot starts keep to the
       schedule's lengths
     - A burst starts only if its read-ahead is complete at edge E3 (specification, section Latency),
       with ``PREFETCH_WORDS`` payload words or the whole shorter burst packed into the FIFO. A burst
       prepared again after a port reset already had this check. Otherwise the port skips the slot as
       for a late VOQ answer (D9), with a null commit with enable 1 counted in SKIP_COUNT. The check is
       registered with the other outcome terms, so the header latency is unchanged.
     - fixed
     - ``test=conflict`` (destination 5 alternating between ports 0 and 1 in 100-word slots, each
       slot of port 1 starting 70 to 130 cycles after that of port 0)
   * - D11
     - The tree builder hung the clock divider's register on a leaf of the ``core_clk`` tree, 257 ps
       from the source. ``cfg_clk`` then reached its flops 468 ps after the source, over its 420 ps
       budget and about 210 ps after ``core_clk`` reached the core flops, and paths from ``core_clk``
       to ``cfg_clk`` flops missed hold by up to 159 ps. Found by the first clock tree of the top.
     - serious
     - After the tree, the divider's register is clocked from the root buffer of ``core_clk``, so that
       ``cfg_clk`` leaves the divider, the scan clock mux and its own small tree about when
       ``core_clk`` reaches the core flops.
     - fixed
     - the top's clock tree stage, and the sign-off clock and slack checks of the routed top
   * - D12
     - Global routing of the top overflowed by 134,729 tracks at its first routes and 9,300 at the end,
       almost all horizontal, in the 6 um band between the partitions and the memory clusters (the
       partitions leave the top no horizontal layer) and across the die's centre. Found by the first
       global route of the top.
     - serious
     - The crossbar band is 16 um and the stream band 19 um, which makes the die 325.7 x 192.8 um. The
       first routes then overflow by 65,041 tracks and the end by 442, and detailed routing converges.
       The repair after global routing, whose buffers closed the channel between partitions 1 and 2,
       is left out.
     - fixed
     - global and detailed routing of the top, and the sign-off routing check
   * - D13
     - Placement repaired hold on the lane outputs against forwarded clocks that had no insertion yet,
       which left hold buffers on some bits of a lane and not on others. The data of one lane then
       spread over 14 ps, close to the whole window.
     - serious
     - After the tree, every data path of a lane is rebuilt as register and inverter (with an output
       buffer until row D15), stacked in the rows under its pin, and kept from later repairs, and delay
       cells go ahead of the forwarding cell until the data sits in the middle of its window.
     - fixed in the flow, margins below 6 ps at SS
     - the lane table from extracted parasitics at SS and FF
   * - D14
     - Macros placed at exact coordinates left 2,589 memory pins off the routing tracks, with no access
       point for the router. Found by the first global route of the top.
     - serious
     - Macros are placed with their pins on the tracks.
     - fixed
     - global routing of the top
   * - D15
     - The pin placer put each port's 72 lane pins, and the partition's lane word pins above them, as
       one ordered group into 7 um at one end of the partition, at 0.096 um apart. The 68 lane
       registers, 1.4 um wide each, then spread over the rows beside them, some wires ran 40 um
       along the 3 um of rows under the partition, and one data net detoured over the partition
       through the channel (27.9 fF, its bit 83 ps late at SS). Found by the sign-off of the routed top
       (run signoff_top_3).
     - serious
     - The partition and the top place a port's south pins on 74 shared slots 0.864 um apart across
       the partition's width (specification, section Placement), each lane bit's register and
       inverter stacked between its two pins. The data path after the leaf is register and inverter,
       with no output buffer, about 70 ps at SS.
     - fixed
     - the lane table and the sign-off slack check of the routed top
   * - D16
     - The only slot latency figure was the testbench's bound from the lane pins (6 cycles in the
       sustained workload), which keeps up to one ``port_clk`` period of synchronizer wait. A figure of 6
       comes from a header published in cycle 5 or in cycle 6, so the target's own figure, slot start
       to the header in the port FIFO, was never measured.
     - minor
     - A probe on each port FIFO measures the latency over the sustained workload, 5 cycles at every
       port, and fails above 10 cycles. It reports 11 on a copy of the RTL with 6 more registers after
       the ``slot_start`` capture. The pin figure stays as the testbench's upper bound (specification,
       section Latency).
     - fixed
     - ``make slot-latency``, ``make slot-latency-fault``
   * - D17
     - With the round robin pointer of way 0 of bank group 1 held (a surviving mutant of the top), every
       bench run passed. Each port reads the four ways in turn, so no read waited more than 3 cycles
       with the pointer held or not, and only the order of grants changed.
     - minor
     - The interface specification bounds the wait of a read at the head of its queue to 5 cycles
       (section Concurrent requests). RTL assertions check the round robin order and that bound at
       every way, and ``test=samegroup``, with four ports reading one group, fails on the order check
       with a way's pointer held. The sign-off command's mutant runs take the top without its
       assertions, so the mutant still survives there.
     - fixed in the RTL's checks, a survivor in sign-off
     - ``test=samegroup``, ``make assertion-faults``
   * - D18
     - A partition whose descriptor request register ignored the core reset (a surviving mutant of the
       partition) sent a request in the first cycle of a core reset. The top, in reset as well, dropped
       it, so no pin showed it and every bench run passed.
     - minor
     - An assertion in the top checks that no partition sends a request or a commit from the second
       edge of a core reset on (specification, section Resets). ``test=resets`` resets the core in
       mid-traffic and fails on it, also in the partition's sign-off mutant runs, which keep the top's
       RTL with its assertions.
     - fixed
     - ``test=resets``, ``make assertion-faults``, the partition's mutants
   * - D19
     - Global routing of the top ended with 1,591 tracks over the adjusted capacity, in the crossbar
       band over partitions 1 and 2 and beside the descriptor cluster. The placer had drawn groups 2
       and 3, the crossbar and the descriptor store to the die's centre and put 427 cells into the
       channel between partitions 1 and 2, which reach the rest only through its mouth.
     - minor
     - The channels between partitions have no rows, and the top is placed at 45% density (run
       route_top_4, eight placements compared). 780 tracks remain, from the read data that crosses
       the die's centre in the band.
     - reduced, listed as a weakness
     - route_top_4
   * - D20
     - The router's own count ended with 12 violations at the top, which sign-off's routing check did
       not report: the top's M6 straps in the channel between partitions 2 and 3 ended 68 nm from
       partition 3's M6 obstruction.
     - minor
     - The top's M5 and M6 straps stop 0.5 um short of the partitions. Detailed routing and the eco's
       routes end with no violation.
     - fixed
     - route_top_4
   * - D21
     - Sign-off gave the top 192.8 mW, 161.5 mW of it in macros, where the memories' estimates and the
       partitions' runs add up to 94.7 mW. The kit's memory views carry a placeholder clock energy and
       leakage (66.8 mW for the 21), and the power analysis added the estimates to them, so every
       memory counted twice in the power and in the drop analysis.
     - minor
     - The power analysis reads the memories' typical views without those power groups, so each
       memory counts with its estimate alone: 126.0 mW, and a worst drop of 0.94% in place of 1.93%
       (specification, section Power and IR drop).
     - fixed
     - signoff_top_5
   * - D22
     - The README's layout picture was the placed top of run route_top_3, not the signed-off routed
       layout.
     - minor
     - ``make routed-picture`` draws the routed top from its GDS, and the README shows the picture of
       the signed-off layout under its run's name.
     - fixed
     - signoff_top_5
   * - D23
     - Three 60-word entries, guard 8, slot starts 87 core cycles apart (the minimum for that slot
       length). A port whose next burst begins with a packet remnant of 1 or 2 bytes reads that one-word
       packet, then waits about 5 cycles while the next packet is prepared, so its read-ahead is not
       complete at E3 and it skips a slot that came on time. The skip leaves the VOQ as it was, so the
       same destination is skipped on every visit while a full burst precedes it (destinations 4 and 5
       lost four visits each in ``test=registers`` with seed 9, on the sources of 1.0, 1.1 and 1.2), and
       a destination can starve.
     - serious
     - From release 1.3 the drain prepares packets in a four-stage pipeline that takes one packet per
       cycle, so the reads do not pause after a short packet (specification, section Prefetch). The
       spacing from which no slot is skipped for the read-ahead is derived in the specification,
       section Latency, Slot spacing. The partition is laid out anew for the change.
     - fixed in 1.3
     - ``test=registers`` with seed 9, ``test=remnants``, ``test=remnantsizes``, ``test=spacing``, the
       on-time check of every run
   * - D24
     - A core reset asserted 727 ps before a ``core_clk`` edge with the stream idle: ``s_axis_tready``
       is still 1 at that edge, so a beat offered there completes its handshake while the stream unit,
       already in reset, discards it. Likewise the AXI4-Lite ready and valid flops keep their values
       until the first ``cfg_clk`` edge of a reset: at power-up, with ``cfg_clk`` stopped through the
       core reset, ``s_axil_bvalid`` and ``s_axil_rvalid`` were 1 in three of four random start states;
       and a write response pending when ``cfg_rst_n`` falls is still shown at the reset's first edge.
       The row also took a handshake at the divider's last ``cfg_clk`` edge after a core reset asserts
       for a fault. It is none: that edge comes inside the master's 890 ps, and the register file, which
       a core reset does not reset, completes the access after the reset (rows H1 and H2).
     - serious
     - From release 1.4 the top gates each handshake output with the synchronized resets behind it. The
       gating of the AXI4-Lite outputs by the core reset and the hold of the register file's sequence,
       which 1.4 added for the last edge, are replaced in 1.5 (rows H1, H2, I1 and I2). ECOs on the
       routed top.
     - fixed in 1.4
     - ``test=handshakes``, ``test=powerup``; mutants ``tready_ungated`` and ``handshakes_ignore_cfg_reset``
       of the 1.4 and 1.5 configurations
   * - D25
     - A four-entry schedule at 200 to 255 words with run at 1; port p's ``port_clk`` stops in a burst of
       more than 150 words and run stays 1 for 6,000 core cycles before the driver's stop. The RTL
       assertion that every slot command commits within 4,095 core cycles fires, although a stopped
       port clock is legal for any length and the commit follows the port reset.
     - minor
     - From release 1.4 an open command ages only in core cycles that see an edge of its port's clock.
     - fixed in 1.4
     - ``test=portstop``; mutant ``commit_age_in_core_cycles`` of the 1.4 configuration
   * - D26
     - The hand-off views of 1.4 and 1.5 read back with ``make handoff-check``: the timing model is up to
       46.4 ps optimistic at SS at the AXI4-Lite handshake outputs with the shipped constraints, and up
       to 973.3 ps with the ports timed from ``core_clk``. Registers of ``core_clk`` (the core reset
       term) and of ``cfg_clk`` (the register file and the cfg reset synchronizer, whose release
       reaches ``s_axil_awready`` 650.7 ps after ``core_clk`` at SS) both reach those outputs, and the
       model writer, which refers both clocks to the ``core_clk`` port, keeps the ``core_clk`` arcs
       alone. The multicycle of the core reset's term, which the model's constraints kept, relaxed
       every arc of the model to those outputs.
     - minor
     - The 1.5 model is written with the core reset term cut, after a check at each corner that the
       ``cfg_clk`` arrivals span the ``core_clk`` ones there, and its constraints leave out multicycles
       and false paths that name ``core_clk``, which in the model would reach ``cfg_clk``'s paths too.
       The 1.4 views keep the fault.
     - fixed in the 1.5 views
     - run handoff_5; ``make handoff-check-compare``, ``make last-edge-model-fault``
   * - E1
     - After a clean stop (run cleared, SEQ_STATE read quiet, 100 ns waited), a core reset alone resets
       each FIFO's published pointer at once, while the read side resets one ``port_clk`` edge later, so
       every port whose read pointer is off row 0 sends one lane word with the marker high (the next
       burst's prepared header or a stale row). The driver's stop would then cut a burst on the line.
     - serious
     - The stop sequence asserts ``port_rst_n[3:0]`` together with ``core_rst_n`` and releases them after
       it (interface specification, section SEQ_STATE), and the specification's reset table says what a
       core reset alone sends. The partition is not changed, since the ECO leaves it as released.
     - procedure fixed in 1.1, partition fixed in 1.2 (rows F1 to F20): the FIFO's read side reads empty
       while its reset is asserted, and its copy of the published pointer has no clear
     - ``test=seqstop`` with 195-word bursts (1.1); ``test=coreidle``: a core reset alone after a clean
       stop, with every port's read pointer at each of the 32 rows, sends no lane word (verif_reset_idle_1)
   * - E2
     - A port whose ``port_clk`` stops with its reset released cannot drain its FIFO, so its last read is
       never issued, its commit never comes and the poll for 0x00000001 never ends.
     - minor
     - The poll is bounded at 1 us, after which the driver asserts ``port_rst_n`` of every port whose bit
       is still 1 and polls again. The FIFO write side in reset takes the remaining words.
     - specified
     - ``test=seqstop`` (a port reset with a burst open ends the poll); from release 1.2 ``test=seqcases``
       stops a port's clock in a burst during the poll, and the bound and the port reset end it
   * - E3
     - The specification counted the words left after the commit as 32 in the FIFO, 16 in the word buffer,
       two in the packer and a CRC word. The word buffer holds 17 words with its head register, and the
       CRC is inside the trailer. The total of 52 words held.
     - minor
     - The 52 words are given by source: FIFO 32, packer output word 1, partial word and word buffer at most
       18 (143 bytes), trailer 1.
     - fixed
     - ``test=seqstop`` (``seq_fall_drain_ns`` 56.4 ns against 71.7 ns, ``seq_drain_ns`` 52.0 ns against
       100 ns)
   * - E4
     - The specification said that the first read after a write of run at 0 could return ``stopped`` at 0.
       That read is sampled at least 6 core cycles after the sequencer takes the new run, so it cannot.
     - minor
     - The first read after the write's response returns ``stopped`` at 1, with a slot start taken in the
       cycle before run fell already counted in ``pending``.
     - fixed
     - ``test=seqstate`` (run cleared at 11 positions around a slot start, first read at least 11 edges
       after the write)
   * - E5
     - ``pending`` was said to rise two cycles after the edge that makes the command current. It rises at
       the next edge (E3).
     - minor
     - The field's description names E3.
     - fixed
     - ``test=seqstate`` (reads from 3 edges before to 30 after a slot start: counted from 3 edges after
       its sampling)
   * - E6
     - A cfg reset during the poll returns the AXI4-Lite slave to idle, so a read whose address handshake
       is done gets no response, and the port enables return to 0xF.
     - minor
     - The specification says so, and that the master is reset with it and starts the poll again.
     - specified
     - ``test=seqstop`` (register reset during the poll, reads after it); from release 1.2
       ``test=seqcases``: a read lost at four points of its transfer gets no response
   * - E7
     - After scan shift CONTROL.run is arbitrary. A core reset alone with run at 1 restarts the sequencer
       with the GUARD, WINDOW and port enables left by the shift.
     - minor
     - Both a core reset and a cfg reset are needed after scan shift, the cfg reset released last.
     - specified
     - from release 1.2 ``test=seqscan``: shift mode from a random start state, then both resets, with
       every register at its reset value and a clean run after them (the RTL has no chains, so the random
       start stands in for the shifted state)
   * - E8
     - The specification said that a disabled port never holds ``pending`` up. A burst that started before
       its port was disabled finishes and holds the bit until it commits.
     - minor
     - Only commands that find the port disabled or in reset commit null at once.
     - fixed
     - ``test=seqstate`` (port 2 disabled for three slots in traffic)
   * - E9
     - The specification said that once ``stopped`` had read 1, no command is made current until run is
       written to 1. A core reset that ends with run at 1 restarts the sequencer on its own.
     - minor
     - The exception is stated.
     - fixed
     - ``test=seqstate`` (first read after a core reset in traffic with run at 1)
   * - E10
     - A mutant that takes ``stopped`` from run alone, without the slot start still on its way, changes
       no read at the pins, because the first read after a write of run is sampled 11 edges later.
     - minor
     - The patched top asserts that no busy count rises in the cycle after ``stopped`` was 1. A mutant that
       raises ``stopped`` one cycle late changes no read either and is safe, so it is not planted.
     - fixed
     - sign-off fault ``stopped_ignores_slot_start``, caught in ``test=registers,seqstate`` by the
       assertion
   * - F1
     - A burst whose header was read from the FIFO just before a core reset alone, while the pins were
       still idle, shows that header at the pins after the assertion, since the words already in the two
       lane registers leave.
     - minor
     - The specification states the rule at the lane registers: the words they hold at the assertion and
       at most one word read at the first port_clk edge after it, then idle.
     - fixed in the specification
     - ``test=corecut`` (reset asserted at steps across the first words of a burst)
   * - F2
     - The word read at the first edge, or one already in the lane registers, can be the trailer, so the
       burst then ends complete rather than cut.
     - minor
     - The specification says the burst is cut unless the trailer is among those words.
     - fixed in the specification
     - ``test=corecut``
   * - F3
     - The reset reaches the 65 lane register inputs asynchronously, so the word taken at the first edge
       can have any bits at 0, the marker included, and the pins can show a marker low with data high
       once.
     - minor
     - Stated in the specification's reset table and in the interface specification's Lanes section. A
       clean cut would need a new register on the port clock.
     - specified
     - ``test=corecut`` accepts only words whose bits are a subset of the expected word's
   * - F4
     - The read side's reset reaches the lane register through the clear arc of its synchronizer, which
       sign-off's timing does not trace, so the bound of one more word rests on an untimed arrival.
     - minor
     - The ECO reports the path with the clear arcs traced: 0.79 ns from the core reset pin at SS, within
       the reset pins' one-period bound. Listed as a weakness.
     - bounded by the ECO's report
     - eco_reset_idle_1
   * - F5
     - A port reset cleared the read side's pointer copy asynchronously in 1.0 and 1.1, so a port reset,
       alone or over a core reset, raced the read pointer's reset and could send one old row as E1 did.
     - minor
     - The copy has no clear from 1.2 on. It follows the write side, which resets its pointer, while the
       read side reads empty.
     - fixed in 1.2, open in the 1.0 and 1.1 partitions
     - ``test=portreset``, ``test=resets``, ``test=coreidle``
   * - F6
     - The specification's row of reset crossings had lost the core side's synchronizer of the port
       reset.
     - minor
     - Restored, and a row added for the read side's reset into the lane register.
     - fixed
     - review of the specification, section Crossings
   * - F7
     - Core reset alone after a clean stop with the read pointer at row 13, at each phase: the copy
       cannot change before the second port_clk edge after the assertion, when the read side already
       reads empty.
     - none
     - none needed
     - holds
     - ``test=coreidle``
   * - F8
     - Core reset alone in mid-traffic, with a publish before, during and after the pointer's
       synchronizer.
     - none
     - none needed
     - holds
     - ``test=corecut``
   * - F9
     - Full FIFO at the reset: the write side's copy of the read pointer is still cleared asynchronously,
       so the write side briefly sees a FIFO with room, as in 1.0; the write side is in reset by then.
     - none
     - Left as in 1.0.
     - holds
     - ``test=corecut`` with a stalled, full FIFO
   * - F10
     - Empty FIFO, or a prepared header not yet published, at the reset: unpublished rows are never read
       and the write side's reset drops them.
     - none
     - none needed
     - holds
     - ``test=coreidle``, ``test=resets``
   * - F11
     - Port clock stopped at the reset: the read side stays in reset until the second edge after the
       clock returns, and the copy takes the write side's pointer at those edges.
     - none
     - none needed
     - holds
     - ``test=seqcases`` (a port clock stopped during the poll)
   * - F12
     - Port reset overlapping a core reset in every order.
     - none
     - none needed
     - holds
     - ``test=resets`` at the minimum lengths
   * - F13
     - Port reset alone and cfg reset alone behave as in 1.0.
     - none
     - none needed
     - holds
     - ``test=portreset``, ``test=resets``
   * - F14
     - Scan bypass: with scan_mode high the raw reset reaches the read side's register inputs, bounded by
       the shift period.
     - none
     - none needed
     - holds
     - shift simulations of the ECO netlists
   * - F15
     - Minimum core reset length: the copy settles within about 5.3 ns and the read side is released no
       earlier than 15.5 ns after assertion.
     - none
     - The minimum length table names the term.
     - holds
     - ``test=coreidle`` and ``test=corecut`` at 16 core cycles
   * - F16
     - Release order and the first slot after the reset: the write side leaves reset after two core
       edges, the read side after two port edges, and the first publish is at least 64 cycles later.
     - none
     - none needed
     - holds
     - ``test=resets`` (accesses in the first cycle after each reset)
   * - F17
     - Metastability of the flops that sample the asynchronous assertion: each resolves before anything
       reads it or is cleared again.
     - none
     - none needed
     - holds
     - reasoning only
   * - F18
     - The ECO's equation against the RTL: the lane register's next state and the read pointer's logic.
     - none
     - none needed
     - holds
     - sign-off ``equiv`` and ``rtl`` of the ECO partition
   * - F19
     - Four-state start with the core reset alone: the copy starts unknown, and the read side reads empty
       until it has flushed.
     - none
     - none needed
     - holds
     - ``make xcheck`` on the patched sources
   * - F20
     - The 1.2 stop procedure with a core reset alone: nothing is published after the stop, so every read
       side is empty at every edge.
     - none
     - none needed
     - holds
     - ``test=coreidle``
   * - G1
     - Four ports on bank group 0 (destinations 0, 4, 8 and 12), one entry, GUARD 8, every VOQ filled
       with packets of one length, slot starts at the first spacing rule of the change,
       ``S - GUARD + 40`` cycles. A 60-word slot with 81-byte packets at 92 cycles skipped on port 3 (its
       first packet a 5-byte remnant, the 16th read-ahead word packed one cycle late), and 68- to 73-word
       slots with 73- to 82-byte packets skipped too. Each step of the chain took longer than the first
       derivation assumed, and the worst chain was ``B + 41``.
     - serious
     - The chain is derived again from the measured steps and the rule is ``S - GUARD + 45``, with the
       slot length alone enough from 82 words (specification, section Latency, Slot spacing; interface
       specification, section Slot start).
     - fixed
     - ``test=spacing`` with packets of 73 to 82 bytes on one bank group, run verif_prepare_ahead_1
   * - G2
     - ``test=resets`` with seed 3: a header published just before a core reset leaves the lanes as a
       one-word cut burst in the first ``port_clk`` period after the assertion, which the specification
       allows, and the testbench counted it as a burst after the reset, so it expected BURST_COUNT one
       above the counter that the reset cleared. A fault of the testbench.
     - minor
     - The testbench counts no cut header of that first period as a burst after the reset.
     - fixed
     - ``test=resets`` with seeds 1 to 8
   * - G3
     - Remnants of 1 to 8 bytes at the rule spacing: 5,368 bursts with a one-word first packet, reads
       continuous after each.
     - none
     - none needed
     - holds
     - ``test=remnants``, ``test=remnantsizes``
   * - G4
     - The smallest sending slot (11 words, budget 3, capacity 8 bytes) at 64 cycles, packets of 64 to
       1,536 bytes, on one bank group and spread: no skip, every burst as the reference model.
     - none
     - none needed
     - holds
     - ``test=remnantsizes``
   * - G5
     - A remnant exactly equal to the capacity ends the burst with no carry left.
     - none
     - none needed
     - holds
     - ``test=remnantsizes``
   * - G6
     - A first packet larger than the capacity: the whole capacity is sent, the carry grows by it and no
       descriptor is freed.
     - none
     - none needed
     - holds
     - ``test=remnantsizes``, ``test=credits``
   * - G7
     - A split at the burst's last word and the carry of a carry, slots of 11 to 200 words.
     - none
     - none needed
     - holds
     - ``test=remnantsizes``
   * - G8
     - The capacity used up exactly by a packet: that packet is the last one and the carry stays 0.
     - none
     - none needed
     - holds
     - ``test=sizes``, ``test=remnantsizes``
   * - G9
     - The last descriptor below the latched tail, and packets completed around the VOQ answer.
     - none
     - none needed
     - holds
     - ``test=latetail``
   * - G10
     - The descriptor queue empty for a few cycles with the later stages full: the stages pass a bubble
       and stay in order.
     - none
     - none needed
     - holds
     - ``test=remnants``
   * - G11
     - A late VOQ answer and a schedule conflict while the next packet is prepared.
     - none
     - none needed
     - holds
     - ``test=conflict``, ``test=latetail``
   * - G12
     - Port and core resets, replacements and restarts with stages of the pipeline full: the engine
       reset clears every stage and the capacity is loaded again.
     - none
     - none needed
     - holds
     - ``test=portreset``, ``test=resets``, ``test=corecut``, ``test=coreidle``, ``test=random``
   * - G13
     - Descriptors taken by the first stages behind the burst's last packet (at most 2): they enter no
       commit field, their refills are at most 2 within the 4 descriptor credits and are dropped at
       the commit, and no empty credit pulse follows.
     - none
     - none needed
     - holds
     - every run (credit and commit checks)
   * - G14
     - Schedule and GUARD writes while the sequencer runs.
     - none
     - none needed
     - holds
     - ``test=guard``
   * - G15
     - Registers without reset in the pipeline are read only under their stage's valid bit: no unknown
       value reached a handshake, a read or a commit in 16 runs from random and unknown starts.
     - none
     - none needed
     - holds
     - ``make xcheck`` on the patched sources, ``test=seqscan``
   * - G16
     - The put stage (an 11-bit add, a decrement and a subtract into the next-packet register) and the
       path from the word buffer's credit through the read issue and the stage enables into the
       descriptor pop are the new long paths; estimated at SS before layout with 100 and 235 ps to
       spare.
     - none
     - none needed
     - holds
     - partition sign-off, signoff_ahead_port_2 (+73.1 ps setup at SS, on the put stage)
   * - H1
     - Release 1.4 takes the AXI4-Lite outputs low at the assertion of a core reset. The divider's last
       ``cfg_clk`` edge comes less than one core cycle later, inside the master's 890 ps, so every core
       reset that finds a ready or valid raised at the edge before is a case. A read response waiting
       for ``s_axil_rready`` (core reset 366 ps after the core edge that follows the master's first sight
       of it) is withdrawn at the last edge and offered again after the reset. A master that takes the
       pins 889 ps before its edge hands over an address that the slave, holding its state, captures
       again from the bus after the reset, and takes a response that is then offered a second time. A
       simulation with the 890 ps output budget as a pure delay found 74 such cases in 1,040
       transactions with resets at 97 ps steps, and none with an ideal master.
     - serious
     - From release 1.5 the outputs are gated in a core reset by the divider's reset or its restart flop,
       ``core_clk`` flops that change only at core edges at which ``cfg_clk`` does not rise. They stay up
       to the last edge, where master and slave take the same handshake, and fall a core cycle later.
       The register file's sequence runs at that edge as in 1.3. An ECO on the routed 1.4 top. The
       review's sweep found no case in 1,040 transactions with masters at 0, 889 and 890 ps.
     - fixed in 1.5
     - ``test=lastedge``, ``test=earlymaster``, ``test=handshakes``; mutants ``core_term_from_sync_reset``
       and ``sequence_held_in_core_reset`` of the 1.5 configuration
   * - H2
     - The same assertion reaching the ten held registers of the 1.4 slave inside their setup window at
       that edge: some hold and some advance, so a write in WRITE_ACCESS can end in IDLE without its
       response, and the master waits for ever. Worked by timing reasoning, not simulated.
     - serious
     - From release 1.5 no register of the slave samples the core reset, as in 1.3.
     - fixed in 1.5
     - by construction; zero-delay simulation cannot show the split
   * - H3
     - The RTL check's port clock toggle had no start value, so in four-state simulation it stayed
       unknown and ``command_commit_in_time`` could never fire: a slot command that never commits,
       with every clock running, was not reported after 8,000 core cycles.
     - serious
     - The toggle starts at 0.
     - fixed in 1.4
     - ``test=portstop`` (the check stays quiet with a port clock stopped); no planted fault shows it
       firing in the project's runs
   * - H4
     - A core reset in each of the nine states of the slave at both ``cfg_clk`` phases with an ideal
       master: every transaction gets exactly one handshake and one response with the right data.
     - none
     - none needed
     - holds
     - ``test=handshakes``
   * - H5
     - The schedule access across a core reset: ``sched_req`` stays high and the sequencer serves the
       access after the release; a repeated schedule or register write is harmless, and a read captures
       its data again.
     - none
     - none needed
     - holds
     - ``test=handshakes``, ``test=resets``
   * - H6
     - Power-up from random states and both orders of release: both synchronized resets clear at once
       and the outputs stay low while ``cfg_clk`` is stopped; the divider makes at most one rising edge
       after the assertion.
     - none
     - none needed
     - holds
     - ``test=powerup``
   * - H7
     - The new exception: the release at core edge R, the divider's reset at R+1 and ``cfg_clk`` rising at
       R+2, so two core cycles of setup with hold at the default edge are right, and the synchronizer is
       the only ``core_clk`` source of those outputs in function mode.
     - none
     - none needed
     - holds
     - RTL assertion ``core_release_before_cfg_clk``, ``make assertion-faults`` on the 1.4 sources (the
       term of 1.5 in row I9)
   * - H8
     - Scan mode: the reset paths to the outputs become combinational and fall under the shift
       constraints; ``s_axis_tready`` still depends on no stream input, and the stream unit's push uses
       its own register, which differs from the pin only before the first edge of a reset.
     - none
     - none needed
     - holds
     - sign-off's timing in ``shift``, ``make handshake-shift``
   * - H9
     - A port clock stopped for 400,000 core cycles is not reported, a slow port clock counts every edge
       once, a core reset clears the age and a port reset's commit needs no port clock edge.
     - none
     - none needed
     - holds
     - ``test=portstop``
   * - I1
     - The first form of the 1.5 change gated the AXI4-Lite outputs with the synchronized core reset or
       the divider's reset. A core reset released and asserted again within about 90 ps after the core
       edge that follows the synchronizer's release: the divider's reset still rises at that edge, but
       the new assertion reaches the pins through the synchronizer's clear arc about 100 ps sooner, so
       the pins drop for about 60 ps some 400 ps after that edge, inside the 890 ps before the divider's
       last edge. The slave takes a read address there that a master sampling 760 ps early never
       hands over, and the bus hangs (540 of 20,736 cases at SS delays).
     - minor
     - The term is taken from ``core_clk`` flops alone, and the divider starts one core cycle after its
       reset releases, so that the term still rises two core cycles before ``cfg_clk``.
     - fixed in 1.5
     - the review's sweep: 0 of 28,288 cases with ideal, SS and FF delays
   * - I2
     - The second form gated with the divider's reset alone, which falls in the time step of the
       divider's last edge. In zero-delay simulation the outputs are then already low when
       ``cfg_clk_out`` rises, so a master model that samples at its edge misses the handshake that the
       slave takes there, although the layout meets hold by 81 ps at FF. The bench's run with
       ``test=handshakes`` failed with 4 errors.
     - serious
     - The term is the divider's reset or its restart flop, which falls a core cycle after the last edge,
       at an edge at which ``cfg_clk`` does not rise.
     - fixed in 1.5
     - RTL assertion ``axil_core_up_apart_from_cfg_clk``; mutant ``core_term_without_restart``
   * - I3
     - The 1.4 testbench's AXI4-Lite agent read the pins at the ``cfg_clk_out`` edge, so with outputs that
       change in that time step its view depended on the simulator's order of evaluation; with it the
       first form failed ``test=handshakes``, ``test=resets`` and ``test=seqstop``.
     - minor
     - The agent, the handshake counts and the checks take the pins as they stood before the edge, or
       889 ps before it for the early master.
     - fixed in 1.5
     - every bench run
   * - I4
     - The 1.5 testbench still required the readies to be 0 at every ``cfg_clk_out`` edge of a core
       reset, the last edge included, which contradicts the mended rule.
     - serious
     - The check allows the last edge and counts exactly one handshake there.
     - fixed in 1.5
     - ``test=handshakes``
   * - I5
     - The restart flop of 1.5 is off the scan chains, and it and the divider's run term are tested only
       through the divider's function.
     - minor
     - Left as it is, as the divider's own register; stated in the specification, section Scan and modes.
     - open, listed
     - none
   * - I6
     - A single core reset at 97 ps steps through 25 ns of schedule and GUARD reads and writes, in all
       nine states of the slave at both ``cfg_clk`` phases, with masters at their edge and 889 and 890 ps
       early, ideal and with SS and FF delays: every access has one handshake of each kind and one
       response with its own data, and no output changes in the 890 ps before a master edge.
     - none
     - none needed
     - holds
     - the review's sweep; ``test=earlymaster``
   * - I7
     - A core reset asserted again at every offset from 0 to 4.4 ns after the release: before the
       divider's reset rises the term never rises; within its first cycle the term pulses for a core
       cycle with no ``cfg_clk`` edge; later the last edge is an ordinary one.
     - none
     - none needed
     - holds
     - the review's sweep
   * - I8
     - An access accepted at the last edge that needs the core domain (a schedule read or write, a
       counter or SEQ_STATE read) completes once after the reset with its own address and data.
     - none
     - none needed
     - holds
     - ``test=handshakes``, ``test=earlymaster``
   * - I9
     - The exception: the term changes only at core edges at which ``cfg_clk`` does not rise and that are
       not followed by a rising edge, so two core cycles of setup are right and no hold check at a
       ``cfg_clk`` edge is needed for it; the divider's clock makes no pulse shorter than a core period.
     - none
     - none needed
     - holds
     - RTL assertion ``axil_core_up_apart_from_cfg_clk``, ``make assertion-faults`` on the 1.5 sources
   * - I10
     - Power-up: before the first core edge the divider's flops are arbitrary and only the synchronized
       cfg reset holds the outputs low, so ``cfg_rst_n`` must be asserted at power-up, as the
       specification's sequence has it; ``cfg_clk`` makes at most one edge before it stops.
     - none
     - none needed
     - holds
     - ``test=powerup``
   * - I11
     - The later start of ``cfg_clk``: its first rising edge comes 5 core cycles after ``core_rst_n`` rises,
       so a cfg reset released 20 core cycles after it spans 7.5 ``cfg_clk`` cycles, under the
       minimum of 8, while 21 give 8.
     - minor
     - The rule for releasing both resets becomes 21 core cycles (specification, section Minimum
       lengths), and the bench releases them so.
     - fixed in 1.5
     - ``test=powerup``, ``test=resets``
   * - I12
     - The cfg reset alone and overlapping a core reset in either order: no output is high while the
       synchronized cfg reset is low, and the slave is idle in it. The output delay is given against the
       mean arrival of ``cfg_clk`` at its registers. On the second form's layout the divider reset's hold
       at FF was 123.0 ps against that reference and 78.3 ps against ``cfg_clk_out`` at the pin.
     - none
     - none needed
     - holds
     - ``test=handshakes``, ``test=powerup``
