make_signoff_4: release 1.1 from a clean checkout
==================================================

A clean clone of commit dc4ea3b, with an empty home folder and nothing built, ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-check
    make handoff-check-fault
    make handoff-check-sdc-fault
    make handoff HANDOFF_VARIANT=base
    make handoff-check HANDOFF_VARIANT=base

``make signoff`` took 1 h 55 min and exited with status 0. It rebuilt the partition and the 1.0 top to
GDS at the default four threads, then the patched sources, their synthesis and the SEQ_STATE ECO on the
1.0 top, ran the sign-off command with the release bars on the three configurations, and then every
check of the project's own on both top layouts::

    SIGNOFF PASS bds_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamakura_bds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kamakura_bds_seq_state: 32 passed; not applicable: antenna, rebuilt

Every report says ``"release": true``. The lock was compared with the locked limits, and the record
check compared the main figures with ``runs/signoff.csv`` (17, 18 and 20 figures, each within its 2%,
written by signoff_port_7, signoff_top_5 and signoff_eco_1). The ECO's frozen comparison with the 1.0
database before fill gave 93 cells added and none moved, removed or resized, 244 nets routed again,
and the pins, pin order, outline and clock tree unchanged; its four planted mutants were caught.

ECO against 1.0, both built in this run:

==================================  ==========================  ==========================
figure                              1.0 top                     ECO top (1.1)
==================================  ==========================  ==========================
cells placed                        57,599                      57,692
cells added / moved / removed                                   93 / 0 / 0
nets routed again                                               244
setup slack, func, SS               +4.1 ps (a lane marker)     +4.1 ps (a lane marker)
hold slack, func, SS                +3.2 ps                     +3.2 ps
setup slack, func, FF               +6.6 ps                     +6.6 ps
hold slack, func, FF                +8.0 ps                     +8.0 ps
flat timing, SS setup / hold        +4.1 / +3.2 ps              +4.1 / +3.2 ps
flat timing, FF setup / hold        +6.6 / +6.7 ps              +6.6 / +6.7 ps
lane table                          -26.8 to +0.9 ps at SS,     equal to 1.0's, byte for byte
                                    -16.3 to -1.6 ps at FF
lane cells and wires                                            288 cells and 1,161 nets unchanged
clock figures                       every tree within limits    equal, but for two entries 0.1 ps later
power                               125.97 mW                   125.97 mW
IR drop, worst rail                 0.94%                       0.94%
SLVT share                          10.3%                       10.3%
==================================  ==========================  ==========================

The project's checks gave on the 1.0 top the figures of make_signoff_3, and on the ECO top: lane table,
clock figures and cell mix within every limit, ``LANES UNCHANGED`` and its faulty copy reported, flat
timing of both modes met at SS and FF, the shift simulation of the 20 chains through the ECO's final
netlist (``SHIFT PASS``), and on the patched sources the four-state check, the slot latency (5 cycles)
and the assertion faults, each with its faulty case reported. The partition's and the 1.0 top's shift
simulations, broken chain, four-state check and slot latency passed and failed as they should.

``make handoff`` (49 s) wrote the 1.1 views from the ECO layout into ``build/handoff/eco``, and
``make handoff-check`` (6 min) read every one back::

    constraints: every file plain SDC, the model's on the block's ports alone
    SS: every lane clock and lane bit has its arc from its port clock, and cfg_clk_out its arc from core_clk
    SS: model -36.1 to +11.4 ps, -21.7 to -3.6 ps with no derate; model minus table -10.8 to +11.2 ps, -5.3 to +5.2 ps with no derate
    worst slack: setup +4.0 ps, hold +3.2 ps
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    pin access: 765 of 765 signal pins reached by the router
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

Its comparison of the model with the netlist and parasitics gave, for AXI4-Lite against
``cfg_clk_out``, the model 37.8 to 42.6 ps pessimistic at SS and 21.7 to 24.4 ps at FF, and for the
stream, AXI4-Lite and ``slot_start`` arcs from ``core_clk`` at most 0.3 ps optimistic, as in
handoff_3. ``make handoff-check-fault`` failed on a model without one lane bit's arcs and without the
``cfg_clk_out`` arc, naming both, and ``make handoff-check-sdc-fault`` failed on constraints with a Tcl
variable, naming the ``set`` command and the variable.

``make handoff HANDOFF_VARIANT=base`` (35 s) then wrote the 1.0 views again from the 1.0 layout, and
their ``make handoff-check`` passed as well. Every figure that the two checks print lies within 0.2 ps
between the two layouts, but for the netlist's instance count (57,717 against 57,624).

Not run here: the Murphi models (run model_1 on the same protocol) and CI, which passed from a clean
clone of commit dc4ea3b with an empty home folder in 23 min 4 s (``.ci/run``, exit 0).
