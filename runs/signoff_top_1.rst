signoff_top_1: the first whole sign-off of the routed top
=========================================================

The top of run route_top_2 (commit 2c9c43a's flow) was signed off whole, after the partition had passed
its own whole run on the same GDS (signoff_port_3). It took 29 min 33 s at ten cores and ended in
SIGNOFF FAIL with 25 checks passed and four failed::

    FAIL  structure    4 constant outputs, 8 unread inputs not listed under [[allow]]
    FAIL  slack        output_setup/func/SS: -0.065129 ns, u_lane_out2.data[25]$_DFF_P_/QN to port2_lane1_data[9]
                       setup/func/SS: -0.014051 ns, scan_in[6] to u_port1/scan_in[2]
                       hold/func/FF: -0.019772 ns, u_regs.write_data[17]$_SDFFE_PP0P_/QN to u_slot_seq.macro_wdata[17]$_DFF_P_/SI; 82 endpoints
    FAIL  ir           drop/VDD: 2.505 % (at most 2), 17.5 mV at u_slot_seq.u_schedule.u_macro
    FAIL  clocks       slew/func/TT: 120.86 ps (at most 60), u_clk_div.divided$_SDFF_PP0_/CLK

Causes and what followed:

- The AXI4-Lite responses are constant and the low address bits and write data bits 31 to 28 unread,
  as the interface specification defines them. They are now listed with their reasons.
- The worst lane bit's register drove 25 fF: its scan neighbour lay far away, since the lane registers
  were moved under their pins after the chains had been stitched. Each lane register now drives its
  scan path through a buffer of its own.
- The hold misses at FF are on scan inputs fed from ``cfg_clk`` flops. The flow times both corners in
  one session, where the divided clock takes the slow latency up to its divider at the fast corner too,
  so its hold repair did not see them. Run eco_top_1 repairs the routed layout one corner a session.
- The scan input path to partition 1 is a long wire that the repair after global routing, which the
  top leaves out, would have buffered. The same eco repairs it.
- The drop peaks at the schedule macro at the west end. Not changed in this pass.
- The divider's register taps the root net of ``core_clk`` far from its driver, where the edge is
  slow. Not changed in this pass.

Figures: 56,143 cells placed (63.4% of the free area), 193.3 mW on the sustained workload, DRC and LVS
clean, 100% of lines and 99.7% of branches covered, mutants 29/30 and 17/20.
