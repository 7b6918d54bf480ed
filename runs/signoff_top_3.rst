signoff_top_3: the top with the divider's own clock buffer and denser memory straps
==================================================================================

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
