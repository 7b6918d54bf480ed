make_signoff_6: release 1.3 from a clean checkout
=================================================

A clean clone of commit 6979d4e, with an empty home folder and nothing built, ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-check
    make handoff-check-fault
    make handoff-check-compare-fault
    make handoff-check-sdc-fault

Nothing else ran on the machine's 15 cores during the run. A sampler wrote the memory in use and the
running sign-off configurations once a minute.

``make signoff`` took 3 h 52 min 38 s (13,958 s) and exited with status 0. It rebuilt every level to
GDS at four threads a run: the 1.0 partition and top, the patched sources of 1.1, 1.2 and 1.3, the
SEQ_STATE ECO on the 1.0 top, the reset idle ECO on the 1.0 partition, the 1.3 partition laid out
anew in the 1.2 outline and pins, and the 1.2 and 1.3 tops with their partitions merged in. The three
partitions' sign-off runs went side by side at four jobs each beside the top's builds, the four tops
one at a time at ten jobs, and each group of the project's checks beside the next top run:

=============================  ==========  ==========  ========
configuration                  start       end         minutes
=============================  ==========  ==========  ========
bds_port                       03:42       04:05       22
bds_port_reset_idle            03:42       04:21       38
bds_port_prepare_ahead         03:42       04:26       44
kamakura_bds                   04:26       04:58       31
kamakura_bds_seq_state         04:58       05:36       38
kamakura_bds_reset_idle        05:36       06:20       44
kamakura_bds_prepare_ahead     06:21       07:07       46
ahead-checks (last group)      07:07       07:33       26
=============================  ==========  ==========  ========

The most memory in use at any sample was 25.5 GiB of 47 GiB, during the 1.2 top's run. The chain that
set the time is the slowest partition run followed by the four top runs and the last group of checks.

The verdicts::

    SIGNOFF PASS bds_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bds_port_reset_idle: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS bds_port_prepare_ahead: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kamakura_bds: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kamakura_bds_seq_state: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kamakura_bds_reset_idle: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS kamakura_bds_prepare_ahead: 32 passed; not applicable: antenna, rebuilt

Every report says ``"release": true`` with nothing open. The lock was compared with the locked limits,
and the record check compared each configuration's figures with ``runs/signoff.csv``. Each figure
that the earlier runs recorded there (15 to 18 a configuration: setup and hold slack, power, cells,
cell, core and die area, wire length, the bench's line rate, latency and drain times, and the
exception counts) came out equal to its recorded six significant digits, against the runs
signoff_port_7, signoff_top_5, signoff_eco_1, signoff_idle_port_1, signoff_idle_top_1,
signoff_ahead_port_2 and signoff_ahead_top_1. The slacks of both modes at SS, TT and FF, the IR drop
and the power of the seven reports were also read against the tables of those runs' records and were
the same.

- The 1.3 partition's frozen check found ports, pins, pin order and outline equal to the 1.2
  partition's; its three planted mutants were caught, the 1.2 drain restored among them
  (``test=registers`` at seed 9: destination 4 still holds bytes at the end).
- The 1.3 top's frozen check found its own layout equal to 1.2's in every kind, with no cell added,
  removed, resized or moved and no net routed again; its levels check read the 1.3 partition's run;
  its ten planted mutants were caught.
- The bench notes: the twelve runs took 59 s at the 1.3 partition (three partition runs side by side)
  and 52 s at the 1.3 top, against the 40 s that keeps gate simulation and mutants quick.

The project's checks passed on the four top layouts and each seen failure failed as it should. On the
1.3 top (``make ahead-checks``): lane table within the window and ``LANES UNCHANGED`` against 1.2
(32 rows, largest change 0.0 ps); clock figures and cell mix within their limits; flat timing of both
modes met at SS and FF with the 1.3 partition's netlist and parasitics under its four instances
(+4.1 ps setup and +3.2 ps hold at SS on lane outputs; hold inside each instance equal to the
partition's own run, 25.1 ps at SS and 6.9 ps at FF); the clear arc check (lane word 642.7 ps after
``core_rst_n`` at SS, slack +220.7 ps), failing with the arcs untraced; ``SHIFT PASS`` through the 20
top chains and the partition's four; and on the patched sources the four-state check, the slot
latency (worst 5 cycles, limit 10) and the assertion faults, with the delayed slot start, the two
four-state faults and the stuck round-robin pointer each reported.

Release 1.3 against 1.2
-----------------------

Both sides from this run, except the skip counts, which come from the testbench runs of
verif_prepare_ahead_1 on the same sources.

