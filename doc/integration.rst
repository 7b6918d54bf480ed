===============================
Kamakura-BDS integration notes
===============================

``kamakura_bds`` is a hard block of 325.512 x 192.78 um in ASAP7, clocked at 1.125 GHz. It holds four
hardened copies of the port partition ``bds_port`` along its south edge and 21 SRAM macros, routes on M1
to M7 and leaves M8 and M9 to the chip. Its ports and their protocols are given in the interface
specification, and its function in the specification. These notes give what the chip needs to place,
supply, clock, time and test the block.

Release 1.2 is release 1.1 with the port partition changed by an ECO, so that a core reset alone no
longer sends an old FIFO row on the lanes (section Resets). The top's own layout is that of 1.1, which
added the register SEQ_STATE as an ECO on the routed 1.0 top (section SEQ_STATE and stopping the block).
The views of 1.2 are made from the 1.1 top with the ECO partition's abstract, timing views and GDS in
place of 1.0's. The figures below come from runs handoff_2 and handoff_3 on the 1.0 layout and from the
release runs that read back the views of each release, as each table names. In run make_signoff_5 the
views of 1.2 were written and read back from a clean checkout. Every figure that the check prints
equals that of the 1.1 views, the model's optimism included (at most 0.35 ps, within its 0.5 ps
margin), but for the worst shift-mode setup slack on the model, +9432.7 ps against +9410.8 ps.

Release 1.3 is release 1.2 with a new port partition, whose drain prepares the next packet while the
current one is read, so that a burst beginning with a short packet remnant no longer misses its
read-ahead and skips a slot that came on time (section Slot starts). The partition keeps the outline,
pins and pin order of 1.2 but is placed, clocked and routed anew, so its views are new. The top's own
layout is that of 1.2, and its lane table was measured again on the 1.3 top and equals 1.2's. The
views of 1.3 were written and read back in run handoff_4, and every figure that the check prints
equals that of the 1.2 views.

Release 1.4 is release 1.3 with the top's handshake outputs held low from the assertion of every
reset (section Resets). It is an ECO of 30 cells on the routed top that releases 1.1 to 1.3 share, with
the 1.3 partition, so the top's abstract, pins and lane stage are those of 1.3, and its netlist,
GDS, parasitics, timing views and function-mode constraints are new. The views of 1.4 were not
written and read back in a release run, and their timing model is optimistic at the AXI4-Lite
handshake outputs (section Timing model limits).

Release 1.5 is release 1.4 with the AXI4-Lite handshake outputs kept up to the divider's last
``cfg_clk_out`` edge after a core reset asserts, so that master and slave take the same handshakes
there (section Resets). It is an ECO on the routed 1.4 top that adds one flop and three gates and
removes 23 gates, with the
1.3 partition, so the abstract, pins and lane stage are again those of 1.3, and the netlist, GDS,
parasitics, timing views and function-mode constraints are new. The views of 1.5 were written and read
back in the release run make_signoff_9, from a clean checkout, and every view matched. Their timing model takes the AXI4-Lite handshake outputs from the ``cfg_clk`` paths alone
(section Timing model limits).

Views
=====

``make handoff`` collects the views of the routed top in ``build/handoff/<variant>``, from the layout of
the flow variant that ``HANDOFF_VARIANT`` names: ``axil_last_edge``, the top of release 1.5, unless it
is set, ``handshake_reset`` for release 1.4, ``prepare_ahead`` for release 1.3, ``reset_idle`` for release 1.2, ``eco`` for release 1.1 or
``base`` for release 1.0. The partition's views
come from the same release.
``make handoff-check`` reads each of them back with the timer, the router and the layout viewer, and
times the model against the netlist. The views of run handoff_3 were made from the layout of the build
inputs of commit c742729 with the view scripts of commit 600aa3e.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - file
     - content
     - made by, corners and modes
   * - ``kamakura_bds.gds``
     - layout, top cell ``kamakura_bds``, the partitions merged in
     - the flow's GDS merge
   * - ``kamakura_bds.lef``
     - abstract: outline, pins, supplies, obstructions
     - the router's abstract writer
   * - ``kamakura_bds_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model, with an arc from ``core_clk`` to ``cfg_clk_out``
     - the timer, one session a corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, mode ``func``
   * - ``kamakura_bds.v``
     - netlist of the top, partitions and memories as cells
     - the flow's final netlist
   * - ``bds_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the partition's timing model, which the netlist needs
     - as the top's models, from the partition's routed layout
   * - ``bds_port.lef``, ``bds_port.v``, ``bds_port.spef``
     - the partition's abstract, netlist and parasitics, for flat timing of the block
     - the partition's routed layout (from release 1.2 on, the ECO partition)
   * - ``kamakura_bds.spef``
     - parasitics of the top's nets
     - the flow's extraction of the routed top (ASAP7 has one RC set)
   * - ``kamakura_bds_func.sdc``, ``kamakura_bds_shift.sdc``
     - constraints of both modes for the netlist with its parasitics
     - the timer, from the routed layout at SS
   * - ``kamakura_bds_func_model.sdc``, ``kamakura_bds_shift_model.sdc``
     - constraints of both modes for the timing model, on the block's ports
     - the same, the block's own objects left out
   * - ``kamakura_bds_lane_table.txt``
     - offsets of every lane bit from its lane clock
     - ``make lane-table``, from sign-off's extracted layout at SS and FF

