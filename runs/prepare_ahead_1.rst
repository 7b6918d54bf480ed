prepare_ahead_1: estimate of the drain change and the 1.3 partition laid out anew
===================================================================================

Estimate
--------

The patched RTL (``eco/prepare_ahead/rtl.patch``) changes only ``bds_drain``. Synthesized as the
released netlist was (``make ahead-synth``), the partition gives::

    1.2:  [FLOW-040] 12021 cells, 4777 of them registers, area 2209.2; met with 4 ps to spare
    1.3:  [FLOW-040] 12125 cells, 4776 of them registers, area 2214.2; met with 7 ps to spare

104 cells more, 26 registers new (the stage valid bits and the fields that travel with each packet) and
27 gone (``end_byte``, ``last_word``, ``last_bytes``, ``last_packet`` and the state). The new registers
join the fit path into ``capacity`` and the new put-stage path into the next-packet register, and the
pipeline's enables reach the descriptor queue's pop and the prefetch's request stop. In the 1.2
partition at SS the fit path into ``capacity`` was the partition's worst path, +53.1 ps (run
signoff_idle_port_1).

The released netlist has no name for the drain's gates, since the partition is synthesized flat, and
no tool here computes a functional patch of a netlist. The fan-in cone of each register in the new
synthesis was compared with the released synthesis, gate by gate up to registers and ports: the cones
of 3,646 of the 4,776 registers differ (7,136 gates in the new cones, 7,031 in the old), because the
queue's pop and the request stop now come from the pipeline and synthesis maps the logic around them
anew (the descriptor queue and the prefetch, the word buffer, the packer and the FIFO's write side
among them). A patch of that size does not fit the free sites near the drain, nor anywhere in a
partition at 68% utilization. The partition was therefore laid out anew, as the change's rule allows.

Layout
------

