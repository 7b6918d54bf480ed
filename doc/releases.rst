================================
Kamakura-BDS releases and status
================================

Kamakura-BDS is released as the top level ``kamakura_bds`` with four hardened copies of the port
partition ``bds_port``. Release 1.0 is built by the flow from the frozen RTL. Releases 1.1 and 1.2
change the released block by ECOs, release 1.3 lays out a changed partition anew within the
released boundary, and releases 1.4 and 1.5 change the top by ECOs again. The RTL and testbench of 1.0
stay as they were, the changes of the later releases are patches in ``eco/``, and each ECO is a layout
script on the released database (specification, section ECOs). The current release is 1.5.

The six releases are held by the nine sign-off configurations below, and each of them passes the
installed sign-off command whole:

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - release
     - configuration
     - built as
     - sign-off run
   * - 1.0
     - partition
     - the flow from the frozen RTL
     - signoff_port_7
   * - 1.0
     - top
     - the flow from the frozen RTL
     - signoff_top_5
   * - 1.1
     - ECO top
     - SEQ_STATE ECO on the routed 1.0 top
     - signoff_eco_1
   * - 1.2
     - ECO partition
     - reset idle ECO on the routed 1.0 partition
     - signoff_idle_port_1
   * - 1.2
     - top
     - the 1.1 top layout with the ECO partition's views and GDS
     - signoff_idle_top_1
   * - 1.3
     - partition
     - the flow on the patched RTL, in the 1.2 outline and pins
     - signoff_ahead_port_2
   * - 1.3
     - top
     - the 1.2 top layout with the 1.3 partition's views and GDS
     - signoff_ahead_top_1
   * - 1.4
     - top
     - handshake ECO on the routed 1.1 top, with the 1.3 partition's views and GDS
     - make_signoff_7 (figures recorded by signoff_handshake_top_1)
   * - 1.5
     - top
     - last-edge ECO on the routed 1.4 top, with the 1.3 partition's views and GDS
     - make_signoff_8 (figures recorded by signoff_last_edge_top_1)

Release 1.5 passed with the release bars from a clean checkout in run make_signoff_8 (commit 48484c1
for the builds and the 1.3 partition, brought forward to 90e7286, which rebuilt only the 1.5 top's
patched sources and ECO, for the top): the 1.5 top, SIGNOFF PASS with 32 checks and its 20 recorded
figures equal to those of signoff_last_edge_top_1, and the 1.3 partition, SIGNOFF PASS with 30 checks.
The project's checks of the 1.5 top ran in the main build on the extraction of signoff_last_edge_top_1
(section Release 1.5), and all passed, the hand-off views' compare after the fix of run handoff_5.
The 1.3 partition ran in it because the 1.5 top reads its sign-off report. Release 1.4 passed
in run make_signoff_7 (commit 0e7b589 for the builds and the partitions, brought forward to b8a93d1,
which adds recorded figures and documents only, for the top): the 1.4 top and the 1.2 and 1.3
partitions, with the project's checks of the 1.4 top's lane table, clock figures, cell mix and reset
clear arcs; the 1.4 lane comparison with 1.3, flat timing, the 1.4 shift simulation and the 1.4
hand-off views were not run. All seven earlier configurations passed with the release bars in one
``make signoff`` from a clean checkout of commit 6979d4e (run make_signoff_6), which also wrote and read
back the 1.3 hand-off views. That run took 3 h 52 min with nothing else on the cores; every figure that
the runs above recorded came out the same. CI from a clean clone of commit ec45285 ran every
configuration's checks, the flow, the early checks and the simulations of all nine configurations and
passed in 1 h 18 min beside the release run; the later commits change documents, run records and the
1.5 configuration's sign-off patience only.

Releases
========

Release 1.0
-----------

Release 1.0 is the partition and the top as the flow builds them (runs signoff_port_7 and
signoff_top_5). The RTL is frozen at commit defa5ec, with the outline (specification, section
Floorplan). Since then only assertions, which synthesis does not keep, were added to it, and releases
1.1 and 1.2 change it only through the patches in ``eco/``. The targets and sign-off figures of the
partition and the top are given in the README and, by corner, in section Sign-off figures.

Placed timing was taken at SS with scan flops, 5% OCV, the specified uncertainty and ideal clocks, in
runs place_port_2 at commit 1523655 and place_top_6 at commit c742729
(``make place-port place-top``). Hold is repaired after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 20 10 10 20

   * - level
     - mode
     - setup WNS
     - setup TNS
     - hold WNS
     - cells placed
     - utilization
   * - partition
     - func
     - +58.2 ps
     - 0.0 ps
     - -12.8 ps
     - 13,004
     - 64.2%
   * - partition
     - shift
     - +477.7 ps
     - 0.0 ps
     - -12.8 ps
     - 13,004
     - 64.2%
   * - top
     - func
     - -62.3 ps on the lane outputs, +76.4 ps on every other path
     - -16,822.2 ps, and 0.0 ps without the lane outputs
     - -11.7 ps
     - 54,737
     - 27.1% of the rows beside the macros and partitions
   * - top
     - shift
     - +5543.1 ps
     - 0.0 ps
     - -11.7 ps
     - 54,737
     - 27.1%