The parasitics are the flow's own extraction, while sign-off extracts afresh. The netlist timed with
them and the constraints gives the signed-off worst slack within 0.2 ps at SS and FF.

The memories are the kit's ``fakeram_256x64`` (16), ``fakeram7_256x32`` (4) and ``fakeram7_64x28`` (1).
Their LEF and Liberty views come from the kit, which has no layout of them, so the GDS holds them as
empty cells of those names, placed, for the chip's merge to fill.

The constraints are plain SDC. Every line is a comment or a command of SDC with its objects in braces,
and no file holds a Tcl variable, a control command or a ``source``. The netlist's files hold the
project's SDC as the timer holds it on the routed layout, with the reference pins of the port budgets
resolved to registers of the netlist. They also hold ``set_disable_inferred_clock_gating`` on the
divider's clock mux. A reader without that command must keep the mux's inputs free of an inferred clock
gating check by its own means, since ``scan_mode`` is held by case analysis in both modes and the mux
passes one clock.

The model's files name the block's ports and the clocks defined on them only. They leave out ``cfg_clk``,
the budgets of the stream, ``slot_start`` and scan ports, which are taken at the block's registers, the
memories' derates and the port drivers. In ``func``, ``cfg_clk_out`` is derived from ``core_clk`` at its
pin and the AXI4-Lite budgets are taken against it (section AXI4-Lite timing). The model is written in
``func``, in which the clock mux selects the divider, so it has no path from ``core_clk`` to
``cfg_clk_out`` through the mux's scan leg. The ``shift`` file therefore leaves ``cfg_clk_out`` and the
AXI4-Lite tester budgets out.

Pins
====

Every signal pin is a single rectangle at the outline, 0.084 um deep. The pins of one edge use one layer.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - edge
     - layer
     - pins
     - signals
   * - north
     - M5
     - 318
     - ``core_clk`` (1.4 um west of the middle), ``core_rst_n``, ``s_axis_*``
   * - west
     - M4
     - 109
     - ``s_axil_*``, ``slot_start``, ``cfg_rst_n``, ``cfg_clk_out``
   * - south
     - M5
     - 296
     - for each port p: ``port<p>_lane<l>_data``, ``_marker`` and ``_clk``, ``port_clk<p>``,
       ``port_rst_n[p]``
   * - east
     - M4
     - 42
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
   * - grid
     - M7
     - 2
     - ``VDD`` and ``VSS``, 30 straps each, and one short ``VDD`` strap

The south pins of port p lie on 74 slots 0.864 um apart, in PHY order from west to east: lanes 0 and 1,
then ``port_clk<p>`` and ``port_rst_n[p]``, then lanes 2 and 3. In each lane they are data bits 0 to 7,
the lane clock, data bits 8 to 15 and the marker. The ports follow in port order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - first slot (``port<p>_lane0_data[0]``)
     - last slot (``port<p>_lane3_marker``)
   * - 0
     - x = 19.692 um
     - x = 82.764 um
   * - 1
     - x = 94.044 um
     - x = 157.116 um
   * - 2
     - x = 168.444 um
     - x = 231.516 um
   * - 3
     - x = 242.796 um
     - x = 305.868 um


Supply
======

