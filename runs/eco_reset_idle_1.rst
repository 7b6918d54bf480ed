eco_reset_idle_1: the reset idle ECO on the routed 1.0 partition
================================================================

Cause. After a clean stop, a core reset alone cleared the FIFO read side's copy of the published
pointer at once, through its synchronizer's asynchronous clear, while the read pointer was reset only
at the next ``port_clk`` edge. For that one edge a drained FIFO looked non-empty, and the lane register,
which only the port reset clears, took the old row at the read pointer with the marker high (design
review, row E1). A port reset raced the same way (row F5). The fix takes the clear off the copy, which
then follows the write side's pointer while the read side is in reset, and makes the read side read
empty from the moment its reset asserts (specification, section ECOs).

The ECO (``flow/bds_port/reset_idle_eco.tcl``, ``make gds-idle``) started from the 1.0 partition after
detailed routing, before fill (``5_2_route.odb``, rebuilt unchanged from the committed sources), and
ran in 9 s at four threads::

    eco: 2 loads moved to the gated reset, rebuffer688 on the port reset alone
    eco: 12 synchronizer resets moved from _08194_ to their tie cells
    eco: 1 cells added, 10 nets routed: _06960_ _06961_ _08194_ _08197_ net1158 net41 net51 net52 net55 reset_idle_lane_reset_out
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The NAND2 of the two synchronized resets took over the two loads of the inverter that heads the lane
registers' reset tree (a second inverter and a buffer, behind which sit all 65 lane registers and the
core side's synchronizer of the port reset). That synchronizer's inverter was given the head's output
back, so it still sees the port reset alone. The legalizer placed the NAND2 3.4 um from the head, in
the nearest free site. The twelve reset pins of the pointer synchronizer went to the tie cells that
already held their set pins, so no cell was added for them. The resizer found nothing to repair.

The change's own paths, in the ECO's session with both corners loaded and the extracted wires::

    u_lane.lane_word[64]$_SDFF_PP0_/D   setup  599.45 (MET)   through the NAND2, from u_fifo_rd_reset
    u_lane.lane_word[28]$_SDFF_PP0_/D   hold   101.96 (MET)

With the clear arcs of the synchronizers traced, which sign-off's timing does not do, the reset reaches
the lane registers at SS 787.1 ps after the ``core_rst_n`` pin and 731.6 ps after the ``port_rst_n``
pin, within the reset pins' maximum delay of 888.9 ps (slack +75.8 and +131.2 ps). That arrival is the
bound behind the specification's rule that at most one more word is read after a reset.

==================================  ==========================  ==========================
figure                              1.0 (signoff_port_7)        ECO (signoff_idle_port_1)
==================================  ==========================  ==========================
cells added / moved / removed                                   1 / 0 / 0
nets routed again                                               10
setup slack, func, SS               +53.1 ps                    +53.1 ps
hold slack, func, FF                +4.4 ps                     +4.4 ps
power                               4.93 mW                     4.93 mW
wire length                         73,967 um                   73,995 um
timed endpoints                     19,422                      19,398
router violations, DRC              0, 0                        0, 0
==================================  ==========================  ==========================

The partition has 24 fewer timed endpoints and 96 fewer excepted ones: the recovery and removal checks
of the twelve synchronizer flops whose clear is gone, which the reset pins' maximum delay bounded.

Sign-off of the ECO partition (``signoff/bds_port_reset_idle.toml``, run signoff_idle_port_1, with
``--record``, 21 min at six jobs) compared the final layout with the start, written as DEF, and found
no start cell moved, removed or resized, and the ports, pins, pin order, outline and clock tree
unchanged. The equivalence check proved the ECO netlist equal to the patched RTL synthesized again
(12,021 cells), and the comparison with the patched RTL passed::

    SIGNOFF PASS bds_port_reset_idle: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

Its bench, coverage and mutants ran on the patched RTL and testbench, and the three mutants of the
change planted as faults were each caught (``faults`` 3 of 3): the 1.1 RTL (``stale_word_restored``),
the read side without its reset term (``empty_ignores_reset``) and that term inverted
(``empty_reset_inverted``).

Not checked here: the arrival of the reset through the clear arcs is a report of the ECO, not a check
that fails; a gate-level simulation with delays of the asynchronous assertion was not run.
