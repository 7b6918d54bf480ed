signoff_top_3: the top with the divider's own clock buffer and denser memory straps
===================================================================================

Against signoff_top_2, the divider's register takes the root net of ``core_clk`` through a buffer
beside it, the memories' M5 straps stand 2.7 um apart instead of 5.4, and each lane register's scan
buffer stays in place. The whole run took 24 min 49 s at ten cores, with ``--record``::

    SIGNOFF FAIL kamakura_bds (not signed off): 28 passed; failed: slack

==========================  ===================  ===================
figure                      signoff_top_2        signoff_top_3
==========================  ===================  ===================
IR drop, worst rail         2.52% (fail)         1.93%
clock slew at registers     120.9 ps (fail)      27.2 ps
setup slack, func, SS       -83.1 ps (lanes)     -78.0 ps (lanes)
hold slack, FF              met                  +5.8 ps
hold slack, SS (lanes)      -9.4 ps              -6.0 ps
other failing setup paths   none                 scan_in[2] to u_port0, -51.9 ps
cells (final)                                    57,589
==========================  ===================  ===================

The failing items are the lane outputs and one scan input path in func mode::

    fail output_setup/func/SS: -0.077968 ns, u_lane_out2.data[47]$_DFF_P_/QN to port2_lane2_data[15]; 33 of 351 endpoints
    fail output_hold/func/SS: -0.006048 ns, u_lane_out2.data[1]$_DFF_P_/QN to port2_lane0_data[1]; 50 of 351 endpoints
    fail setup/func/SS: -0.051859 ns, scan_in[2] to u_port0/scan_in[2]; 2 of 24787 endpoints

The worst lane bit's inverter and output buffer lie 3 um apart, yet the net between them carries
27.9 fF: its route detours in the 3 um of rows under partition 2, where the partition leaves the top
no layer up to M6 and the lane pins, cells and scan wiring crowd. The lane cells were balanced to
within a few picoseconds of the window's middle in the clock tree step (on estimated wires); after
routing the spread within a lane stays inside the window except for such detours. The scan input
path is a long wire from the east edge; the setup repair on the routed layout changed nothing in this
run, where in signoff_top_2 it had closed the same kind of path into partition 1.

The project's own checks on this layout (``make lane-table clock-figures cell-mix flat-timing``):

- lane table: port 2 lane 2 misses (latest bit +83.0 ps at SS, +50.1 ps at FF); every other lane lies
  within -36.0 to +29.3 ps at SS and -23.6 to +2.3 ps at FF; the lane clocks of a port lie within
  13 ps of each other;
- clock figures, SS: ``core_clk`` 317 ps insertion and 54 ps skew through the partitions (limits 595
  and 100), ``cfg_clk`` 310 ps (420), ``port_clk`` at most 136 ps and 48 ps (350 and 80); the memory
  clock pins arrive at 234 to 267 ps, before the top's latest registers at 297 ps, and the divider's
  register at 101 ps;
- cell mix: SLVT 1.9% of the partition's cells and 10.0% of the top's;
- flat timing: the same failures as sign-off, and hold inside each partition equal to the partition's
  own run (+7.2 ps at FF).

The lane table that ``make lane-table`` wrote for this layout (an excerpt of ``build/signoff_scripts/lane_table.txt``)::

    Offsets of the data and marker bits from the rising edge of their lane clock at the pins, in ps.
    Derates as in the constraints, common path credit to the lane leaf, window -40.0 to +40.0 ps.

    corner port  lane         min        max  result   earliest bit               latest bit
    SS     0     0          -26.5        7.2  pass     port0_lane0_data[3]        port0_lane0_data[12]
    SS     0     1          -33.8        5.4  pass     port0_lane1_data[8]        port0_lane1_data[13]
    SS     0     2          -28.8        3.7  pass     port0_lane2_data[13]       port0_lane2_data[1]
    SS     0     3          -28.3        3.8  pass     port0_lane3_data[14]       port0_lane3_data[3]
    SS     1     0          -26.1        7.5  pass     port1_lane0_marker         port1_lane0_data[6]
    SS     1     1          -33.5        4.6  pass     port1_lane1_data[14]       port1_lane1_data[5]
    SS     1     2          -28.7        8.9  pass     port1_lane2_data[13]       port1_lane2_data[6]
    SS     1     3          -29.8        6.3  pass     port1_lane3_data[13]       port1_lane3_data[3]
    SS     2     0          -36.0        5.8  pass     port2_lane0_data[1]        port2_lane0_data[15]
    SS     2     1          -35.0       13.2  pass     port2_lane1_data[9]        port2_lane1_data[1]
    SS     2     2          -34.8       83.0  miss     port2_lane2_data[13]       port2_lane2_data[15]
    SS     2     3          -29.9       29.3  pass     port2_lane3_data[11]       port2_lane3_data[12]
    SS     3     0          -31.9        2.9  pass     port3_lane0_data[5]        port3_lane0_data[9]
    SS     3     1          -35.1       10.6  pass     port3_lane1_data[7]        port3_lane1_data[11]
    SS     3     2          -34.7        9.2  pass     port3_lane2_data[2]        port3_lane2_data[1]
    SS     3     3          -27.2       10.4  pass     port3_lane3_data[4]        port3_lane3_data[3]
    FF     0     0          -16.6        1.9  pass     port0_lane0_data[11]       port0_lane0_data[12]
    FF     0     1          -22.1       -1.2  pass     port0_lane1_data[8]        port0_lane1_data[13]
    FF     0     2          -18.5       -0.4  pass     port0_lane2_data[13]       port0_lane2_data[1]
    FF     0     3          -16.8        0.7  pass     port0_lane3_data[5]        port0_lane3_data[9]
    FF     1     0          -17.2        1.0  pass     port1_lane0_marker         port1_lane0_data[14]
    FF     1     1          -22.2       -2.2  pass     port1_lane1_data[14]       port1_lane1_data[5]
    FF     1     2          -17.8        2.3  pass     port1_lane2_data[13]       port1_lane2_data[6]
    FF     1     3          -20.0        0.6  pass     port1_lane3_data[0]        port1_lane3_data[3]
    FF     2     0          -23.6       -1.3  pass     port2_lane0_data[1]        port2_lane0_data[15]
    FF     2     1          -22.8        2.0  pass     port2_lane1_data[9]        port2_lane1_data[1]
    FF     2     2          -22.6       50.1  miss     port2_lane2_data[13]       port2_lane2_data[15]
    FF     2     3          -18.9       24.6  pass     port2_lane3_data[11]       port2_lane3_data[12]
    FF     3     0          -20.5       -1.7  pass     port3_lane0_data[5]        port3_lane0_data[9]
    FF     3     1          -23.1        1.6  pass     port3_lane1_marker         port3_lane1_data[11]
    FF     3     2          -24.2        1.6  pass     port3_lane2_data[2]        port3_lane2_data[1]
    FF     3     3          -18.5        3.1  pass     port3_lane3_data[0]        port3_lane3_data[3]

    Spread of the four lane clocks of each port at the pins, latest minus earliest arrival, in ps.

    corner port       early       late     spread  result
    SS     0            7.3        8.0        8.0  pass
    SS     1            5.8        6.9        6.9  pass