``VDD`` and ``VSS`` are vertical M7 straps, 0.544 um wide, from y = 0.531 to 192.249 um. They come in
30 pairs 10.8 um apart, with 0.128 um between a ``VSS`` strap and the ``VDD`` strap east of it. A 31st
``VDD`` shape, from y = 1.293 to 71.781 um at x = 236.48 um, stands in the channel between partitions 2
and 3, where the grid generator added it because the core straps stop 0.5 um short of the partitions.
The drop analysis fed every shape over its whole length, so the chip must join each of them from its
own M8 straps along the whole length.

In run signoff_top_5 the block draws 126.0 mW on the sustained workload at TT (0.7 V), which is 180 mA
on each rail, or about 6 mA a strap. Of that, 75.0 mW are the specification's estimates for the
memories, 19.7 mW the four partitions and 30.9 mW the top's own cells. The drop limit of 3% of the supply
is shared by the levels. The top's analysis, fed over the whole length of its M7 straps and with each
partition's current drawn at its pins, gives 0.94% (run signoff_top_5), and the partition's own
analysis adds 0.25% (run signoff_port_7). The block therefore uses 1.19% of the 3%, and leaves the chip
1.81% (12.7 mV) between its bumps and the block's straps.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 16 22

   * - clock
     - source
     - period
     - uncertainty setup / hold
     - relation
   * - ``core_clk``
     - the chip, pin on the north edge
     - 888.9 ps
     - 25 / 10 ps
     -
   * - ``port_clk0`` to ``port_clk3``
     - the chip, pin of each port on the south edge
     - 1280 ps
     - 35 / 10 ps
     - asynchronous to ``core_clk`` and to each other
   * - ``cfg_clk``
     - ``core_clk`` divided by two inside
     - 1777.8 ps
     - 50 / 10 ps
     - synchronous to ``core_clk``
   * - ``cfg_clk_out``
     - ``cfg_clk`` forwarded to its pin
     - 1777.8 ps
     - 50 / 10 ps
     - clocks the AXI4-Lite master
   * - ``port<p>_lane<l>_clk``
     - ``port_clk<p>`` forwarded to its pin
     - 1280 ps
     - 35 / 10 ps
     - clocks the PHY's lane

The uncertainties are the only allowance for the jitter of each source, so the chip must keep the
cycle-to-cycle jitter of ``core_clk`` and of each port clock within the setup uncertainty of that clock.

The ``core_clk`` budgets of the stream and ``slot_start`` are taken against the clock edge at the
block's registers, so the chip must balance its tree to the block's own insertion. The timing model
gives that insertion as the clock tree path of ``core_clk``. The clock figures of run signoff_top_5 give
307.2 ps at SS through the partitions.

``cfg_clk_out`` rises 283.6 to 330.6 ps after ``core_clk`` at SS, 212.2 to 245.9 ps at TT and 173.3 to
200.1 ps at FF, and the lane clocks rise 147.4 to 184.8 ps and 90.7 to 110.8 ps after their port clock at
SS and FF, on the netlist with its parasitics and derated as the constraints set.


AXI4-Lite timing
================

The AXI4-Lite master must be clocked from ``cfg_clk_out``. Its signals have 890 ps outside the block in
each direction, from the rising edge of ``cfg_clk_out`` at the block's pin (specification, section Port
budgets), and one ``cfg_clk`` period (1777.8 ps) from edge to edge. On the netlist, ``cfg_clk_out`` is
a generated clock of ``cfg_clk`` at the output, and ``cfg_clk``'s registers launch and capture the
interface.

The timing model refers ``cfg_clk``'s registers to the rising edge of ``core_clk``, with the divider's
delay in their arcs, and carries ``cfg_clk_out`` as an arc from the rising edge of ``core_clk`` (282.3 ps
early and 297.6 ps late at SS, at the smallest slew and load of its table and with no derate). The
model's ``func`` file defines ``cfg_clk_out`` at the output, derived from ``core_clk`` divided by two, so
that the timer takes its latency from that arc. Only every other ``core_clk`` edge is a ``cfg_clk``
edge, so the file relates the two clocks with multicycles, and puts ``cfg_clk``'s uncertainty on the
paths into the model::

    create_generated_clock -name cfg_clk_out -source [get_ports {core_clk}] -master_clock [get_clocks {core_clk}] -divide_by 2 [get_ports {cfg_clk_out}]
    set_clock_uncertainty -from [get_clocks {cfg_clk_out}] -to [get_clocks {core_clk}] -setup 50.0000
    set_clock_uncertainty -from [get_clocks {cfg_clk_out}] -to [get_clocks {core_clk}] -hold 10.0000
    set_multicycle_path 2 -setup -end -from [get_clocks {cfg_clk_out}] -to [get_clocks {core_clk}]
    set_multicycle_path 1 -hold -end -from [get_clocks {cfg_clk_out}] -to [get_clocks {core_clk}]
    set_multicycle_path 2 -setup -start -from [get_clocks {core_clk}] -to [get_clocks {cfg_clk_out}]
    set_multicycle_path 1 -hold -start -from [get_clocks {core_clk}] -to [get_clocks {cfg_clk_out}]

