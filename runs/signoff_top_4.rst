signoff_top_4: the top signed off
=================================

The top of route_top_3 (lane pins on the shared slots, each lane bit a register and an inverter, lane
trim after the eco), with the partition of signoff_port_6, passed a whole sign-off run (29 min 57 s
at fourteen cores, with ``--record``)::

    SIGNOFF PASS kamakura_bds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
figure                      signoff_top_3        signoff_top_4
==========================  ===================  ===================
setup slack, func, SS       -78.0 ps (lanes)     +4.2 ps (a lane marker)
setup slack, func, TT / FF  -55.3 / -45.1 ps     +6.4 / +6.6 ps
setup slack, shift, SS      +5414.8 ps           +5472.9 ps
hold slack, SS / TT / FF    -6.0 / +2.0 / +5.8   +3.5 / +10.6 / +8.4 ps
IR drop, worst rail         1.93%                1.93%
clock slew at registers     27.2 ps              33.6 ps
cells (final)               57,589               57,232
utilization after routing   63.6%                63.5%
power                       193.7 mW             192.8 mW
==========================  ===================  ===================

The slowest lane output at SS is ``port0_lane1_marker`` (+4.2 ps of setup) and the earliest
``port2_lane1_data[10]`` (+3.5 ps of hold); the worst hold at FF is a register path inside the stream
slave (+8.4 ps). The scan input path into partition 0 that failed in signoff_top_3 meets setup: the
eco's setup repair, which no longer stops at the lane outputs, reached it. Power counts each
partition with the 4.93 mW of its own run, and the IR analysis draws that current at the partitions'
pins. The three slack rows of ``signoff/pending`` were removed, since nothing fails under them.

The project's own checks on this layout (``make lane-table clock-figures cell-mix flat-timing``):

- lane table: every lane within -26.5 to +0.8 ps of its clock at SS and -15.8 to -1.6 ps at FF
  (window ±40 ps); the lane clocks of a port within 3.6 ps of each other;
- clock figures, SS: ``core_clk`` 311.9 ps insertion and 47.6 ps skew through the partitions (limits
  595 and 100), ``cfg_clk`` 304.4 ps (420), ``port_clk`` at most 94.2 ps and 31.2 ps (350 and 80); the
  memory clock pins arrive at 242.0 to 259.9 ps, before the top's latest registers at 299.9 ps;
- cell mix: SLVT 2.1% of the partition's cells and 8.4% of the top's;
- flat timing of both levels: worst slack +4.2 ps setup and +3.5 ps hold at SS (lane outputs), +6.6
  and +6.7 ps at FF; hold inside each partition equals the partition's own run; shift mode met.

An excerpt of the lane table for port 2 (``build/signoff_scripts/lane_table.txt``)::

    Offsets of the data and marker bits from the rising edge of their lane clock at the pins, in ps.
    Derates as in the constraints, common path credit to the lane leaf, window -40.0 to +40.0 ps.

    corner port  lane         min        max  result   earliest bit               latest bit
    SS     2     0          -23.8        0.7  pass     port2_lane0_data[8]        port2_lane0_data[14]
    SS     2     1          -26.5        0.0  pass     port2_lane1_data[10]       port2_lane1_data[6]
    SS     2     2          -23.8        0.7  pass     port2_lane2_data[8]        port2_lane2_data[14]
    SS     2     3          -24.0        0.1  pass     port2_lane3_data[9]        port2_lane3_marker
    FF     2     0          -15.4       -1.7  pass     port2_lane0_data[8]        port2_lane0_marker
    FF     2     1          -15.8       -2.3  pass     port2_lane1_data[10]       port2_lane1_data[15]
    FF     2     2          -15.4       -1.7  pass     port2_lane2_data[8]        port2_lane2_marker
    FF     2     3          -15.5       -2.3  pass     port2_lane3_data[9]        port2_lane3_marker