``make gds-ahead-port abstract-ahead-port`` runs the flow of release 1.0 on the patched netlist, in
the flow variant ``prepare_ahead``, with two hooks of its own: the floorplan takes the die and rows of
the released partition (66.36 um square, 237 rows of 1,188 sites), since the size rule would have grown
the core by the added area, and the pin placement puts the south pins on their lane slots as before and
every north pin where the released pin placement put it. The first trial left the north pins to the pin
placer, and sign-off's frozen check found 236 of them moved::

    fail pins: 236 changes: cfg_port_enable (was M5 34.656 66.276 34.68 66.36, is M5 13.536 66.276 ...

With the released placement read back, ports, pin shapes, pin order and outline equal the 1.2
partition's. The layout took about 10 minutes at four threads. Global routing ended with 1 track of
overflow (45 in the first routes), and detailed routing with no violation. The flow was run three
times from the same inputs, with the testbench patch changed in between; the final DEF, netlist, LEF
and timing views were byte for byte the same each time.

The lane register of the FIFO's read side still drives the partition's lane word pins, and the
partition's lane paths are timed to its pins as before. The lane stage itself and its trim are the top's
(specification, section Lane window), so the top's lane table is measured again on the 1.3 top.

Sign-off of the partition
-------------------------

Run signoff_ahead_port_1 read the 1.2 bench configuration by mistake (the new configuration still named
the design file of 1.2), so its RTL comparison failed on the old drain's registers and its planted
mutants of the change were not caught; its layout checks passed. Run signoff_ahead_port_2, with the
configuration corrected and the final testbench, with ``--record`` (about 32 minutes at six jobs)::

    SIGNOFF PASS bds_port_prepare_ahead: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The frozen check found the ports, pins, pin order and outline of the 1.2 partition unchanged. The
equivalence check proved the final netlist equal to the patched RTL synthesized again (4,776 of 4,776
registers), and the comparison with the RTL passed. The three planted mutants of the change were each
caught: the 1.2 drain restored (``preparation_stall_restored``, by ``test=registers`` at seed 9), a fit
past the burst's last packet and the carry applied to every packet (both by ``test=workload``). Of the
command's mutants 29 of 30 and 20 of 20 were caught; the survivor inverts a reset synchronizer's bypass
mux input, as in 1.2. Its bench note: the twelve runs took 47 s there, over the 40 s that keeps gate
simulation and mutants quick.

==================================  ==========================  ==========================
figure                              1.2 (signoff_idle_port_1)   1.3 (signoff_ahead_port_2)
==================================  ==========================  ==========================
cells synthesized / registers       12,021 / 4,777              12,125 / 4,776
cells placed                        14,437                      14,377
cells added / removed (sign-off)    1 / 0 (ECO on 1.0)          laid out anew
nets routed again                   10                          every net
setup slack, func, SS / TT / FF     +53.1 / +310.4 / +418.7 ps  +73.1 / +324.1 / +412.9 ps
hold slack, func, SS / TT / FF      +32.5 / +15.0 / +4.4 ps     +25.1 / +15.7 / +6.9 ps
setup slack, shift, SS              +496.3 ps                   +489.5 ps
worst setup path, SS                ``remaining`` to            ``ctx_carry`` to
                                    ``capacity`` (fit)          ``nxt_left`` (put stage)
core_clk arrival at SS              145.2 ps                    147.3 ps
utilization                         68.3%                       68.3%
wire length                         73,995 um                   74,744 um
power (TT, workload)                4.927 mW                    4.940 mW
IR drop, worst rail                 0.25%                       0.31%
router violations, DRC              0, 0                        0, 0
==================================  ==========================  ==========================

The fit path into ``capacity`` is no longer the worst path; the put stage's add, decrement and
subtract into ``nxt_left`` now is, with 20 ps more slack than the fit path had in 1.2.

The top of release 1.3
----------------------

``make gds-ahead`` copies the 1.2 top's layout and merges the new partition's GDS into it. Run
signoff_ahead_top_1 (``signoff/kamakura_bds_prepare_ahead.toml``, with ``--record``, 54 minutes at
eight jobs)::

    SIGNOFF PASS kamakura_bds_prepare_ahead: 31 passed; not applicable: antenna, rebuilt, record

Its frozen check held the netlist, placement, base layers, wires on M1 to M7, clock tree, pins, pin
order, outline and ports to the 1.2 top as its own sign-off exported it (21 of 21 items), with no cell
added or moved. The levels check read the new partition's run as its level. All ten planted mutants
(three of the drain change, four of SEQ_STATE, three of the reset idle change) were caught, and of
the command's mutants 29 of 30 and 17 of 20, with the survivors of 1.2. The bench note: 56 s for the
twelve runs at this level, against 40 s.

The project's checks on the 1.3 top (``make ahead-checks``, 27 minutes), and what they printed::

    lane table: every lane within -40.0 to +40.0 ps and every port's spread within 120.0 ps
    lane table: 32 rows compared, largest change 0.0 ps against 0.5 ps
    LANES UNCHANGED
    clock figures: every tree within its limits
    cell mix: SLVT share within 35.0% at both levels
    clear arc: every reset path through the clear arc within 888.9 ps at SS and FF
    clear-arc-untraced: clear arc: SS: core_rst_n reaches 0 of 65 lane word registers
    SHIFT PASS    (20 top chains through the new partition's netlist, and its 4 chains alone)
    XCHECK PASS: no control output unknown in 600 core cycles after the resets
    SLOT_LATENCY worst 5 cycles, limit 10

Flat timing with the new partition's netlist and parasitics under its four instances met both modes at
SS and FF: +4.1 ps setup and +3.2 ps hold at SS on lane outputs, +6.6 ps setup and +6.9 ps hold at FF,
and hold inside each instance equal to the partition's own run (25.1 ps at SS, 6.9 ps at FF). The
clear arc check on the new partition gave the lane word 642.7 ps after ``core_rst_n`` and 596.6 ps after
``port_rst_n`` at SS (slack +220.7 and +266.8 ps), and 305.2 ps from ``port_rst_n`` at FF.

==================================  ==========================  ==========================
figure                              1.2 (signoff_idle_top_1)    1.3 (signoff_ahead_top_1)
==================================  ==========================  ==========================
top cells, added / moved                                        57,692, 0 / 0
setup / hold, func, SS              +4.1 / +3.2 ps              +4.1 / +3.2 ps
setup / hold, func, FF              +6.6 / +8.0 ps              +6.6 / +8.0 ps
flat timing, SS setup / hold        +4.1 / +3.2 ps              +4.1 / +3.2 ps
flat timing, FF setup / hold        +6.6 / +6.7 ps              +6.6 / +6.9 ps
lane table at SS                    -26.8 to +0.9 ps            -26.8 to +0.9 ps
lane table at FF                    -16.3 to -1.6 ps            -16.3 to -1.6 ps
core_clk through the partitions     307.2 ps, skew 45.9 ps      307.4 ps, skew 46.1 ps
IR drop, worst rail                 0.94%                       0.94%
power (TT, workload)                125.97 mW                   126.04 mW
line rate, sustained workload       190.0 Gb/s                  190.0 Gb/s
slot latency at the port FIFOs      5 cycles                    5 cycles
skips at the minimum spacing,       4 visits each of            none
``test=registers`` seed 9           destinations 4 and 5
skips at the on-time spacing,       at seeds 1, 5, 7, 8 and 9   none at seeds 1 to 24
``test=spacing``
==================================  ==========================  ==========================

The layout picture of the 1.3 top (``make routed-picture-ahead``) is the same image as 1.2's, since it
draws the top's own routing and outlines the partitions.

Not run here: the release's ``make signoff`` of all seven configurations from a clean checkout, and
``make handoff`` and ``make handoff-check`` there. The hand-off views of 1.3 were written and read back
in the main build (run record handoff_4).