At placement the 272 lane outputs are timed against forwarded clocks that have no insertion delay
yet. After the clock tree and routing they meet their window (run signoff_top_5).

Release 1.1
-----------

Release 1.1 adds the read-only register SEQ_STATE to the released top by the SEQ_STATE ECO on the
routed 1.0 top (specification, section SEQ_STATE (release 1.1)). Its partition is the 1.0 partition.
The ECO top signs off in run signoff_eco_1, and the release passed with the release bars from a clean
checkout in run make_signoff_4. Synthesis of the patched RTL gives 42,804 cells, and 57,692 cells are
placed (signoff_eco_1). The Murphi models were run again for 1.1 (run model_1).

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - target
     - specification
     - measured
     - run
   * - cells added
     - at most 1.5 times the estimate of 80
     - 93 (56 gates, 37 repeaters)
     - signoff_eco_1
   * - start cells moved or removed
     - none
     - none, with pins, pin order, outline and clock tree unchanged
     - signoff_eco_1
   * - lanes
     - no lane cell or wire changed, lane table within 0.5 ps of 1.0's at SS and FF
     - 288 cells and 1,161 nets unchanged, lane table equal to 1.0's in every entry
     - eco_seq_state_1, make_signoff_4
   * - timing
     - met at every corner
     - as 1.0 (the worst paths are lane outputs), the new paths +75.3 ps setup and +34.0 ps hold
     - signoff_eco_1, eco_seq_state_1

Release 1.2
-----------