==================================  ==========================  ==========================
figure                              1.2                         1.3
==================================  ==========================  ==========================
partition cells synthesized         12,021 / 4,777 registers    12,125 / 4,776 registers
partition cells placed              14,437                      14,377
cells added / removed               1 / 0 against 1.0           laid out anew: 898 / 958
                                    (the reset idle ECO)        against 1.2 (names differ)
nets routed again                   10 (against 1.0)            15,451 (every net)
partition setup, func, SS / FF      +53.1 / +418.7 ps           +73.1 / +412.9 ps
partition hold, func, SS / FF       +32.5 / +4.4 ps             +25.1 / +6.9 ps
partition IR drop, worst rail       0.25%                       0.31%
partition power (TT, workload)      4.927 mW                    4.940 mW
top cells added / moved             0 / 0 (against 1.1)         0 / 0 (against 1.2)
top lane table at SS                -26.8 to +0.9 ps            -26.8 to +0.9 ps, largest
                                                                change 0.0 ps
top lane table at FF                -16.3 to -1.6 ps            -16.3 to -1.6 ps
top setup / hold, func, SS          +4.1 / +3.2 ps              +4.1 / +3.2 ps
top setup / hold, func, FF          +6.6 / +8.0 ps              +6.6 / +8.0 ps
top IR drop, worst rail             0.94%                       0.94%
top power (TT, workload)            125.97 mW                   126.04 mW
slot latency at the port FIFOs      5 cycles                    5 cycles
line rate, sustained workload       190.0 Gb/s                  190.0 Gb/s
skips, ``test=registers`` seed 9    4 visits each of            none
                                    destinations 4 and 5
skips, ``test=remnants`` at the     none (it failed at the      none
1.3 spacing                         first rule's spacing)
skips, ``test=spacing``             at seeds 1, 5, 7, 8 and 9   none at seeds 1 to 24
==================================  ==========================  ==========================

The 1.3 partition's counts of added and removed cells and of nets routed again are the sign-off
command's comparison with its frozen start, the 1.2 partition, by instance name. Since the partition
was synthesized and laid out anew, they count renamed cells as well as changed ones, and only the
boundary is held (ports, pins, pin order and outline).

Hand-off
--------

``make handoff`` (50 s) wrote the 1.3 views into ``build/handoff/prepare_ahead``: the top's GDS with
the 1.3 partition merged in, its abstract, timing views, netlist, parasitics and constraints, and the
1.3 partition's timing views, abstract, netlist and parasitics. ``make handoff-check`` (6 min 39 s)
read every one back::

    SS: model -36.1 to +11.4 ps, -21.7 to -3.6 ps with no derate; model minus table -10.8 to +11.2 ps, -5.3 to +5.2 ps with no derate
    worst slack: setup +4.0 ps, hold +3.2 ps
    lanes: 1088 checks, every bit within -26.8 to +1.0 ps of its lane clock
    most optimistic: +0.35 ps at SS arc stream input hold, s_axis_tdata[180], against the margin of 0.5 ps
    pin access: 765 of 765 signal pins reached by the router
    layout: one top cell, outline equal to the LEF's, every pin labelled in place
    handoff check: every view read back and matched

``make handoff-check-fault`` (6 min 54 s) failed on a model without one lane bit's arcs and without
the ``cfg_clk_out`` arc, naming both (``SS: lane arc port_clk1 -> port1_lane2_data[5] missing``, ``SS:
no arc from core_clk to cfg_clk_out``); ``make handoff-check-compare-fault`` (3 min 25 s) failed on a
model whose setup arc at ``s_axis_tlast`` is 2 ps short (``SS arc stream input: the model is +1.68 ps
optimistic, over the margin of 0.5 ps``); and ``make handoff-check-sdc-fault`` (1 s) failed on
constraints with a Tcl variable, naming the ``set`` command and the variable. Each of these targets
exits 0 when its check fails as it should.

After these, in the same clone, ``make handoff`` and ``make handoff-check`` ran with
``HANDOFF_VARIANT=reset_idle``, ``eco`` and ``base``: the views of 1.2, 1.1 and 1.0 were written (41
to 50 s each) and read back (5 min 45 s to 6 min 19 s each), and each check ended ``handoff check:
every view read back and matched``, with setup +4.0 ps and hold +3.2 ps at SS and 765 of 765 pins
reached.

Not run here: the Murphi models (run model_1; the change does not touch a stall or table that they
hold, verif_prepare_ahead_1), and CI, which ran after this run from its own clean clone of commit fe8cc6b (the release commit with
this record's first parts) with an empty home folder, and passed in 41 min 47 s (``.ci/run``, exit
0).
