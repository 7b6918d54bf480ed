make_signoff_5: release 1.2 from a clean checkout
=================================================

A clean clone of commit 53f1dcc, with an empty home folder and nothing built, ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-check
    make handoff-check-fault
    make handoff-check-compare-fault
    make handoff-check-sdc-fault

The 1.1 and 1.0 views (``make handoff`` and ``make handoff-check`` with ``HANDOFF_VARIANT=eco`` and
``base``) were written and read back in the main build at the same commit, beside this run, and both
checks passed.

``make signoff`` took 3 h 11 min (11,462 s) and exited with status 0, over the three hours aimed at: CI
ran from its own clean clone beside it for its first 32 minutes, and hand-off runs of the main build
for about 45 minutes of it, on the same 15 cores. It rebuilt the partition and the 1.0 top
to GDS at four threads a run, three runs side by side, then the patched sources of both ECOs, their
synthesis, the SEQ_STATE ECO on the 1.0 top, the reset idle ECO on the 1.0 partition and the 1.2 top's
GDS with the ECO partition merged in. The two partitions' sign-off runs went beside the top's builds
at four jobs each, the three tops one at a time at eight jobs, and each group of the project's checks
beside the next top run::

    SIGNOFF PASS bds_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bds_port_reset_idle: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kamakura_bds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kamakura_bds_seq_state: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kamakura_bds_reset_idle: 32 passed; not applicable: antenna, rebuilt

Every report says ``"release": true``. The lock was compared with the locked limits, and the record
check compared the main figures with ``runs/signoff.csv`` (written by signoff_port_7, signoff_top_5,
signoff_eco_1, signoff_idle_port_1 and signoff_idle_top_1). The partition ECO's frozen comparison with
the 1.0 partition before fill gave 1 cell added and none moved, removed or resized, and its three
planted mutants were caught; the 1.2 top's comparison with the 1.1 top found nothing of its own
changed, and its seven planted mutants were caught.

The reset idle ECO against the release before it, both built in this run:

==================================  ==========================  ==========================
figure                              before                      after
==================================  ==========================  ==========================
partition cells placed              14,436 (1.0)                14,437
cells added / moved / removed                                   1 / 0 / 0
nets routed again                                               10
partition setup slack, func, SS     +53.1 ps                    +53.1 ps
partition setup slack, func, FF     +418.7 ps                   +418.7 ps
partition hold slack, func, SS      +32.2 ps                    +32.5 ps
partition hold slack, func, FF      +4.4 ps                     +4.4 ps
partition IR drop, worst rail       0.25%                       0.25%
partition power                     4.926 mW                    4.927 mW
top (1.1 against 1.2)               57,692 cells                the same layout, 0 added or moved
top lane table                      -26.8 to +0.9 ps at SS,     equal to 1.1's, largest change
                                    -16.3 to -1.6 ps at FF      0.0 ps
top setup / hold, func, SS          +4.1 / +3.2 ps              +4.1 / +3.2 ps
top flat timing, SS setup / hold    +4.1 / +3.2 ps              +4.1 / +3.2 ps
top flat timing, FF setup / hold    +6.6 / +6.7 ps              +6.6 / +6.7 ps
top IR drop, worst rail             0.94%                       0.94%
top power                           125.97 mW                   125.97 mW
==================================  ==========================  ==========================

The project's checks gave on the 1.0 and 1.1 tops the figures of make_signoff_4, and on the 1.2 top:
lane table, clock figures and cell mix within every limit; ``LANES UNCHANGED`` against 1.1, largest
change 0.0 ps in 32 rows; flat timing of both modes met at SS and FF with the ECO partition's netlist
and parasitics under its four instances, and hold inside each instance equal to the ECO partition's own
run (34.2 ps at SS, 6.7 ps at FF); the shift simulation of the 20 top chains through the 1.2 netlists
and of the partition's four chains through the ECO partition's routed netlist (``SHIFT PASS``); and on
the patched sources the four-state check, the slot latency (5 cycles) and the assertion faults, each
with its faulty case reported. The broken chain, the delayed slot start and the two four-state faults
failed as they should.

``make handoff`` (51 s) wrote the 1.2 views into ``build/handoff/reset_idle``: the top's GDS with the
ECO partition merged in, its abstract, timing views, netlist, parasitics and constraints, and the ECO
partition's timing views, abstract, netlist and parasitics. ``make handoff-check`` (6 min 39 s) read
every one back::

    SS: model -36.1 to +11.4 ps, -21.7 to -3.6 ps with no derate; model minus table -10.8 to +11.2 ps, -5.3 to +5.2 ps with no derate
    worst slack: setup +4.0 ps, hold +3.2 ps
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    most optimistic: +0.35 ps at SS arc stream input hold, s_axis_tdata[180], against the margin of 0.5 ps
    pin access: 765 of 765 signal pins reached by the router
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

``make handoff-check-fault`` (6 min 8 s) failed on a model without one lane bit's arcs and without the
``cfg_clk_out`` arc, naming both, ``make handoff-check-compare-fault`` (2 min 46 s) failed on a model
whose setup arc at ``s_axis_tlast`` is 2 ps short (``SS arc stream input: the model is +1.68 ps
optimistic, over the margin of 0.5 ps``), and ``make handoff-check-sdc-fault`` failed on constraints
with a Tcl variable, naming the ``set`` command and the variable. The run's script was stopped after
those, since the 1.1 and 1.0 views had been checked in the main build.

Not run here: the Murphi models (run model_1 on the same protocol, which the change does not touch)
and CI, which passed from a clean clone of commit 53f1dcc with an empty home folder in 32 min 24 s
(``.ci/run``, exit 0), side by side with this run.
