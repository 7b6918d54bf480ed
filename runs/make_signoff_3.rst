make_signoff_3: release 1.0 from a clean checkout
=================================================

A clean clone of commit 4efab55, with an empty home folder and nothing built, ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-check
    make handoff-check-fault

``make signoff`` took 82 min 8 s and exited with status 0. It rebuilt both levels to GDS at the default
four threads, ran the sign-off command with the release bars at the partition and then at the top, and
then every check of the project's own::

    SIGNOFF PASS bds_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS kamakura_bds: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` with no check left out. The lock was compared with the locked
limits (0 of 2 files changed), and the record check compared the main figures with
``runs/signoff.csv``, written by signoff_port_7 and signoff_top_5: every figure within its 2%, and the
figures equal to those runs' (setup +53.1 / +4.1 ps, hold +4.4 / +3.2 ps, 4.93 / 126.0 mW, 0.25 /
0.94% of drop, 14,436 / 57,599 cells, 4,403.6 / 62,752.2 um2).

The project's own checks gave the figures of the README, line for line equal to those of the same
layouts built at eight threads (lane table, clock figures and cell mix compared by ``diff``; flat
timing at SS compared by ``diff``):

- lane table: every lane within -26.8 to +0.9 ps at SS and -16.3 to -1.6 ps at FF, lane clocks of a
  port within 3.3 ps; clock figures and cell mix within every limit;
- flat timing: +4.1 ps setup and +3.2 ps hold at SS, +6.6 and +6.7 ps at FF, hold inside each
  partition equal to its own run;
- shift simulations of the partition's 4 and the top's 20 chains (``SHIFT PASS``), the broken chain
  reported; four-state check of the resets passed, its two faults reported;
- slot latency 5 cycles at every port, the delayed copy reported at 11; both assertion faults
  reported;
- each sign-off script's faulty input reported as a miss.

``make handoff`` (51 s) exited with status 0 and put the views in ``build/handoff``.
``make handoff-check`` (2 min 40 s) found every view as in handoff_2::

    SS: model -36.1 to +11.4 ps, -21.7 to -3.6 ps with no derate; model minus table -10.8 to +11.2 ps, -5.3 to +5.2 ps with no derate
    worst slack: setup +4.0 ps, hold +3.2 ps
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    pin access: 765 of 765 signal pins reached by the router
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

and ``make handoff-check-fault`` (2 min 46 s) saw the check fail on the model with one lane bit's arcs
removed::

    SS: lane arc port_clk1 -> port1_lane2_data[5] missing
    SS 1 2: 64 of 68 lane checks timed on the model
    handoff check: failed, see build/handoff_check/fault

Not run here: the Murphi models. ``.ci/run`` (``make ci``) passed from a clean clone of commit 8bdf023, which
adds documents only, with an empty home folder, in 16 min 28 s.
