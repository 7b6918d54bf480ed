eco_axil_last_edge_1: AXI4-Lite outputs at the divider's last edge as an ECO on the 1.4 top
=============================================================================================

The ECO (``flow/kamakura_bds/axil_last_edge_eco.tcl``, ``make gds-last-edge``) starts from the routed
1.4 top before fill (``5_2_route.odb`` of the handshake ECO), with the 1.3 partition's views and the
patched function-mode constraints, and runs in under a minute at eight threads::

    eco: 23 cells removed
    eco: term from _011351_, run term into divided and phase
    eco: 3 cells added, 23 removed, 41 nets routed
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The ten hold gates of 1.4 (an inverter and an AO22 in front of each of ``u_regs.state[3:0]``, the five
handshake registers and ``sched_req``), the two gates of the hold term and the inverter of the
synchronized core reset were removed, and each D pin took its old next-state net again. The AND2 of
1.4 that gates the five AXI4-Lite outputs now takes the divider's reset through a new inverter from the
QN of ``u_clk_div.divider_rst_n``. The new flop ``u_clk_div.restart`` (DFFHQNx1, off the scan chains as
the divider's own flops are) sits on the divider's ``core_clk`` leaf, and a NOR2 of the two flops' QN
replaces the true divider reset at the AND2 in front of ``u_clk_div.divided`` and ``u_clk_div.phase``.
The resizer found nothing to repair on the new nets. Detailed routing started from 2 markers around the
new wires and ended clean. No kept cell moved or was resized.

First form
----------

The first form followed the gating that the change request had tried: the core term as the
synchronized core reset or the divider's reset, a NAND2 of the 1.4 inverter and the divider flop's QN,
with the divider unchanged (1 cell added, 22 removed, clean route, hold +78.5 ps at FF to the five
outputs). The design review of the change (row I1) then showed a core reset released and asserted again
within about 90 ps after the core edge that follows the synchronizer's release: the divider's reset
still rises at that edge, while the new assertion reaches the pins through the synchronizer's clear arc
before the divider's rise does, so the pins drop for about 60 ps about 400 ps after that edge, inside
the 890 ps before the divider's last edge, and the master misses a handshake that the slave takes. The
kept form takes the term from the divider's reset alone, which changes only at core edges, and starts
the divider one core cycle later so that the term still rises two core cycles before ``cfg_clk``.

Timing
------

The change's own paths in the ECO's session (both corners, the flow's extraction, the patched
constraints), first form and kept form:

=====================================================  ===========  ===========
path                                                   first        kept
=====================================================  ===========  ===========
divider reset to the AXI4-Lite outputs, setup, SS      +550 ps      +519.7 ps
divider reset to the AXI4-Lite outputs, hold, FF       +78.5 ps     +92.4 ps
synchronizer release to the outputs, setup, SS         +238.4 ps    no path
next state of ``u_clk_div.divided``, setup / hold      unchanged    +460.4 / +30.1 ps
``u_clk_div.restart`` D, setup / hold                  none         +684.5 / +37.0 ps
sequence registers' D, hold, FF                        +26.4 ps     +26.4 ps
=====================================================  ===========  ===========

The layout's worst slack was +3.96 ps setup and +3.23 ps hold before and after the ECO (the lanes, as
in 1.1 to 1.4).

Sign-off of the ECO configuration
---------------------------------

Run signoff_last_edge_top_1 (``signoff/kamakura_bds_axil_last_edge.toml`` with ``--record``, in the
main build beside other work) ran in two parts. The first, with the logic, timing, layout, decks and
project groups at ten jobs, passed 21 checks and failed four: frozen, on two ``frozen.except`` patterns
with ``?`` that match no name (the removed cells were then listed with ``*``), and power, IR drop and
the planted faults, because the RTL did not elaborate in the sign-off simulator. The first form of the
new assertion, ``$changed(axil_core_up) |-> !$rose(cfg_clk) ##1 !$rose(cfg_clk)``, stopped it with
"Unexpected 'not' in sequence expression context"; it became two plain implications. The second part,
with the function group, frozen, power, IR drop, goals and faults at eight jobs, passed all of them
but goals, whose die area comes from the first part. The release run make_signoff_8 then ran the
configuration whole from a clean checkout.

- frozen: ports, pins, pin order, outline, placement and clock tree held to the start, 4 cells added,
  the 23 named cells removed, none resized or moved;
- equiv: the final netlist proved equal to the patched RTL synthesized again;
- exceptions: 22 exceptions, each with a written reason and real paths, the two multicycles of the
  core reset's term among them;
- bench: twelve runs, 94 s beside the other runs (the note over 40 s stands); coverage 100% of lines
  and 99.8% of branches; the command's mutants 29 of 30 and 17 of 20; all 18 faults caught, the five
  planted for this change among them;
- timing: +4.1 ps setup and +3.2 ps hold at SS in function mode (the lanes, as before), +6.6 / +8.0 ps
  at FF, and +5,489.4 ps setup in shift at SS;
- power and IR drop: 126.04 mW and 0.94%, as in 1.4;
- layout: 57,703 cells placed, 598,825 um of wire, no router or DRC violation.