A chip that times its AXI4-Lite master on the model, from ``cfg_clk_out`` through its own tree, must
keep these settings between ``cfg_clk_out`` and ``core_clk``. Without the multicycles every path is
timed over one ``core_clk`` period, and without the uncertainty the inputs get ``core_clk``'s 25 ps.

.. list-table:: AXI4-Lite against ``cfg_clk_out``, worst slack with the constraints, run handoff_3
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - inputs (57), netlist
     - +480.4 ps
     - +111.6 ps
     - +665.0 ps
     - +47.3 ps
   * - inputs, model
     - +441.3 ps
     - +72.2 ps
     - +642.7 ps
     - +24.3 ps
   * - outputs (37), netlist
     - +666.9 ps
     - +89.2 ps
     - +762.2 ps
     - +33.7 ps
   * - outputs, model
     - +628.7 ps
     - +50.9 ps
     - +740.4 ps
     - +11.9 ps

The 8 inputs ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]`` and ``s_axil_wdata[31:28]`` drive nothing,
and the 4 outputs ``s_axil_bresp`` and ``s_axil_rresp`` are constant, so neither view times them.

Resets
======

Each reset is asserted asynchronously, may be released in any cycle, and is synchronized inside the
block in every domain that it resets.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - resets
     - minimum length
   * - ``core_rst_n``
     - every ``core_clk`` domain, the divider, both sides of every port FIFO
     - 16 ``core_clk`` cycles (14.2 ns)
   * - ``port_rst_n[p]``
     - the ``port_clk<p>`` domain and both sides of port p's FIFO
     - 8 ``port_clk<p>`` cycles and 8 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - the register file and the AXI4-Lite slave
     - 8 ``cfg_clk`` cycles while ``cfg_clk`` runs

``cfg_clk`` stops during a core reset. When both resets are asserted, ``cfg_rst_n`` must therefore rise
at least 21 core cycles after ``core_rst_n`` (20 with releases 1.0 to 1.4, whose divider starts one core
cycle earlier). The lane clocks run during a port reset.

From release 1.4 ``s_axis_tready`` is low from the assertion of the core reset and the AXI4-Lite ready
and valid outputs from the assertion of the cfg reset, through the clear arcs of the reset
synchronizers: within 488.9 ps of ``core_rst_n`` at ``s_axis_tready`` and within 887.8 ps of
``cfg_rst_n`` at the AXI4-Lite outputs, one period of the sampling clock less the output delay. The
chip's timer needs preset and clear arcs enabled to see these paths. From release 1.5 a core reset
alone leaves the AXI4-Lite outputs as they are up to the divider's last ``cfg_clk_out`` edge, where the
master may take a handshake, and takes them low a core cycle after it. The access then completes once after
the reset, so the master needs no idle period around ``core_rst_n``. The function-mode constraints carry
one more exception, two core cycles of setup from ``core_clk`` to the AXI4-Lite handshake outputs, for
the core reset's term of their gating (specification, section Crossings). Release 1.4 takes the
AXI4-Lite outputs low at the assertion of a core reset, so with it the chip keeps the AXI4-Lite master
idle while it asserts ``core_rst_n`` wherever a transfer must not be lost or repeated. Releases 1.0 to
1.3 clear these outputs only at the first clock edge of the reset.

From release 1.2 a core reset alone stops every port's FIFO read at once. A port whose FIFO is drained
and whose lanes are idle, as after the stop below, stays idle through the reset. A port in a burst ends
it within two ``port_clk<p>`` cycles, without its trailer, and the last word can have any of its bits at
0, the marker included (specification, section Resets). The next burst on the lanes starts after the
reset. The partitions of releases 1.0 and 1.1 let each port whose FIFO pointers are off row 0 send one
stale lane word with the marker high at a core reset alone, so with those releases ``port_rst_n[3:0]``
are asserted with ``core_rst_n`` and released after it wherever the lanes must stay idle.


