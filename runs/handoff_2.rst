handoff_2: the hand-off views of the signed-off layout
======================================================

After signoff_top_5, ``make lane-table`` (3 min 11 s), ``make handoff`` (44 s) and ``make
handoff-check`` (2 min 43 s) ran on the layouts of route_top_4, with the build inputs of commit
c742729. Every view was read back and matched::

    worst slack: setup +4.0 ps, hold +3.2 ps                     (netlist, func, SS)
    worst slack: setup +6.5 ps, hold +8.3 ps                     (netlist, func, FF)
    worst slack: setup +5507.6 ps, hold +24.5 ps                 (netlist, shift, SS)
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock   (SS)
    lanes: 1088 checks, every bit within -16.3 to -1.5 ps of its lane clock   (FF)
    signal pins: 765 in the LEF, 765 in the timing model
    VDD: POWER, 31 shapes on M7
    VSS: GROUND, 30 shapes on M7
    pin access: 765 of 765 signal pins reached by the router
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

``VDD`` has one shape more than in handoff_1: a strap from y = 1.293 to 71.781 um at x = 236.48 um in
the channel between partitions 2 and 3, which the grid generator added once the core's straps stopped
0.5 um short of the partitions (route_top_4). It is a pin shape like the others, and the integration
notes ask the chip to feed it.

=========================================  ===========================  ===========================
figure                                     handoff_1 (signoff_top_4)    handoff_2 (signoff_top_5)
=========================================  ===========================  ===========================
lane table, SS                             -26.5 to +0.8 ps             -26.8 to +0.9 ps
lane table, FF                             -15.8 to -1.6 ps             -16.3 to -1.6 ps
lane clocks of a port, SS / FF             3.6 / 2.6 ps                 3.3 / 2.7 ps
model with the derates, SS                 -35.0 to +11.1 ps            -36.1 to +11.4 ps
model minus table, SS                      -10.8 to +11.0 ps            -10.8 to +11.2 ps
model minus table, FF                      -6.5 to +6.5 ps              -6.0 to +6.1 ps
model with no derate minus table, SS       -5.4 to +5.3 ps              -5.3 to +5.2 ps
``cfg_clk_out`` after ``core_clk``, SS     290.8 to 337.8 ps            283.6 to 330.6 ps
=========================================  ===========================  ===========================

``make handoff-check-fault`` was not run here; run handoff_1 shows the check failing on a model with one
lane bit's arcs removed. The netlist at TT and the model's arcs other than the lanes' remain unchecked,
as in handoff_1.
