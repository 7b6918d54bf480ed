handoff_3: plain constraints, cfg_clk_out on the model, and the model against the netlist
=========================================================================================

Read with plain tools, the views of release 1.0 showed three defects: the constraints held a Tcl ``if``
and a variable, the timing model had no arc to ``cfg_clk_out``, and the model's arcs at the stream,
AXI4-Lite and ``slot_start`` ports had never been compared with the netlist.
This run rebuilt the top's views from the unchanged 1.0 layout (build inputs of commit c742729) with
``HANDOFF_VARIANT=base`` and ``FLOW_THREADS=4``::

    make handoff                  31 s, only the top's abstract stage reran
    make handoff-check            5 min 27 s
    make handoff-check-fault      5 min 48 s
    make handoff-check-sdc-fault  1 s

Every stamp of both levels up to ``gds`` kept its hash, and the new LEF is byte for byte the 1.0 LEF.

Constraints
-----------

The 1.0 writer guarded the commands that name the block's own objects with ``if { $block_netlist }``,
so one file served both the netlist and the model. It now writes two plain files a mode: the netlist's,
with the same 2,350 (func) and 2,347 (shift) commands in the same order as 1.0 and no guard, and the
model's, on the block's ports alone (1,238 and 469 commands). Lists of ports are written as one query.
The new constraints check takes every command and every bracketed query from a list of SDC commands.
On the 1.0 files it reports 21 misses, among them::

    constraints: kamakura_bds_func.sdc holds the command if, which is no SDC of the hand-off: if { $block_netlist } { ...
    constraints: kamakura_bds_func.sdc holds the command set, which is no SDC of the hand-off: set block_netlist [expr ...
    constraints: kamakura_bds_func.sdc runs list inside a command: set_multicycle_path -hold\ -to [list [get_ports ...

On the new files it passes, and on a copy of the model's func file with one budget taken from a
variable (``handoff-check-sdc-fault``) it fails::

    constraints: kamakura_bds_func_model.sdc holds the command set, which is no SDC of the hand-off: set axil_budget 890.0
    constraints: kamakura_bds_func_model.sdc holds a variable outside braces: set_input_delay $axil_budget -clock ...

OpenSTA then reads the netlist's files in func at SS, TT and FF and in shift at SS, and the model's in
func at every corner and in shift at SS, each with no warning but the model wrapper's
``current_design``.

cfg_clk_out
-----------

The model writer writes no arc to an output that a clock network reaches, and the 1.0 constraints
defined ``cfg_clk`` on the divider's mux, whose tree also drives ``cfg_clk_out``. The top's new view
script defines ``cfg_clk`` on the clock pins of its 112 registers instead, so the divider's toggle
reaches ``cfg_clk_out`` as data launched by ``core_clk``. The views of all three corners are equal to
1.0 arc for arc, and add a ``rising_edge`` arc from ``core_clk`` to ``cfg_clk_out`` (282.3 ps early and
297.6 ps late at SS, at the smallest slew and load). The model's func file derives ``cfg_clk_out`` from
``core_clk`` at the pin, divides it by two, moves the AXI4-Lite budgets onto it and adds multicycles of
2 and 1 and ``cfg_clk``'s uncertainty between the two clocks.

=======================================================  ==========================  ==========================
AXI4-Lite against ``cfg_clk_out``                        1.0 model                   new model
=======================================================  ==========================  ==========================
``cfg_clk_out`` latency on the model, SS                 none (timer warning 1062)   276.1 to 321.1 ps
inputs on the model, SS setup / hold                     +770.7 / -213.0 ps          +441.3 / +72.2 ps
outputs on the model, SS setup / hold                    +343.5 / +380.3 ps          +628.7 / +50.9 ps
inputs, model minus netlist, SS setup                    +287.0 to +291.1 ps         -42.5 to -38.4 ps
inputs, model minus netlist, SS hold                     -327.8 to -323.0 ps         -42.6 to -37.8 ps
inputs on the model, FF hold                             -149.6 ps                   +24.3 ps
most optimistic port, model minus netlist, FF            +177.7 ps                   -21.7 ps
=======================================================  ==========================  ==========================

The 1.0 column is the same comparison run on the 1.0 models with the new constraints. On the netlist
with its parasitics, AXI4-Lite against ``cfg_clk_out`` has +480.4 ps setup and +111.6 ps hold at the
inputs and +666.9 and +89.2 ps at the outputs at SS, and +665.0, +47.3, +762.2 and +33.7 ps at FF.
``cfg_clk_out`` rises 283.6 to 330.6 ps after ``core_clk`` at SS, 212.2 to 245.9 ps at TT and 173.3 to
200.1 ps at FF on the netlist. The model check times the model without the netlist's port drivers, and
its figure at SS lies 7.5 to 9.5 ps below the netlist's.

Model against netlist
---------------------

``handoff-check-compare`` times every stream, AXI4-Lite and ``slot_start`` port on the model and on the
netlist with its parasitics at SS, TT and FF: with the shipped constraints (AXI4-Lite against
``cfg_clk_out``), with each port's delay taken from ``core_clk``'s pin and no uncertainty, and with no
derate. Both sides get the netlist's port drivers. Worst model minus netlist, port by port::

    corner view  interface   dir  ports   model - netlist setup   hold
    SS     cfg   axil        inp     57    -42.5 to  -38.4   -42.6 to  -37.8
    SS     arc   stream      inp    294     -3.7 to   +0.1   -14.9 to   +0.3
    SS     arc   stream      out     22     -0.7 to   -0.4    -0.2 to   -0.1
    SS     arc   axil        inp     57     -0.6 to   +0.1    -1.2 to   +0.2
    SS     arc   slot_start  inp      1     -0.1 to   -0.1    +0.1 to   +0.1
    SS     flat  stream      inp    294    -31.5 to  -21.1   -37.5 to  -20.7
    TT     cfg   axil        inp     57    -30.4 to  -27.3   -30.7 to  -27.1
    TT     arc   stream      inp    294     -2.5 to   +0.0    -9.2 to   +0.3
    FF     cfg   axil        inp     57    -24.3 to  -21.8   -24.4 to  -21.7
    FF     arc   stream      inp    294     -1.8 to   +0.1    -5.0 to   +0.2

With the derates the model is never more than 0.3 ps optimistic, and the check fails above 1 ps. The
model is pessimistic against ``cfg_clk_out`` because the netlist removes the derate on the clock path
that ``cfg_clk_out`` shares with the registers. Without derates the inputs stay 11 to 38 ps
pessimistic: the model's check arcs were written with the 5% derate in them, while its clock-to-output
arcs take the derate where they are timed. The figures of every interface and corner stand in the
integration notes.

The netlist was read back at TT for the first time: +6.2 ps setup and +10.2 ps hold, every lane bit
within -19.8 to -1.2 ps of its lane clock. SS, FF and shift gave the figures of handoff_2.

Faults
------

``handoff-check-fault`` removes one lane bit's arcs and ``cfg_clk_out``'s arcs from the SS model, and
the check fails with::

    SS: lane arc port_clk1 -> port1_lane2_data[5] missing
    SS: no arc from core_clk to cfg_clk_out, so the model holds no latency of the forwarded cfg_clk
    SS cfg axil input: AXI4-Lite against cfg_clk_out fails its budget
    handoff check: failed, see build/handoff_check/base/fault

The top's view script stops with ``FLW-0963`` when ``cfg_clk`` is not twice ``core_clk``'s period (read
with the shift constraints), and the constraints writer with ``FLW-0966`` when ``cfg_clk`` is made with
``-edges`` instead of ``-divide_by``. The netlist read-back names a netlist file that points at a mux
the netlist does not hold::

    netlist, func slow: .../kamakura_bds_func.sdc did not read: Error 374: kamakura_bds_func.sdc line 24, empty ports/pins/nets argument.

Not checked
-----------

No reader other than OpenSTA and the project's own command list read the constraints. The netlist's
files keep ``set_disable_inferred_clock_gating``, which is the timer's command. The model is a view of
mode func, so the shift model file has no ``cfg_clk_out`` and no AXI4-Lite budgets, and shift timing on
the model was read but not compared. The model's worst slack with its own func constraints is -6.4 ps
setup and -6.1 ps hold at SS, on lane bits, which the integration notes take from the lane table. The
ECO layout was not built; the views of ``HANDOFF_VARIANT=eco`` were checked by a dry run of make only,
and the lane table in the hand-off is still the one of the last ``make signoff``.

OpenSTA failed an assertion in its vertex table when ``unset_clock_uncertainty`` or
``unset_timing_derate`` followed port delays that were taken off after timing, so the comparison writes
each view's constraints to a file and reads it whole.