SEQ_STATE and stopping the block
================================

Release 1.1 adds the read-only register SEQ_STATE at 0x018 (interface specification, section
SEQ_STATE): bit 0 is 1 while the sequencer is stopped, and bit 4+p is 1 while port p has a slot
command that has not committed. It reads 0x00000001 after a core reset. No pin was added. Before a PHY
retrain or a controlled shutdown the driver:

1. writes CONTROL with run at 0,
2. reads SEQ_STATE until it returns 0x00000001, for at most 1 us, after which it resets each port whose
   bit is still 1 and reads again,
3. waits 100 ns, after which every burst has left the lanes with its trailer,
4. resets the port or the core. With release 1.2 the core reset needs no port reset with it, and with
   releases 1.0 and 1.1 all four port resets are asserted with it.

The testbench measured at most 52.0 ns from the quiet read to the last lane word (``test=seqstop``).


Slot starts
===========

The host drives ``slot_start`` as the interface specification, section Slot start, describes. A port
skips no slot that comes on time for its own read-ahead when each pulse comes at least
``max(64, ceil(S x 1.44), S - GUARD + 45)`` core cycles after the previous one, where ``S`` is the slot
length of the entry that the previous pulse started. With GUARD at 8 that is more than the slot length
for slots of 28 to 81 line words.

.. list-table:: Least spacing of slot starts with GUARD at 8
   :header-rows: 1
   :widths: 30 35 35

   * - slot length (line words)
     - spacing (core cycles)
     - spacing (ns)
   * - 11 to 27
     - 64
     - 56.9
   * - 40
     - 77
     - 68.4
   * - 60
     - 97
     - 86.2
   * - 81
     - 118
     - 104.9
   * - 82 and more
     - ``ceil(S x 1.44)`` (the slot length)
     - ``S x 1.28``

The rule rests on the worst chain measured in the testbench plus 4 cycles of margin, not on a proof
(specification, section Latency, Slot spacing). Releases 1.0 to 1.2 could skip at this spacing when a
burst began with a short remnant, and then skip that destination's later visits as well (design review,
row D23). A pulse that comes earlier is still legal and may be skipped, as before.

Each lane's data and marker change at the rising edge of its forwarded clock (edge-aligned). At the
block's pins every bit lies within 40 ps of its lane clock, and the four lane clocks of a port lie
within 120 ps of each other, at SS and FF. The constraints hold the window as output delays of -40 ps
(maximum) and +40 ps (minimum) against the lane clock, with a multicycle of 0 for setup and -1 for
hold.

.. list-table:: Lanes at the pins, run handoff_2
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - FF
     - limit
   * - every bit against its lane clock
     - -26.8 to +0.9 ps
     - -16.3 to -1.6 ps
     - -40 to +40 ps
   * - spread of a port's lane clocks
     - 3.3 ps
     - 2.7 ps
     - 120 ps

The window holds at the block's pins. To keep it at the PHY, the chip must route each lane's 16 data
bits, its marker and its clock as one matched group, so that its routes make no bit later than its clock
by more than 39.1 ps (the margin at SS) and none earlier by more than 13.2 ps. The four lane clocks of a
port may then differ by up to 116.7 ps in the chip's routes. The pins of a lane span about 15 um, and
the routes should leave them straight south in slot order.


Scan
====

The block has twenty chains. ``scan_mode`` at 1 bypasses the divider and the reset synchronizers, and
``scan_en`` at 1 shifts every chain and opens every clock gate. Both are 0 in functional operation. In
shift every clock runs at 100 MHz, and the scan ports have 40% of the period (4 ns) outside.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - chain
     - clock
     - flops
   * - ``scan_in[4p]``
     - ``core_clk``
     - 1,556, the core flops of partition p
   * - ``scan_in[4p+1]``, ``scan_in[4p+2]``
     - ``core_clk``
     - 1,555 each, the core flops of partition p
   * - ``scan_in[4p+3]``
     - ``port_clk<p>``
     - 77 port flops of partition p, then port p's 68 lane registers
   * - ``scan_in[16]`` to ``scan_in[19]``
     - ``core_clk``
     - 2,779 to 2,780 each, the top's core and ``cfg_clk`` flops

Each chain ends in a buffer beside its ``scan_out`` pin.


Keep-outs and layers
====================

