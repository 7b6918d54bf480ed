make_signoff_8: release 1.5 from a clean checkout
=================================================

The release run signs off the configuration that release 1.5 touched, the 1.5 top
(``kamakura_bds_axil_last_edge``), with the 1.3 partition, whose sign-off report the top's power, IR
drop and levels checks read, and runs the project's checks of the 1.5 top. It ran in a clean clone with
an empty home folder, in three parts:

1. a clean checkout of commit 48484c1, with ``make signoff SIGNOFF_FLAGS=--release
   SIGNOFF_RUNS=bds_port_prepare_ahead SIGNOFF_GROUPS=`` and then every level built from nothing
   (``make signoff-builds``), from 01:49 to 03:01;
2. the clone brought forward to commit 1759e67 (the assertion mended for the sign-off simulator,
   recorded figures and documents), which rebuilt the 1.5 top's patched sources, synthesis and ECO,
   and then ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUNS=kamakura_bds_axil_last_edge
   SIGNOFF_GROUPS=scripts_axil_last_edge``, from 03:30; it was stopped at 04:47;
3. the clone brought forward to commit 90e7286, which gives the 1.5 configuration a patience of 5 and
   builds nothing again, and the same ``make signoff`` again, from 04:47.

The partition passed with the release bars and nothing open::

    SIGNOFF PASS bds_port_prepare_ahead: 30 passed; not applicable: macros, antenna, rebuilt, levels

Its report says ``"release": true``, its record check compared 19 figures with ``runs/signoff.csv``
(signoff_ahead_port_2) and passed, and its bench's twelve runs took 69 s beside other work.

In the second part, with CI beside it, the function mode's timing audit at SS did not end within its
60 minutes, so the exceptions, clocks and constrained checks failed for want of a report; every other
check that had ended had passed. In the main build the same audit had taken 55 minutes (run
signoff_last_edge_top_1). The configuration's patience was raised from the default 3 to 5, and the
third part ran the top again.

Top of 1.5
----------

The third part ran the 1.5 configuration with the release bars, with nothing rebuilt::

    SIGNOFF PASS kamakura_bds_axil_last_edge: 32 passed; not applicable: antenna, rebuilt

The report says ``"release": true`` with nothing open, the record check passed with 20 of 20 figures
within their bounds of those of signoff_last_edge_top_1, the frozen check held the 1.4 start with the
23 named cells removed and the new flop added, all 18 planted faults were caught, the timing audit at
SS took 47 minutes, and the bench's twelve runs took 87 s. The top's run took 74 minutes, from 04:47 to
06:01, with CI beside it for its first 40. The synthesized cell count of the clean build (42,683) lies
1.6% under that of the main build (43,357), within the record's 2%.

Project checks
--------------

The ``scripts_axil_last_edge`` group started in the clone once the top had passed, at 06:01. By 06:37,
when this record was written, its lane table, clock figures, cell mix, lane comparison with 1.4
(``LANES UNCHANGED``) and flat timing (the figures below) had passed there, and its clear arc check was
running; the shift simulation, the sources' checks and the hand-off views had not yet run in the clone.
All of these ran in the main build on the extraction of signoff_last_edge_top_1, from the same
sources, scripts and layout::

    lane table: every lane within -40.0 to +40.0 ps and every port's spread within 120.0 ps
    clock figures: every tree within its limits
    cell mix: SLVT share within 35.0% at both levels
    lanes: 288 cells and 1161 nets compared
    lane table: 32 rows compared, largest change 0.0 ps against 0.5 ps
    LANES UNCHANGED
    handshake clear arc: PASS
    handshake-clear-arc-untraced: handshake clear arc: SS: core_rst_n reaches 0 of 1 outputs
    SHIFT PASS
    most optimistic: +973.30 ps at SS arc axil output setup, s_axil_awready, against the margin of 0.5 ps
    handoff check: failed, see build/handoff_check/axil_last_edge

Flat timing gave +4.1 / +3.2 ps setup and hold at SS and +6.6 / +6.9 ps at FF, hold inside the
partitions equal to the partition's own run. The four-state check, the slot latency and the assertion
faults on the 1.5 sources passed with their faults seen. Every hand-off view read back but the timing
model, which is up to 46.4 ps optimistic at SS at the AXI4-Lite handshake outputs with the shipped
constraints (design review, row D26, and ``signoff/pending``). The compare's own planted faults then
fail on more than their one planted miss, so they show nothing either.

CI ran beside the second and third parts, from a clean clone of commit ec45285, and passed in
1 h 18 min.