Release 1.2 is release 1.1 with the port partition changed by the reset idle ECO, so that a core
reset alone no longer sends an old FIFO row with the burst marker high on the lanes (design review,
row E1). The FIFO's read side now reads empty from the moment its reset asserts, and its copy of the
published pointer has no clear of its own (specification, section ECOs). The ECO added one NAND2 to
the routed 1.0 partition and moved none of its cells. The 1.2 top is the layout of 1.1 as it is, with
the ECO partition's views and GDS. The ECO partition signs off in run signoff_idle_port_1 and the top
in run signoff_idle_top_1. The release passed with the release bars in run make_signoff_5.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - target
     - specification
     - measured
     - run
   * - partition ECO: cells added
     - at most 1.5 times the estimate of 2
     - 1 (a NAND2), 10 nets routed again
     - signoff_idle_port_1, eco_reset_idle_1
   * - partition ECO: start cells moved or removed
     - none
     - none, with ports, pins, pin order, outline and clock tree unchanged
     - signoff_idle_port_1
   * - partition ECO: timing
     - met at every corner
     - as 1.0 (+53.1 ps setup at SS, +4.4 ps hold at FF), the new paths +599.5 ps setup and
       +102.0 ps hold
     - signoff_idle_port_1, eco_reset_idle_1
   * - top: its own layout
     - no cell added or moved, nothing of the top changed
     - netlist, placement, base layers, wires on M1 to M7, clock tree, pins, pin order, outline and
       ports equal to 1.1's
     - signoff_idle_top_1
   * - top: lanes
     - lane table within 0.5 ps of 1.1's at SS and FF
     - equal to 1.1's in every entry (largest change 0.0 ps)
     - signoff_idle_top_1, make_signoff_5
   * - core reset alone after a clean stop
     - no lane word
     - none on any port, with each port's FIFO read pointer at each of the 32 rows
     - ``test=resets,coreidle,corecut``
   * - SEQ_STATE drain after the quiet read
     - 100 ns
     - 52.0 ns to the last lane word (56.4 ns from the pending bit's fall, against 71.7 ns)
     - ``test=portreset,seqstop``

The tests added for 1.2 are these:

- ``test=coreidle``: a core reset alone after the driver's stop, with every port's read pointer at
  each of the 32 rows,
- ``test=corecut``: 40 core resets in traffic, stepped across the pointer transfers,
- a check of the lane words after every core reset alone, in every run,
- ``test=seqcases``: a stopped port clock, and a read lost to a register reset during the poll,
- ``test=seqscan``: shift mode and the resets after it.

.. figure:: images/kamakura_bds_routed_reset_idle_1.png
   :alt: routed top of release 1.2, run signoff_idle_top_1

   The signed-off top of release 1.2 (run signoff_idle_top_1), drawn from its GDS by ``make
   routed-picture-idle``. The 21 memories are outlined in blue: four 2 x 2 clusters of bank macros,
   the four descriptor macros between clusters 1 and 2, and the schedule macro at the west end. The
   four partitions are outlined in orange along the south edge, with the channels between them, and
   the routing (M2 to M6, M7 hatched) is faded beneath. The stream band runs along the north edge and
   the crossbar band between the memories and the partitions.

Release 1.3
-----------

Release 1.3 is release 1.2 with a new port partition. Its drain prepares packets in a pipeline of four
stages at one packet per cycle, so that a burst whose first packet is a short remnant keeps reading and
completes its read-ahead in time (design review, row D23, and specification, sections Prefetch and
Packet preparation). The change reached the descriptor queue and the prefetch too, and synthesized
again the partition's cones differ for 3,646 of its 4,776 registers, so it was not made as an ECO in
the released netlist's free sites. The partition was laid out anew by the flow of 1.0 in the die, rows
and pins of 1.2 (run prepare_ahead_1). The top is the 1.2 layout as it is, with the new partition's
views and GDS. The slot spacing from which no on-time slot is skipped is derived in the
specification, section Latency, Slot spacing, and stated in the interface specification, section Slot
start.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - target
     - specification
     - measured
     - run
   * - no on-time slot skipped
     - none at the spacing of the interface specification
     - none in ``test=registers`` at seed 9, ``test=remnants``, ``test=remnantsizes`` and
       ``test=spacing`` at seeds 1 to 24, and none in 2,480 runs of the sweep at that spacing
     - verif_prepare_ahead_1
   * - partition boundary
     - ports, pins, pin order and outline of 1.2
     - unchanged
     - signoff_ahead_port_2
   * - partition timing
     - met at every corner
     - +73.1 ps setup at SS (the put stage), +6.9 ps hold at FF
     - signoff_ahead_port_2
   * - top: its own layout
     - no cell added or moved, nothing of the top changed
     - netlist, placement, base layers, wires on M1 to M7, clock tree, pins, pin order, outline and
       ports equal to 1.2's
     - signoff_ahead_top_1
   * - top: lanes
     - inside the window at SS and FF
     - equal to 1.2's in every entry (largest change 0.0 ps)
     - signoff_ahead_top_1, prepare_ahead_1
   * - burst contents, latency, line rate
     - as 1.2 where 1.2 did not skip, at most 10 cycles, at least 189.9 Gb/s
     - the same bench checks pass, 5 cycles, 190.0 Gb/s
     - signoff_ahead_top_1

The tests added for 1.3 are these:

- a check in every run that each slot start at the on-time spacing gives a burst, unless a reason
  that the specification allows holds,
- ``test=remnants`` and ``test=remnantsizes``: every remnant length of 1 to 8 bytes at the head of a
  burst on every port, the carry of a carry, runs of minimum-length packets in the smallest slots,
- ``test=spacing``: random windows at the on-time spacing and the fixed packet lengths of design
  review row G1,
- ``test=registers`` at seed 9, and ``test=coreidle`` and ``test=corecut`` each from its own random
  start.

Release 1.3 passed the release run from a clean checkout with the six configurations before it (run
make_signoff_6, with the before-and-after table of the change), and its hand-off views were written and
read back there.

The reset's way through the clear arc of the FIFO read side's synchronizer, which sign-off's timing
does not trace, is now a project check of ``make signoff`` on the 1.2 and 1.3 partitions (``make
idle-clear-arc``, ``make ahead-clear-arc``), seen to fail with the arcs untraced and on a slowed
netlist.

Release 1.4
-----------

Release 1.4 is release 1.3 with the top's handshake outputs held low from the assertion of every
reset (design review, row D24, and specification, sections Resets and Handshake outputs in reset).
``s_axis_tready`` is gated by the synchronized core reset, and the five AXI4-Lite ready and valid
outputs by the synchronized cfg and core resets, and the AXI4-Lite slave holds its state while the
core reset is asserted, so that an access in progress at a core reset completes after it. The RTL
assertion of a commit for every slot command now holds with a port clock stopped for any length (row
D25). The change is an ECO on the routed 1.1 top, which 1.2 and 1.3 keep, with the 1.3 partition,
which is unchanged (run eco_handshake_reset_1).

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - target
     - specification
     - measured
     - run
   * - handshake outputs in reset
     - low at every clock edge of the reset behind them, an access in progress at a core reset
       completed after it
     - ``test=handshakes`` and ``test=powerup`` pass; both fail on the 1.3 sources
     - verif_handshake_reset_1
   * - a stopped port clock
     - no RTL assertion fires, every port sends again after the driver's stop
     - ``test=portstop`` passes; it fails on the 1.3 sources
     - verif_handshake_reset_1
   * - cells added
     - at most 60
     - 30 gates, no repeater
     - eco_handshake_reset_1
   * - start cells moved or removed
     - none
     - none, with pins, pin order, outline and clock tree unchanged
     - eco_handshake_reset_1
   * - reset assertion to the outputs
     - one period of the sampling clock less the output delay
     - at SS 376.0 ps from ``core_rst_n`` to ``s_axis_tready`` (bound 488.9 ps), 685.4 ps to the
       AXI4-Lite outputs and 392.4 ps from ``cfg_rst_n`` (bound 887.8 ps), through clear arcs that only
       the project's check times
     - ``make handshake-clear-arc`` on the extraction of signoff_handshake_top_1
   * - lanes
     - no lane cell or wire changed, lane table within 0.5 ps of 1.3's at SS and FF
     - not compared with 1.3's (``make handshake-lanes`` was not run); no start cell moved, the lane
       table of the 1.4 top is inside the window, and sign-off's worst lane slacks equal 1.3's
     - signoff_handshake_top_1, make_signoff_7

The tests added for 1.4 are ``test=handshakes`` (a core reset at eight offsets in the cycle with a beat
offered, a cfg reset 400 ps after the edge that raises a response, and a core reset between the edge
that raises a ready and the divider's last edge, for a read and a write, each followed by an access),
``test=powerup`` (every reset asserted at once from a random start, with the releases as the
specification prescribes) and ``test=portstop`` (the input of row D25 with assertions on), in one run
from a random start. The bench holds at most twelve runs, so ``test=credits`` and ``test=sizes`` share
one run in the 1.4 run list.

Releases 1.0 to 1.3 keep faults D24 and D25: their handshake outputs keep their values until the first
clock edge of a reset, and their RTL assertion of a commit in time fires on a port clock stopped for
4,095 core cycles with run at 1. Release 1.4 keeps faults H1 and H2, which release 1.5 mends: at a core
reset alone it withdraws a waiting AXI4-Lite response before its handshake, and a master that uses its
890 ps can take a handshake that the slave then repeats or loses after the reset.

Release 1.5
-----------

Release 1.5 is release 1.4 with the AXI4-Lite handshake outputs kept up to the divider's last
``cfg_clk`` edge after a core reset asserts (design review, rows H1, H2, I1 and I2, and specification,
sections Resets and AXI4-Lite outputs at the divider's last edge). In a core reset the five outputs are
gated by the divider's reset or a new restart flop that follows it, and the divider starts one core
cycle after its reset releases, so the gating changes only at core edges at which ``cfg_clk`` does not
rise. The register file's sequence runs at every ``cfg_clk`` edge again. Master and slave therefore
take the same handshake at the last edge, the outputs go low a core cycle later, and an access in
progress completes once after the reset. ``s_axis_tready`` and the gating by the cfg reset are those of
1.4. The change is an ECO on the routed 1.4 top, with the 1.3 partition, which is unchanged (run
eco_axil_last_edge_1). The later start of ``cfg_clk`` makes the rule for releasing both resets 21 core
cycles instead of 20 (specification, section Minimum lengths).

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - target
     - specification
     - measured
     - run
   * - AXI4-Lite outputs at the divider's last edge
     - as the edge before raised them and unchanged in the 890 ps before it, the handshake there taken
       by master and slave, low from then until the core reset ends, the access completed once after it
     - ``test=lastedge``, ``test=earlymaster`` and ``test=handshakes`` pass; all three fail on the 1.4
       sources. The outputs go low a core cycle after the last edge, at a core edge at which
       ``cfg_clk`` does not rise
     - verif_axil_last_edge_1
   * - cells added and removed
     - at most 6 added and the 23 gates that held the sequence removed
     - a flop and 3 gates added, no repeater, 23 removed
     - eco_axil_last_edge_1
   * - start cells moved
     - none
     - none, with pins, pin order, outline and clock tree unchanged but the new flop
     - signoff_last_edge_top_1
   * - reset assertion to the outputs
     - one period of the sampling clock less the output delay
     - at SS 376.0 ps from ``core_rst_n`` to ``s_axis_tready`` (bound 488.9 ps) and 390.9 ps from
       ``cfg_rst_n`` to the AXI4-Lite outputs (bound 887.8 ps); ``core_rst_n`` has no path to the
       AXI4-Lite outputs
     - ``make last-edge-clear-arc`` on the extraction of signoff_last_edge_top_1
   * - lanes
     - no lane cell or wire changed, lane table within 0.5 ps of 1.4's at SS and FF
     - 288 cells and 1,161 nets unchanged, largest change 0.0 ps (``LANES UNCHANGED``)
     - ``make last-edge-lanes``
   * - flat timing
     - met with the partition's netlist and parasitics under its four instances
     - +4.1 / +3.2 ps setup and hold at SS, +6.6 / +6.9 ps at FF, as in 1.3 and 1.4
     - ``make last-edge-flat-timing``
   * - hand-off views
     - written and read back, the model within 0.5 ps of the netlist at the stream, AXI4-Lite and
       ``slot_start`` pins
     - every view read back and matched, the model at most 0.34 ps optimistic (a stream input's hold
       at SS) and 0.0 to +0.1 ps at the AXI4-Lite outputs (run handoff_5, design review, row D26)
     - ``make last-edge-handoff``

The tests added for 1.5 are ``test=lastedge`` (a read and a write response waiting at the divider's last
edge, with a master that takes the pins at its edge, taken there and after the reset) and
``test=earlymaster`` (a master that takes the pins 889 ps before its edge and drives other values on
the lines after each handshake, for a read address, a write address and data, and a read and a write
response, with the core reset at 18 offsets from 30 to 1,730 ps before the handshake edge), and
``test=handshakes`` follows the mended rule at the last edge. They join the run of ``test=powerup``,
``test=handshakes`` and ``test=portstop``. The testbench's AXI4-Lite agent and checks now take the pins
as they stood before each edge, every run checks that no ready or valid output changes in the 890 ps
before a ``cfg_clk_out`` edge, that a response shown and not taken is still shown at the next edge, and
that the outputs are low from a core cycle after the divider's last edge until the core reset ends, and
the bench releases the cfg reset 21 core cycles after the core reset (verif_axil_last_edge_1).

Figures of releases 1.1 and 1.2
-------------------------------

The targets table of the README gives the partition and the top of 1.0. The ECO top of 1.1 and the
top of 1.2 have the same figures in every row (timing, lane window, clock trees, slew, IR drop, power
to 0.01 mW, SLVT share, coverage, outline, routing, DRC and LVS) except the cell counts of 1.1
(signoff_eco_1 and signoff_idle_top_1, and the project's checks on their layouts in eco_seq_state_1
and make_signoff_5). The ECO partition of 1.2 equals the 1.0 partition in every row but one cell and
its wire length (signoff_idle_port_1).

Sign-off figures
================

The figures below are those of the 1.0 partition (run signoff_port_7) and the 1.0 top (run
signoff_top_5). Figures of paths that touch a memory rest on its typical-only timing view, and power
and IR drop rest on the specification's memory estimates, so all of these are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - figure
     - partition
     - top
   * - setup, func
     - +53.1 ps at SS, +310.4 ps at TT, +418.7 ps at FF
     - +4.1 ps at SS (a lane marker), +6.4 ps at TT, +6.6 ps at FF
   * - setup, shift
     - +496.3 ps at SS
     - +5489.2 ps at SS
   * - hold
     - +32.2 ps at SS, +15.0 ps at TT, +4.4 ps at FF
     - +3.2 ps at SS (a lane output), +10.2 ps at TT, +8.0 ps at FF
   * - IR drop
     - 0.25%
     - 0.94%, with each partition's 4.93 mW at its pins
   * - power
     - 4.93 mW
     - 126.0 mW: 30.9 mW of its own cells, 75.0 mW of memory estimates and 19.7 mW of partitions
   * - coverage
     - 100% of lines, 99.7% of branches
     - 100% of lines, 99.7% of branches
   * - cells
     - 11,989 synthesized, 14,436 placed and routed
     - 43,035 synthesized, 57,599 placed and routed
   * - outline
     - 4,403.6 um2 (66.36 x 66.36 um, 68.3% after routing)
     - 62,752.2 um2 (325.51 x 192.78 um, 63.5%)
   * - routing
     - no violation in the router's own count, no global routing overflow
     - no violation in the router's own count, global routing 780 tracks over the adjusted capacity
       (run route_top_4)

Every lane bit is within -26.8 to +0.9 ps of its lane clock at SS and within -16.3 to -1.6 ps at FF
(lane table), and sign-off's lane checks with 35/10 ps uncertainty pass. The slot latency is 5 core
cycles at every port, measured at the port FIFOs by ``make slot-latency``, and the testbench's bound
from the pins reads 6.

Status
======

Signed off
----------

The partition and the top of 1.0, the ECO top of 1.1, the ECO partition and the top of 1.2, the
partition and the top of 1.3, and the ECO tops of 1.4 and 1.5 pass the sign-off command whole (runs
signoff_port_7, signoff_top_5, signoff_eco_1, signoff_idle_port_1, signoff_idle_top_1,
signoff_ahead_port_2, signoff_ahead_top_1 and, for the 1.4 and 1.5 tops, make_signoff_7 and
make_signoff_8, after runs signoff_handshake_top_1 and signoff_last_edge_top_1 recorded their figures).
Release 1.1 passed with the release bars from a clean checkout in run make_signoff_4, release 1.2 in run
make_signoff_5 at commit 53f1dcc, release 1.3, with all seven configurations, in run make_signoff_6 at
commit 6979d4e, release 1.4, with the three configurations that it touched, in run make_signoff_7 at
commits 0e7b589 and b8a93d1, and release 1.5, with its top and the 1.3 partition, in run make_signoff_8
at commits 48484c1 and 90e7286.
``signoff/pending`` is empty. Release 1.5 passed again, with the hand-off views written and read
back and every project check of its top, from a clean checkout of commit 33640a4 in run
make_signoff_9.

Closed work
-----------

The following work is closed:

- the specification, the interface specification and the design review (rows R1 to R13, S1 to S5
  and D1 to D23, for SEQ_STATE E1 to E10, for the reset idle change F1 to F20, with E1 fixed in 1.2,
  for the drain change G1 to G16, with D23 fixed in 1.3, for the handshake change H1 to H9, with H1
  and H2 fixed in 1.5, and for the last-edge change I1 to I12),
- the Murphi models, run again for 1.1 (model_1),
- the reference model, RTL and testbench at full size,
- constraints of both modes at both levels,
- synthesis, floorplan, power grid, scan, placement, clock trees, routing, timing repair after
  routing, the lane trim, fill and GDS at both levels,
- the SEQ_STATE ECO on the routed 1.0 top and its tests,
- the reset idle ECO on the routed 1.0 partition and its own sign-off configuration, with the 1.0
  partition as its frozen start and three planted mutants caught (the 1.1 RTL among them),
- the 1.2 top's configuration, which holds every kind of its own layout to the 1.1 top,
- the tests of 1.2 (section Release 1.2),
- the drain change of 1.3, its partition laid out anew within the 1.2 boundary, its sign-off
  configurations, its tests and its slot spacing rule (section Release 1.3),
- the clear arc check of the reset's way to the lane register, on the 1.2 and 1.3 partitions,
- the handshake ECO of 1.4 on the routed 1.1 top, its sign-off configuration with five planted
  mutants, its tests (section Release 1.4) and the clear arc check of the resets' assertion to its
  handshake outputs,
- the last-edge ECO of 1.5 on the routed 1.4 top, its sign-off configuration with five planted
  mutants of the change, its tests (section Release 1.5), and the project's checks of the 1.5 top:
  lane table and comparison with 1.4, clock figures, cell mix, flat timing, the clear arc check, the
  shift simulation and the patched sources' checks,
- the partitions' views, one corner a session,
- the hand-off views of the 1.5 top (run handoff_5), made with ``HANDOFF_VARIANT=axil_last_edge``, its
  timing model written with the core reset term cut at the AXI4-Lite handshake outputs, those of the
  1.3 top (runs handoff_4 and make_signoff_6), made with ``HANDOFF_VARIANT=prepare_ahead``, and those
  of 1.2, 1.1 and 1.0 with ``HANDOFF_VARIANT=reset_idle``, ``eco`` and ``base``, read back with the
  timer, the router and the layout viewer,
  with plain SDC for the netlist and for the model, and with the model's stream, AXI4-Lite and
  ``slot_start`` arcs held to the 0.5 ps margin that the integration notes give the chip,
- the integration notes,
- the lane table at SS and FF from extracted parasitics,
- the slot latency at the port FIFOs,
- the scan shift simulations,
- the four-state check of the resets,
- CI with coverage, mutants and the RTL's assertions, on the 1.0 sources and on the patched copies of
  every release.

The project's own checks pass on the four top layouts of 1.0 to 1.3 and on the 1.5 top, and on the 1.4
top the lane table, clock figures, cell mix and the reset clear arc check ran and passed. Each check was also seen
to fail on a faulty input: the lane table, the clock figures, the cell mix, flat timing of both levels (the 1.2, 1.3 and
1.4 and 1.5 tops with their partitions' netlists and parasitics), the clear arc checks, the shift simulations
through every chain, the four-state check, the slot latency, the assertion checks, and the comparison
of each ECO top's lanes with the release before it.

Open items
----------

- ``make signoff`` with all nine configurations has not been run at a commit of 1.4 or 1.5. The
  release runs of 1.4 and 1.5 (make_signoff_7 and make_signoff_8) signed off the configurations that
  each touched; the others are unchanged since make_signoff_6. With six top runs of about 46 minutes
  in the chain, the whole target would take over five hours, over the four hours aimed at.
- The project's checks of the 1.4 top that release 1.4 left unrun (its lane comparison with 1.3, flat
  timing, shift simulation and hand-off views) were not run for 1.4; release 1.5 replaces that top,
  and all of them ran on the 1.5 top.
- The bench's twelve runs take 94 s at the 1.5 top (signoff_last_edge_top_1, beside other runs) and
  59 s at the 1.3 partition and 52 s at the 1.3 top in the release run
  (make_signoff_6; 47 s and 56 s in signoff_ahead_port_2 and signoff_ahead_top_1), over the 40 s
  that keeps gate simulation and mutants quick (the partition's mutants took 20 min, the top's 45).
- ``make signoff`` took 3 h 52 min in make_signoff_6, just inside the four hours aimed at. The
  slowest partition run and the four top runs, one after another, set that time; at ten jobs a top
  run used at most 25.5 GiB of the 47 GiB.

Fault D23, open from 1.0 to 1.2 and fixed in 1.3, was found while release 1.2 was tested. With slot
starts at the minimum spacing of a 60-word slot, a port whose next burst began with a packet remnant of
at most 8 bytes could not complete its read-ahead by the slot start, so it skipped a slot that came on
time, and then that destination's later visits too. ``test=registers`` with seed 9 showed it
(destinations 4 and 5 lost four visits each).

Weaknesses
----------

The following weaknesses are known and left as they are:

- The reset reaches the lane register through the clear arc of the read side's reset synchronizer,
  which sign-off's timing does not trace. The project's clear arc check times it on each signed-off
  partition (763.3 ps from the core reset pin at SS on the 1.2 partition, 642.7 ps on the 1.3
  partition, against 888.9 ps). The word that a reset can partly clear at the first edge was tested
  only with delay-free RTL and planted variants, not in a gate-level simulation with delays (design
  review, rows F3 and F4).
- The partitions of 1.0 and 1.1 keep the stale word at a core reset alone and the same race at a port
  reset (rows E1 and F5). Their views stay buildable for those releases only.
- The write side's copy of the read pointer is still cleared at once by a reset, so for a moment the
  write side of a full FIFO sees room, as in 1.0. The write side is in reset by then (row F9).
- A mutant that raises SEQ_STATE.stopped one cycle late survives. The first read after a write of run
  is sampled 11 core edges later, so no read sees it, and it can only delay the quiet state.
- Global routing of the top ends with 780 tracks over the adjusted capacity (from 1,591), all on the
  horizontal layers of the crossbar band over partitions 1 and 2 (run route_top_4). Detailed routing
  and the routes of both ECOs end with no violation.
- The lanes pass with little to spare. The worst lane bit has 4.1 ps of setup and 3.2 ps of hold
  slack at SS in sign-off, so a change to the lane stage or its routes needs the lane trim and the
  lane table again.
- The timing model in the hand-off cannot carry the lane window. It has no common clock path, so its
  derated lane arcs are up to 11 ps wider than the layout on each side (the integration notes give
  the rule). Its AXI4-Lite arcs through ``cfg_clk_out`` are 22 to 43 ps pessimistic, and its stream,
  AXI4-Lite and ``slot_start`` arcs up to 0.35 ps optimistic, within the 0.5 ps margin that the chip
  adds.
- Sign-off's comparison of the final netlists with the RTL rests on 20,000 random cycles rather than
  a proof for some compare points: 32 of 14,470 at the partition (the CRC's word register) and 5 of
  36,653 at the top (the stream slave's beat byte count). The ECO levels are alike.
- The lane multicycle exception (specification, section Lane timing exception) rests on the
  structural argument and the testbench's per-lane check, not on a formal proof.
- The top's mutant of a bank group's round-robin pointer survives in sign-off. The RTL's assertion
  catches it in ``test=samegroup``, but the sign-off mutant runs leave assertions out, and no pin
  shows it. With the pointer of way 0 of bank group 1 held, a read waited at most 4 cycles at the head
  of its queue instead of 3 (the bound is 5), and credit pulses moved in time and order within their
  allowed window. Lanes, words per port, ``s_axis_tready`` stalls and header latency from the pins
  were unchanged (verif_reset_idle_1).
- The slot spacing of 1.3 rests on measurement, with 4 cycles over the worst chain found, and not on
  a proof. Slots of 28 to 81 words must be spaced by more than their own length.
- At the 1.3 spacing the 1.2 drain passes ``test=remnants`` and ``test=remnantsizes``, so in the run
  list only ``test=registers`` at seed 9 fails it, and ``test=spacing`` at some seeds. The no-skip
  check excuses skips near another port's burst of the same destination and after early slots by time
  windows (verif_prepare_ahead_1).
- Releases 1.0 to 1.2 keep fault D23 and their views stay buildable for those releases only.
- Releases 1.0 to 1.3 keep faults D24 and D25.
- Release 1.4 keeps faults H1 and H2: at a core reset alone it withdraws a waiting AXI4-Lite response
  before its handshake, and a master that uses its 890 ps can take a handshake that the slave then
  repeats or loses after the reset. Its views stay buildable for that release only, and their timing
  model keeps fault D26: it is optimistic at the AXI4-Lite handshake outputs.
- The resets' assertion reaches ``s_axis_tready`` and, from the cfg reset, the AXI4-Lite outputs of
  the 1.4 and 1.5 tops through the synchronizers' clear arcs, which only the project's clear arc
  check times, not sign-off.
- The divider's restart flop of 1.5 and its run term are off the scan chains and are tested only
  through the divider's function (design review, row I5).
- The 1.5 tests run in delay-free simulation. The review's sweeps with single SS and FF delays from
  the layout found no case, but no timed gate-level simulation of the last edge was run.
- No planted design fault shows the commit check ``command_commit_in_time`` firing on a command that
  never commits with its port clock running; its planted fault is one of the check itself (the
  mutant ``commit_age_in_core_cycles``).
- ``make last-edge-lanes`` compares the 1.5 top's lanes with the 1.4 top's from the flow's own
  extraction of both layouts, not from sign-off's, so that the 1.4 top needs no sign-off run in a
  release run of 1.5; the lane window itself is checked on sign-off's extraction of the 1.5 top.

Surviving mutants
-----------------

Besides the two survivors listed under Weaknesses (SEQ_STATE.stopped raised one cycle late, and a
bank group's round-robin pointer at the top), the surviving mutants each have a written reason and
change no output under legal inputs:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - mutant
   * - partition
     - a reset synchronizer's scan bypass
   * - partition (1.0 to 1.2)
     - a register loaded in states that never read it
   * - top
     - the lane word at the first edge of a port reset
   * - top
     - the CRC's done flag in its first cycle
   * - top
     - a command register loaded in the first cycle of a core reset

Build targets
=============

``make ci`` is the test command that CI runs. It runs the sign-off command on the sources, the
testbench, coverage and mutants at both levels and on the patched sources of every release (nine
configurations side by side), the partition's flow to GDS with its checks, equivalence, shift
simulation and timing views, the top's placement with its twenty scan chains, the floorplan checks,
the early constraint checks of both levels and of the 1.3 partition placed, the slot latency at the port FIFOs and the faults of the
RTL's assertions, on the 1.0 sources and on the patched ones. The other targets are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make signoff``
     - Every level of 1.0 is rebuilt to GDS, then the SEQ_STATE ECO is run on the top, the reset idle
       ECO on the partition, the 1.3 partition is laid out and merged into the 1.3 top, and the
       handshake ECO is run on the routed 1.1 top for 1.4 and the last-edge ECO on the routed 1.4 top
       for 1.5. The sign-off command runs on the nine configurations (``SIGNOFF_FLAGS=--release`` for the release bars; ``SIGNOFF_RUNS`` and
       ``SIGNOFF_GROUPS`` can name a part of them, in the same order), the partitions beside the top's
       builds and the tops one at a time. The project's own checks run on the six top layouts: lane
       table, clock figures, cell mix, flat timing, the shift simulations, the four-state check, the
       slot latency and the assertion faults, each with its seen failure, and each ECO top's lanes
       against the release before it (``make eco-checks``, ``make idle-checks``, ``make ahead-checks``,
       ``make handshake-checks``, ``make last-edge-checks``), the clear arc check on the 1.2 and 1.3
       partitions, the clear arc check of the resets' assertion to the handshake outputs of the 1.4 and
       1.5 tops (``make handshake-clear-arc``, ``make last-edge-clear-arc``, seen to fail in their
       ``-fault`` targets), and the 1.5 hand-off views written and read back with the read-back checks'
       faults. The target ends with the exit status of every step.
   * - ``make gds-port``, ``make gds-top``
     - one level from synthesis to GDS
   * - ``make gds-eco``
     - the patched sources, their synthesis, the SEQ_STATE ECO on the routed 1.0 top, and its fill,
       reports and GDS
   * - ``make gds-idle``
     - the sources with both ECOs' patches, the patched partition's synthesis, the reset idle ECO on
       the routed 1.0 partition with its fill, reports, GDS and views, and the 1.2 top's GDS with the
       ECO partition merged in
   * - ``make gds-ahead``
     - the sources with the patches of 1.1, 1.2 and 1.3, the 1.3 partition's synthesis, its layout
       within the 1.2 outline and pins to GDS and views, and the 1.3 top's GDS with it merged in
   * - ``make gds-handshake``
     - the sources with the patches of 1.1 to 1.4, the patched top's synthesis, the handshake ECO on the
       routed 1.1 top with the 1.3 partition's views, and its fill, reports and GDS
   * - ``make gds-last-edge``
     - the sources with the patches of 1.1 to 1.5, the patched top's synthesis, the last-edge ECO on the
       routed 1.4 top with the 1.3 partition's views, and its fill, reports and GDS
   * - ``make place-port``, ``make place-top``
     - one level to detailed placement, with the placed checks in both modes
   * - ``make handoff``
     - The top's GDS, abstract, timing views at three corners with the partition's, netlist,
       parasitics, plain constraints of both modes for the netlist and for the model, and the lane
       table (written by ``make signoff``) in ``build/handoff/<variant>``. They are taken from the
       layout of the flow variant ``HANDOFF_VARIANT`` (``axil_last_edge`` for release 1.5 unless set,
       ``handshake_reset`` for 1.4, ``prepare_ahead`` for 1.3, ``reset_idle`` for 1.2, ``eco`` for 1.1, ``base`` for 1.0), with the partition's abstract, netlist and parasitics of
       the same release.
   * - ``make handoff-check``
     - Every hand-off view is read back with the timer, the router and KLayout, the constraints are
       checked as plain SDC, the model's lanes are compared with the lane table, and its stream,
       AXI4-Lite and ``slot_start`` ports are timed against the netlist at SS, TT and FF.
       ``make handoff-check-fault`` shows it failing on a model without one lane bit's arcs and
       ``cfg_clk_out``'s arc, ``make handoff-check-compare-fault`` on a model 2 ps optimistic at one
       stream pin, over its 0.5 ps margin, and ``make handoff-check-sdc-fault`` on constraints with a
       Tcl variable. ``make last-edge-model-fault`` shows the 1.5 timing model's steps stopping on a
       layout whose core reset term outlasts the ``cfg_clk`` paths at the handshake outputs.
   * - ``make equiv-port``
     - equivalence of the placed partition with its RTL
   * - ``make check-floorplan``
     - floorplan and scan targets of both placed levels
   * - ``make shift-port``, ``make shift-top``
     - shift simulation through every scan chain of a placed level
   * - ``make xcheck``
     - four-state simulation of the resets, every control output checked
   * - ``make slot-latency``
     - the sustained workload with a probe on each port FIFO. ``make slot-latency-fault`` shows it
       failing on a delayed copy of the sequencer.
   * - ``make assertion-faults``
     - the RTL's assertions seen to fail on copies with a held round-robin pointer and a request in
       reset, and on the 1.4 and 1.5 sources also with the divider started one core cycle early
   * - ``make sim``
     - every testbench run in the four-state simulator
   * - ``make model``
     - the Murphi protocol models (outside CI, needs the Debian package rumur)
   * - ``make picture``, ``make routed-picture``, ``make routed-picture-eco``,
       ``make routed-picture-idle``, ``make routed-picture-ahead``, ``make routed-picture-handshake``,
       ``make routed-picture-last-edge``
     - pictures of both placed levels, of the routed top from its GDS, of the routed 1.1 top with its
       added cells marked, and of the routed 1.2, 1.3, 1.4 and 1.5 tops. The routed pictures outline every
       memory and partition.