The abstract obstructs M1 to M7 over the whole outline and leaves M8, M9 and Pad free. The chip may route
over the block on M8 and M9 only, and must not place cells or routing blockage inside the outline. Each
signal pin is reached on its own layer from outside the outline, so the chip's routing must keep M4
free at the pins of the west and east edges and M5 at those of the north and south edges. In a test top
the router found access to all 765 signal pins this way.


Estimates
=========

The memories have a typical timing view only. Every path that touches a memory is therefore timed at
SS and FF with that view, derated by 10% in the constraints, and its slack is an estimate. This holds
for the memories' clock arrival and hold. The power and IR drop figures above count each memory with
the specification's estimate alone (4.0, 2.5 and 1.0 mW), and are estimates as well.


Timing model limits
===================

The model gives each lane bit and each lane clock a separate arc from ``port_clk<p>``. In the layout the
lane's registers and its forwarding cell hang on one leaf of the port clock tree, and the timer removes
the common part from the pessimism. A Liberty arc cannot share that part between the data arc and the
clock arc, so the 5% derate of the constraints applies to both arcs whole, and the model's window is
wider than the layout's. ``make handoff-check`` times the model with the hand-off constraints alone:

.. list-table:: Lane window, model against lane table, run handoff_2
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - lane table (extracted layout)
     - -26.8 to +0.9 ps
     - -16.3 to -1.6 ps
   * - model with the constraints' derates
     - -36.1 to +11.4 ps
     - -21.8 to +4.1 ps
   * - model minus table, lane by lane
     - -10.8 to +11.2 ps
     - -6.0 to +6.1 ps
   * - model with no derate
     - -21.7 to -3.6 ps
     - -13.2 to -4.8 ps
   * - model with no derate minus table
     - -5.3 to +5.2 ps
     - -3.4 to +3.4 ps

The lane offsets must therefore be taken from the lane table, or from the netlist with its parasitics,
whose extremes lie within 0.1 ps of the table's. The model's lane arcs serve as the clock-to-output delays of the lanes
for the chip's own paths to the PHY, and a window check on the model is no sign-off: it is pessimistic
by up to 11.2 ps a side with the derates, and optimistic by up to 5.3 ps without them.

The model's other arcs match the netlist with its parasitics. ``make handoff-check`` times every
stream, AXI4-Lite and ``slot_start`` port on both, with the constraints' derates, no uncertainty and each
port's delay taken from ``core_clk``'s edge at its pin, and compares the slacks port by port. With the
``func`` constraints, AXI4-Lite is also timed against ``cfg_clk_out`` as shipped. Positive differences
are optimistic on the model.

.. list-table:: Model minus netlist, port by port, in ps, run handoff_3
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stream inputs (294)
     - -3.7 to +0.1
     - -14.9 to +0.3
     - -1.8 to +0.1
     - -5.0 to +0.2
   * - stream outputs (22)
     - -0.7 to -0.4
     - -0.2 to -0.1
     - -0.3 to -0.1
     - -0.1 to +0.1
   * - ``slot_start``
     - -0.1
     - +0.1
     - 0.0
     - -0.1
   * - AXI4-Lite inputs (57), from ``core_clk``
     - -0.6 to +0.1
     - -1.2 to +0.2
     - -0.4 to 0.0
     - -0.5 to +0.1
   * - AXI4-Lite outputs (37), from ``core_clk``
     - -0.6 to -0.2
     - 0.0 to +0.1
     - -0.2 to 0.0
     - -0.1 to +0.1
   * - AXI4-Lite inputs, against ``cfg_clk_out``
     - -42.5 to -38.4
     - -42.6 to -37.8
     - -24.3 to -21.8
     - -24.4 to -21.7
   * - AXI4-Lite outputs, against ``cfg_clk_out``
     - -38.6 to -38.2
     - -38.4 to -38.3
     - -22.0 to -21.7
     - -22.0 to -21.8
   * - stream inputs, no derate
     - -31.5 to -21.1
     - -37.5 to -20.7
     - -18.4 to -12.3
     - -18.6 to -12.4

The model is optimistic by up to 0.35 ps, at the hold checks of the stream inputs, as the table below
gives for the views of release 1.1 at every corner. It reduces the wire between each pin and the block's
first or last cell to a capacitance at the pin and a part of its arcs, while the netlist times the drive
of that wire with its parasitics, so the delay and the slew at the first cell differ by a fraction of a
picosecond. The tables add their interpolation between the slews they were written at and their rounding
to 0.01 ps. The chip must therefore add a margin of 0.5 ps to the setup and to the hold requirement of
every path through a stream, AXI4-Lite or ``slot_start`` pin of the model, inputs and outputs alike, at
SS, TT and FF (for example as clock uncertainty on those paths). ``make handoff-check`` fails when the
model is more optimistic than this margin at any of these pins, from ``core_clk`` or against
``cfg_clk_out``.

