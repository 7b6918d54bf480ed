signoff_top_2: the routed top after the timing repair on its routed layout
==========================================================================

The top was rebuilt with the divider's register off the chains, the register interface's constant
outputs and unread inputs listed, and the eco stage (run eco_top_1), and signed off whole after the
partition's own whole run on the same GDS (signoff_port_4, SIGNOFF PASS). It took 29 min 52 s at ten
cores and ended in SIGNOFF FAIL with 26 checks passed and three failed::

    FAIL  slack   output_setup/func/SS: -0.083125 ns, u_lane_out2.data[38]$_DFF_P_/QN to port2_lane2_data[6]; 28 of 351 endpoints
                  output_hold/func/SS: -0.009439 ns, u_lane_out0.data[26]$_DFF_P_/QN to port0_lane1_data[10]; 57 of 351 endpoints
                  output_setup/func/FF: -0.050343 ns; output_setup and output_hold at TT
    FAIL  ir      drop/VDD: 2.505 % (at most 2), at u_slot_seq.u_schedule.u_macro
    FAIL  clocks  slew/func/TT: 120.86 ps (at most 60), u_clk_div.divided$_SDFF_PP0_/CLK

Against signoff_top_1 the structure check passes, and the scan input path into partition 1 and the 82
hold misses at FF are closed: every register path of the top now meets setup and hold at every corner
in both modes, and only the lane outputs fail. The worst lane bit's register again drove 26 fF: the
setup repair on the routed layout had moved its scan buffer away. The project's own checks on this
layout: lane table 2 misses (port 2 lane 2, the same bit, +55.3 ps at FF), clock figures within every
limit (``core_clk`` 313 ps and 40 ps through the partitions, ``cfg_clk`` 298 ps, ``port_clk`` at most
135 ps and 47 ps at SS), SLVT share 1.9% and 10.5%. Flat timing of both levels failed only on the
lane outputs, and hold inside each partition equalled the partition's own run.

The drop is 2.5% at the schedule memory alone; every other memory stays under 0.7%. The divider's
register taps the root net far from its driver, and ``cfg_clk`` has 122 ps left against its budget, so
a buffer beside the register costs little. Both are changed in run signoff_top_3.
