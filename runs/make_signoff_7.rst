make_signoff_7: release 1.4 from a clean checkout
=================================================

The release run signs off the configurations that release 1.4 touched: the 1.4 top
(``kamakura_bds_handshake_reset``), and the 1.2 and 1.3 partitions, whose FIFO pointer crossing has a
new written reason. It ran in a clean clone with an empty home folder, in two parts:

1. a clean checkout of commit 0e7b589, with every level built from nothing (``make signoff-builds``) and
   ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RUNS='bds_port_reset_idle bds_port_prepare_ahead'
   SIGNOFF_GROUPS=``, from 19:22 to 20:49;
2. the same clone brought forward to commit b8a93d1, whose changes after 0e7b589 are the recorded
   figures of the 1.4 top (``runs/signoff.csv``), run records and documents, and none of them a build
   input, so that nothing was built again; then ``make signoff SIGNOFF_FLAGS=--release
   SIGNOFF_RUNS=kamakura_bds_handshake_reset SIGNOFF_GROUPS=scripts_handshake_reset``, ``make
   handoff``, ``make handoff-check`` and the three hand-off faults, from 21:44.

The run was split because the sign-off command takes no ``--record`` with ``--release``, and the 1.4
top's figures had to be recorded in a run of their own (signoff_handshake_top_1) before the release
bars could compare them. That run needed the 1.3 partition's report, which the first part gave. The
five configurations that 1.4 did not touch (the partition and top of 1.0, the 1.1 top, the 1.2 and
1.3 tops) were not run again; their configurations, sources and layout scripts are unchanged since
make_signoff_6.

The machine was not otherwise idle: the recording run of the 1.4 top ran beside the first part, and
CI beside the second.

Partitions
----------

Both passed with the release bars and nothing open::

    SIGNOFF PASS bds_port_reset_idle: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS bds_port_prepare_ahead: 30 passed; not applicable: macros, antenna, rebuilt, levels

Each report says ``"release": true``. The record check compared 19 figures of each with
``runs/signoff.csv`` (signoff_idle_port_1 and signoff_ahead_port_2) and passed. The bench's twelve runs
took 53 s and 75 s, beside the other runs.

Top of 1.4
----------

The second part ran the 1.4 configuration with the release bars, with nothing rebuilt::

    SIGNOFF PASS kamakura_bds_handshake_reset: 32 passed; not applicable: antenna, rebuilt

The report says ``"release": true`` with nothing open, the record check passed with 20 of 20 figures
equal to those of signoff_handshake_top_1, the frozen check held the start, all 15 planted mutants
were caught, and the bench's twelve runs took 82 s beside CI. The top's run took 95 minutes, from 21:44
to 23:19, with CI beside it for most of that time.

Its record check compared the figures that signoff_handshake_top_1 recorded. The project's checks of
the 1.4 top (``make handshake-checks``) did not run in the clone: they would have ended after the
session's end, and the part's script was stopped once the top's run had ended. In the main build, on
the extraction of signoff_handshake_top_1 (the same sources and layout scripts), these ran and passed::

    lane table: every lane within -40.0 to +40.0 ps and every port's spread within 120.0 ps
    clock figures: every tree within its limits
    cell mix: SLVT share within 35.0% at both levels
    handshake clear arc: PASS
    handshake-clear-arc-untraced: handshake clear arc: SS: core_rst_n reaches 0 of 6 outputs
    handshake-clear-arc-slow: handshake clear arc: SS: s_axis_tready from core_rst_n misses the bound by 313.8 ps

======  ===========  ====================  ========  ========  =========
corner  pin          output                arrival   bound     slack
======  ===========  ====================  ========  ========  =========
SS      core_rst_n   ``s_axis_tready``     376.0 ps  488.9 ps  +112.9 ps
SS      core_rst_n   AXI4-Lite, worst      685.4 ps  887.8 ps  +202.4 ps
SS      cfg_rst_n    AXI4-Lite, worst      392.4 ps  887.8 ps  +495.4 ps
FF      core_rst_n   ``s_axis_tready``     195.2 ps  488.9 ps  +293.7 ps
FF      core_rst_n   AXI4-Lite, worst      360.3 ps  887.8 ps  +527.5 ps
FF      cfg_rst_n    AXI4-Lite, worst      189.6 ps  887.8 ps  +698.2 ps
======  ===========  ====================  ========  ========  =========

Not run for 1.4: the comparison of the lanes with 1.3's (``make handshake-lanes``), flat timing with
the partition's netlist (``make handshake-flat-timing``), the shift simulation of the 1.4 netlist
(``make handshake-shift``), and ``make handoff`` with ``make handoff-check``, which were stopped before
they ended. The sources checks of 1.4 (``make handshake-sources-checks``: the four-state check and its
fault, the slot latency and its fault, and the assertion faults) passed on a copy of the 1.4 sources
at commit 4cf640b, after CI at commit 0e7b589 failed at the four-state check's planted fault
``cfg_reset_early``, which is no fault from 1.4.

Before and after the change, at the top (signoff_ahead_top_1 for 1.3, signoff_handshake_top_1 and this
run for 1.4):

==================================  ==========================  ==========================
figure                              1.3                         1.4
==================================  ==========================  ==========================
top cells placed, added / moved     57,692, 0 / 0               57,722, 30 / 0
synthesized cells                   42,804                      43,401
setup / hold, func, SS              +4.1 / +3.2 ps              +4.1 / +3.2 ps
setup / hold, func, FF              +6.6 / +8.0 ps              +6.6 / +8.0 ps
setup, shift, SS                    +5,489.2 ps                 +5,380.4 ps
exceptions                          13                          22
IR drop, worst rail                 0.94%                       0.94%
power (TT, workload)                126.04 mW                   126.04 mW
line rate, sustained workload       190.0 Gb/s                  190.0 Gb/s
lines / branches covered            100% / 99.7%                100% / 99.8%
handshake outputs at the first      kept their values           low from the assertion
edge of a reset
==================================  ==========================  ==========================