From release 1.4 the five AXI4-Lite handshake outputs are gated by a term of the core reset, launched
by registers on ``core_clk``, as well as by the register file and the cfg reset synchronizer on
``cfg_clk``. The model refers both clocks' registers to the ``core_clk`` port, and where both reach an
output the model writer keeps the arcs of the ``core_clk`` registers alone. On the 1.5 layout the
``cfg_clk`` paths to those outputs are both the earliest and the latest at every corner (rising at SS, 411.0
to 641.3 ps after ``core_clk``, against 470.7 to 556.7 ps through the core reset's term), so the
model of 1.5 is written with that term cut, and its arcs there are those of the ``cfg_clk`` paths.
The steps that write it stop at any corner where that span does not hold. The core term's multicycle
stays out of the model's constraints, since in the model it would reach the ``cfg_clk`` arcs too, and
the multicycles between ``core_clk`` and ``cfg_clk_out`` give those outputs their cycle. The 1.5 model
is within the margin there, as everywhere (run handoff_5). The model of 1.4 is written without these
steps and is optimistic at those outputs, so the chip must time them on the 1.4 netlist with its
parasitics.


.. list-table:: Most optimistic port, model minus netlist from ``core_clk``, in ps, release 1.1 views
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - stream inputs (294)
     - +0.10
     - +0.35
     - +0.04
     - +0.34
     - +0.09
     - +0.25
   * - stream outputs (22)
     - -0.37
     - -0.07
     - -0.27
     - +0.09
     - -0.10
     - +0.06
   * - ``slot_start``
     - -0.09
     - +0.10
     - -0.10
     - -0.04
     - -0.02
     - -0.07
   * - AXI4-Lite inputs (57)
     - +0.11
     - +0.22
     - +0.08
     - +0.14
     - +0.03
     - +0.07
   * - AXI4-Lite outputs (37)
     - -0.21
     - +0.11
     - +0.02
     - +0.09
     - +0.01
     - +0.07

Against ``cfg_clk_out`` the model is pessimistic by 22 to
43 ps, because the netlist removes the derate on the clock path that ``cfg_clk_out`` and the registers
share (``core_clk``, the divider and ``cfg_clk``'s tree down to its leaves), and the model holds the two
as separate arcs. The model's setup and hold arcs at its inputs were written with the constraints' 5%
derate in them, while its clock-to-output arcs take the derate of the constraints they are timed with.
A chip that times the model with a smaller derate therefore keeps the block's 5% on the inputs, which
is 11 to 38 ps of pessimism with none.

With the model alone, the model's files leave the stream, ``slot_start`` and scan ports without budgets,
since those are taken at the block's registers. The chip times them from its own registers through the
model's arcs, with its ``core_clk`` tree balanced to the block's insertion (section Clocks).

Known weaknesses
================

- The reset's way from the FIFO read side's reset synchronizer to the lane register runs through the
  synchronizer's clear arc, which sign-off's timing does not trace. The project's clear arc check times
  it on each signed-off partition against the reset pins' maximum delay of one ``core_clk`` period
  (763.3 ps from the core reset pin at SS on the 1.2 partition), and a later arrival would let one more
  word of a burst out at a reset.
- The slot spacing of section Slot starts is measured, with 4 cycles of margin, and not proved.
- The lanes pass with little to spare: the worst lane bit has 4.1 ps of setup and 3.2 ps of hold slack
  at SS in sign-off. A change to the lane stage or its routes needs the lane trim and the lane table
  again, and new views.
- Global routing of the top ends with 780 tracks over its adjusted capacity in the crossbar band over
  partitions 1 and 2, and detailed routing with no violation (run route_top_4). An ECO that adds wiring
  there has little room.
- Sign-off's comparison of the final netlists with the RTL rests on 20,000 random cycles for 5 of 36,653
  compare points at the top and 32 of 14,470 at the partition.
- The lane multicycle exception rests on the structural argument of the specification, section Lane
  timing exception, and on the testbench's per-lane check, not on a formal proof.
