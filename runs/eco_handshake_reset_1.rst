eco_handshake_reset_1: handshake outputs in reset as an ECO on the routed top
=============================================================================

The ECO (``flow/kamakura_bds/handshake_reset_eco.tcl``, ``make gds-handshake``) starts from the routed 1.1
top before fill (``5_2_route.odb`` of the SEQ_STATE ECO, which the tops of 1.2 and 1.3 keep as it is),
with the 1.3 partition's views and the patched function-mode constraints, and runs in under a minute at
four threads::

    eco: core reset from net91299 and _015257_, cfg reset from net94752
    eco: 30 logic cells added
    eco: 30 cells added, 58 nets routed
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Each handshake output got an AND2 between its driver and its output buffer, placed at the buffer, and
each of the ten held registers (``u_regs.state[3:0]``, the five handshake registers and ``sched_req``)
an inverter and an AO22 in front of its D pin. The reset terms are an AND2 of the two synchronized
resets for the AXI4-Lite outputs and an inverter, an AND2 and an inverter for the hold. The resizer
found nothing to repair on the new nets, so no repeater was added. Detailed routing started from 8
markers around the new wires and ended clean. No start cell moved or was resized.

First layout
------------

The first layout took the core reset for ``s_axis_tready`` from the copy of the synchronized reset
nearest the stream's register. The clear arc check (``make handshake-clear-arc``) on the flow's
extraction then found the assertion of ``core_rst_n`` reaching ``s_axis_tready`` 518.8 ps after the pin
at SS, against 488.9 ps (one ``core_clk`` period less the 400 ps output delay): 145 ps in the raw
reset's buffers, 62 ps in the clear arc, 33 ps in the inverter and bypass mux, and about 190 ps in
six buffers of the reset tree before the new gate. The ECO now takes that reset from the synchronizer's
own output, 114 um from the output buffer. Before and after, on the flow's extraction:

=====================================================  ===========  ===========
path                                                   first        kept
=====================================================  ===========  ===========
``core_rst_n`` to ``s_axis_tready``, clear arc, SS      518.8 ps     376.4 ps
bound                                                  488.9 ps     488.9 ps
``core_rst_n`` to ``s_axis_tready``, clear arc, FF      280.5 ps     194.8 ps
synchronizer release to ``s_axis_tready``, setup, SS   +74.4 ps     +213.3 ps
=====================================================  ===========  ===========

The AXI4-Lite outputs were not changed: the assertion reaches them at most 690.1 ps after
``core_rst_n`` and 395.4 ps after ``cfg_rst_n`` at SS, against 887.8 ps.

The change's own paths in the ECO's session (both corners, extracted wires, the patched constraints)::

    u_regs.state[0]$_SDFF_PP0_/D        setup 203.35 (MET)   core reset into the hold, core_clk to cfg_clk
    s_axil_arready (output)             setup 272.13 (MET)   synchronizer release, two core cycles
    s_axis_tready (output)              setup 213.28 (MET)
    u_regs.state[1]$_SDFF_PP0_/D        hold   38.28 (MET)
    s_axil_arready (output)             hold   63.14 (MET)

The layout's worst slack was +3.96 ps setup and +3.23 ps hold before and after the ECO (the lanes, as
in 1.1 to 1.3).

Sign-off of the ECO configuration
---------------------------------

Run signoff_handshake_top_1 (``signoff/kamakura_bds_handshake_reset.toml`` with ``--record``, ten jobs,
in the main build beside the release run's partition runs) passed 28 checks and failed three for want
of an input: power, IR drop and levels read the 1.3 partition's sign-off report, whose run had not yet
ended. The three were run again with ``--only power,ir,levels --record`` once the release run's own
run of the 1.3 partition, on the same sources, had passed, with its report and its partition GDS in the
main build; the levels check takes a partition report only for the GDS that it judged, and the two
builds' GDS differ only in the dates of the GDS header. A first try with the main build's own GDS
failed levels and recorded the top's power without the partitions (106.28 mW); that row was dropped.
The release run make_signoff_7 then ran the configuration whole from a clean checkout.

- frozen: ports, pins, pin order, outline, placement and clock tree held to the start, 30 cells added,
  none removed, resized or moved, 60 nets routed again;
- equiv: the final netlist proved equal to the patched RTL synthesized again (43,401 cells, 11,404
  registers); rtl with 5 compare points on random cycles, as before;
- exceptions: 22 exceptions, each with a written reason and real paths, the two multicycles of the
  core reset's release among them;
- bench: twelve runs, 94 s beside the other runs (the note over 40 s stands); coverage 100% of lines
  and 99.8% of branches; the command's mutants 29 of 30 and 17 of 20; all 15 planted mutants caught,
  the five of this change among them;
- timing: +4.1 ps setup and +3.2 ps hold at SS in function mode (the lanes, as before), +6.6 / +8.0 ps
  at FF, and +5,380.4 ps setup in shift at SS (was +5,489.2 ps: the reset pins now reach the gated
  outputs through the scan bypass);
- layout: 57,722 cells placed, 598,834 um of wire, no router or DRC violation.
