place_top_1: setup repair after global placement at the top
============================================================

In place_top_0 the top missed func by 154 ps (TNS -39 ns). The synchronized core reset ran from one
synchronizer to thousands of registers across the 320 um die, the write data of ``u_bank_group0`` reached
the memories' ``wd_in`` pins through twelve small buffers, and nothing repaired setup after placement.

The same setup repair as in place_port_1 now runs at the top. It buffered the reset net as a tree and
resized the write data paths, and with that every register and memory path of the top meets. The only
failing endpoints are the 32 groups of lane outputs (272 pins)::

    u_lane_out1.data[24]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)       48.89
    max_length33073/Y (BUFx6f_ASAP7_75t_SL)                     82.21
    output543/Y (BUFx6f_ASAP7_75t_SL)                          108.89
    port1_lane1_data[8] (out)                                  110.14   data arrival time
    clock network delay (ideal)                                  0.00
    output external delay                                        5.00   data required time
                                                              -105.14   slack (VIOLATED)

Each lane is timed against its own forwarded clock, which has no insertion delay until the clock tree
exists, so these slacks are not judged here. After the tree, data and clock both carry the port clock's
latency, and the window is met only if the forwarded clock's path is some 65 to 100 ps longer than the
data registers' clock path.

========================  ================  ================
slow corner, placed       place_top_0       place_top_1
========================  ================  ================
func WNS / TNS (ps)       -154.1 / -39187   -105.1 / -17328
func WNS without lanes    -154.1            met
shift WNS / TNS (ps)      -250.1 / -6850    +5580.0 / 0
hold WNS, fast (ps)       -16.0             -16.0
cells                     61,794            59,597
cell area (um2)           8,965             8,881
utilization               36.4%             35.0%
SLVT share                11.4%             14.1%
========================  ================  ================

The shift miss of place_top_0 came from the constraints, which bounded ``core_rst_n`` through the reset
bypass to one core_clk period; they now bound it to the shift period. Hold misses only at the memories'
inputs, with ideal clocks, and is left to the clock tree step. In this run ``port1_lane1`` had bits
placed 51 um from their pins, in the channel beside the partition (place_top_2 tried to hold them back).
The picture is ``build/flow/runs/place_top_1/place_top_1.png``.
