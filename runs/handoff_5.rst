handoff_5: the 1.5 timing model at the AXI4-Lite handshake outputs
=====================================================================

The hand-off views of release 1.5, written from the layout of run signoff_last_edge_top_1, failed
``make handoff-check-compare``: the timing model was up to 46.4 ps optimistic at SS at the five
handshake outputs (``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid``) against ``cfg_clk_out``, and 973.3 ps with the ports timed from ``core_clk``. This
run found the two causes, changed the view scripts and wrote and read back the views again, in the main
build at commit 33640a4 with ``FLOW_THREADS=4``::

    make last-edge-handoff       21 min 51 s: the 1.5 abstract stage (three corners and both modes'
                                 constraints), make handoff, handoff-check and its three faults
    make last-edge-model-fault   12 s

Cause
-----

Sessions of the slow corner's abstract step, with single paths cut by ``set_disable_timing`` before
``write_timing_model``, gave these arcs at ``s_axil_awready`` (rising, at the first load index):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - paths left in the session
     - earliest arc
     - latest arc
   * - all (the view as written)
     - 477.69 ps
     - 512.30 ps
   * - core_clk registers only (register file and synchronizer cut)
     - 477.69 ps
     - 512.30 ps
   * - cfg_clk registers only (divider reset and restart flops cut)
     - 415.21 ps
     - 592.96 ps

The arrivals in that session were 470.7 to 556.0 ps from the ``core_clk`` registers, through the core
reset term, and 411.4 to 640.5 ps from the ``cfg_clk`` registers, the latest through the cfg reset
synchronizer. The model refers ``cfg_clk``'s registers to the ``core_clk`` port, and where registers
of both clocks reach an output the writer keeps the ``core_clk`` arrivals alone. The output then
misses both the synchronizer's late path and the register file's early one. Only these five outputs
are reached from both clocks.

The second cause is in the model's constraints. They kept the core term's multicycle
(``-setup 2 -start -from core_clk`` to the five outputs). In the model every arc is from ``core_clk``,
so the multicycle relaxed the ``cfg_clk`` paths too: the 973.3 ps from ``core_clk``.

Fix
---

``flow/kamakura_bds/abstract.tcl`` sources a release's own steps before it writes the model, and the
1.5 abstract stage gives it ``flow/kamakura_bds/axil_last_edge_model.tcl``. At each corner these steps
find every output that both clocks reach and require that they are the outputs of the core reset
term's gate (``axil_last_edge_core_up``). They also require that the ``cfg_clk`` arrivals span the
``core_clk`` ones at both ends, rise and fall. The steps then disable the gate's arcs and check that
only ``cfg_clk`` arrivals remain, moved by at most 0.1 ps. Rising, at ``s_axil_awready``::

    SS   cfg_clk 411.378 to 640.467 ps   core_clk 470.739 to 555.946 ps
    TT   cfg_clk 294.744 to 450.186 ps   core_clk 345.154 to 407.593 ps
    FF   cfg_clk 230.490 to 345.180 ps   core_clk 276.213 to 326.681 ps
    model: core reset term cut at 5 outputs, cfg_clk arrivals moved by up to 0.001 ps   (FF)

``flow/kamakura_bds/write_mode_sdc.tcl`` now leaves a multicycle or false path that names the master
of a divided inner clock out of the model's constraints, and stops on a path delay that does. The
multicycles that relate ``core_clk`` and ``cfg_clk_out`` stay, and they give the five outputs the same
cycle as before. The netlist's constraints are unchanged.

Result
------

Against the views written before the fix, only the five pins of the three timing views and the model's
two multicycle commands differ. The GDS, LEF, netlist, parasitics, the netlist's constraints, the lane
table and the partition's views are byte for byte the same. Model minus netlist at the 37 AXI4-Lite
outputs, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - view
     - setup before
     - hold before
     - setup now
     - hold now
   * - SS, against ``cfg_clk_out``
     - -38.7 to +46.4
     - -38.4 to +10.9
     - -38.7 to -38.2
     - -38.4 to -38.4
   * - SS, from ``core_clk``
     - -0.6 to +973.3
     - 0.0 to +49.3
     - -0.6 to -0.2
     - 0.0 to +0.1
   * - TT, against ``cfg_clk_out``
     - -27.5 to +15.2
     - -27.6 to +16.3
     - -27.5 to -27.3
     - -27.6 to -27.5
   * - TT, from ``core_clk``
     - -0.2 to +931.4
     - -0.2 to +43.7
     - -0.2 to 0.0
     - -0.2 to -0.1
   * - FF, against ``cfg_clk_out``
     - -22.0 to -1.5
     - -22.0 to +19.5
     - -22.0 to -21.7
     - -22.0 to -21.8
   * - FF, from ``core_clk``
     - -0.2 to +909.1
     - -0.1 to +41.4
     - -0.2 to 0.0
     - -0.1 to +0.1

The check's summary lines::

    most optimistic: +0.34 ps at SS arc stream input hold, s_axis_tdata[180], against the margin of 0.5 ps
    compare: stream, AXI4-Lite and slot_start timed on the model and the netlist at SS, TT and FF, the model within its margin of 0.5 ps
    pin access: 765 of 765 signal pins reached by the router
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    handoff check: every view read back and matched

``handoff-check-fault`` named the missing lane arc, the missing ``cfg_clk_out`` arc and the AXI4-Lite
budget. ``handoff-check-sdc-fault`` named the Tcl variable. ``handoff-check-compare-fault`` reported
``compare: 1 misses``, at the stream inputs alone (+1.67 ps), which it could not show while the
handshake outputs missed. ``make last-edge-model-fault`` runs the slow session with the term's gate
200 ps slow, and the steps stopped it before any view was written::

    [ERROR FLW-0906] at s_axil_arready the cfg_clk arrivals (410.982 641.269 409.634 635.522) do not span the core_clk ones (637.721 737.960 631.975 734.993)

The model's worst slack with its own constraints is unchanged (setup -6.4 ps and hold -6.1 ps at SS,
at the lanes, as the integration notes give in Timing model limits).

Not done here: the views of release 1.4 were not written again. Their model has no step of this kind,
so it keeps the fault.
