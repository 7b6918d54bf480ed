handoff_1: the hand-off views read back
=======================================

Both levels were rebuilt to GDS with their views (``make gds-port abstract-port gds-top
kamakura_bds-abstract``, 7 min 43 s at ``FLOW_THREADS=4``). Sign-off's slack group (``signoff run
signoff/kamakura_bds.toml --only slack -j 4``, 6 min 37 s) extracted the top afresh and wrote
``layout/final.v`` and ``parasitics/*.spef``, and gave the slack of run signoff_top_4, +4.2 ps setup
and +3.5 ps hold at SS. ``make lane-table`` (3 min 38 s) and ``make handoff`` (48 s, with the views'
stage run again) followed at commit baf7117, and ``make handoff-check`` (2 min 37 s) and ``make
handoff-check-fault`` (2 min 45 s) at commit 57175d9.

The constraints that the timer wrote for the hand-off could not be read on the timing model. Their
first command that names a pin inside the block, the definition of ``cfg_clk`` on the divider's mux,
stopped the reading, and ``cfg_clk`` had no master clock::

    Warning 363: kamakura_bds_func.sdc line 30, pin 'u_clk_div.u_mux.u_mux/Y' not found.
    timing model, SS: Error 374: kamakura_bds_func.sdc line 30, empty ports/pins/nets argument.
    constraints: func has a generated clock without name, master, source or target: create_generated_clock -name cfg_clk ...

The writer now names every generated clock's master and puts the commands that name the block's cells,
pins or libraries under a guard that holds where the netlist is linked. The hand-off folder also
lacked the partition's timing views, without which its netlist does not link.

=========================================  ===========================  ===========================
view, read back                            before                       after
=========================================  ===========================  ===========================
constraints on the timing model            stop at line 30              read, 21 clocks
generated clocks with master and source    17 of 18                     18 of 18
netlist linked from the hand-off folder    no ``bds_port`` view         57,257 instances, 765 ports
lanes timed on the model at SS and FF      none                         16 lanes, 68 checks each
=========================================  ===========================  ===========================

The lane table of this layout has the figures of signoff_top_4: every lane within -26.5 to +0.8 ps of its
clock at SS and -15.8 to -1.6 ps at FF, each port's lane clocks within 3.6 ps. The model, timed with
the hand-off constraints alone, is wider because the 5% derate applies to the data and the clock arcs
whole::

    SS: model -35.0 to +11.1 ps, -21.2 to -3.9 ps with no derate; model minus table -10.8 to +11.0 ps, -5.4 to +5.3 ps with no derate
    FF: model -22.0 to +4.3 ps, -12.8 to -4.7 ps with no derate; model minus table -6.5 to +6.5 ps, -3.2 to +3.2 ps with no derate

The other read-backs found every view in order:

- constraints: 23 clocks in each mode, 18 of them generated, each with its source and uncertainty, and
  nothing outside the file;
- netlist with its parasitics and constraints: no loaded net without parasitics (90 unloaded full-adder
  carry outputs have none), nothing unconstrained but the ports of the 17 forwarded clocks, worst slack
  +3.9 / +3.6 ps at SS and +6.5 / +8.4 ps at FF in ``func`` and +5479.0 / +26.5 ps at SS in ``shift``;
- abstract: 765 signal pins, equal to the model's, each on its specified edge and layer, the south pins
  of each port in PHY order on the 0.864 um slots, ``VDD`` and ``VSS`` on 30 M7 straps each,
  obstructions over the whole block on M1 to M7 and none above, and router access to every pin in a
  test top;
- stream: one top cell, ``kamakura_bds``, with the LEF's outline, the four partitions placed with their
  layout, the 21 memories as empty cells, and all 767 pins labelled on their layer inside their shape.

The check fails on a model whose ``port1_lane2_data[5]`` has lost its arcs::

    SS: lane arc port_clk1 -> port1_lane2_data[5] missing
    SS 1 2: 64 of 68 lane checks timed on the model
    handoff check: failed, see build/handoff_check/fault

Not checked: the netlist at TT, the model's arcs other than the lanes' against the netlist, and the
antenna data of the abstract, which has none. The model has no arc to ``cfg_clk_out``, and refers its
AXI4-Lite arcs to ``core_clk`` (integration notes, section Timing model limits).
