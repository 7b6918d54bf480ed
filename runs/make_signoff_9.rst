make_signoff_9: release 1.5 again from a clean checkout, hand-off views included
================================================================================

A clean clone of commit 33640a4 (the 1.5 timing view's steps of run handoff_5), with an empty home
folder, ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUNS="bds_port_prepare_ahead kamakura_bds_axil_last_edge" \
      SIGNOFF_GROUPS=scripts_axil_last_edge

from 08:57 to 12:27, every level built from nothing. Every step ended with exit 0::

    SIGNOFF PASS bds_port_prepare_ahead: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kamakura_bds_axil_last_edge: 32 passed; not applicable: antenna, rebuilt
    signoff step scripts_axil_last_edge: exit 0

Both reports say ``"release": true``. The record checks passed with 19 of 19 (partition) and 20 of 20
(top) figures within their bounds of signoff_ahead_port_2 and signoff_last_edge_top_1. The top's
figures: setup +4.1 ps and hold +3.2 ps, 126.04 mW, 42,683 synthesized cells. The top's bench took
92 s for its twelve runs, over the 40 s aimed at.

The group ``make last-edge-checks`` ran every project check of the 1.5 top in the same clone, and
all passed: clock figures, cell mix, lane table, ``LANES UNCHANGED`` against 1.4 (largest change
0.0 ps), flat timing, the clear arc check and its faults, ``SHIFT PASS``, the patched sources' checks
(``XCHECK PASS`` and its fault, slot latency, assertion faults), and the hand-off views::

    most optimistic: +0.34 ps at SS arc stream input hold, s_axis_tdata[180], against the margin of 0.5 ps
    compare: stream, AXI4-Lite and slot_start timed on the model and the netlist at SS, TT and FF, the model within its margin of 0.5 ps
    pin access: 765 of 765 signal pins reached by the router
    handoff check: every view read back and matched
    [ERROR FLW-0906] at s_axil_arready the cfg_clk arrivals (410.982 641.269 409.634 635.522) do not span the core_clk ones (637.721 737.960 631.975 734.993)

The last line is ``make last-edge-model-fault``, which fails as it should. ``handoff-check-fault``,
``handoff-check-sdc-fault`` and ``handoff-check-compare-fault`` each failed on their faulty views as
they should. The compare's figures equal those of run handoff_5 in the main build.

Not run: the other seven configurations, unchanged since make_signoff_6 and make_signoff_7.
