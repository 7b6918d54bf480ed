handoff_4: the views of release 1.3 written and read back
==========================================================

In the main build at commit 72f8306, after runs signoff_ahead_port_2 and signoff_ahead_top_1, with
``HANDOFF_VARIANT`` at its new default ``prepare_ahead``::

    make handoff                     the 1.3 top's abstract stage ran (46 s), then the views were collected
    make handoff-check               about 9 minutes
    make handoff-check-compare-fault

``build/handoff/prepare_ahead`` holds the 1.3 top's GDS with the new partition merged in, its abstract,
timing views at three corners, netlist, parasitics, plain constraints of both modes for the netlist and
for the model, the lane table of the 1.3 top, and the 1.3 partition's timing views, abstract, netlist
and parasitics. The check read every one of them back::

    constraints: every file plain SDC, the model's on the block's ports alone
    SS: model -36.1 to +11.4 ps, -21.7 to -3.6 ps with no derate; model minus table -10.8 to +11.2 ps, -5.3 to +5.2 ps with no derate
    most optimistic: +0.35 ps at SS arc stream input hold, s_axis_tdata[180], against the margin of 0.5 ps
    worst slack: setup +4.0 ps, hold +3.2 ps
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

``make handoff-check-compare-fault``, on a model made 2 ps optimistic at ``s_axis_tlast``, reported
``compare: 1 misses`` as it should.

Every figure equals that of the 1.2 views in make_signoff_5, since the top's own layout and the
partition's boundary are those of 1.2 and the partition's pin timing moved by less than the model
shows. Not run here: the same steps from a clean checkout of the release commit.
