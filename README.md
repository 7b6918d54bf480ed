# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

This is release 1.5 of the block: release 1.4 with the AXI4-Lite slave's handshake outputs kept up
to the divider's last `cfg_clk` edge after a core reset asserts, so that master and slave take the same
handshake there and an access in progress completes once after the reset (design review, rows H1,
H2, I1 and I2). It is an ECO on the routed 1.4 top, with the 1.3 partition unchanged. The 1.5 top,
with the 1.3 partition whose sign-off report it reads, passes the installed sign-off command with the
release bars from a clean checkout (run make_signoff_8: commit 48484c1 for the builds and the
partition, brought forward to 90e7286, which rebuilt only the 1.5 top's patched sources and ECO, for
the top). The project's own checks of the 1.5 top passed in the main build on the extraction of run
signoff_last_edge_top_1: lane table and comparison with 1.4, clock figures, cell mix, flat timing,
reset clear arcs, shift simulation and the patched sources' checks. The hand-off views were written and
read back from a clean checkout in the release run make_signoff_9 at commit 33640a4, which also
signed off the 1.5 top and the 1.3 partition again and ran every project check, and all match, the timing model
within its 0.5 ps margin at every stream, AXI4-Lite and `slot_start` pin (design review, row D26,
fixed in the 1.5 views). The other seven configurations were last signed off with the release bars in
runs make_signoff_6 (1.0 to 1.3) and make_signoff_7 (1.4), and their sources, layout scripts and
constraints are unchanged since. The hand-off view scripts changed: the 1.5 model is written with
steps of its own, and the model's constraints leave out multicycles and false paths that name
`core_clk`, which only the constraints of 1.4 and 1.5 hold. CI, with
all nine configurations, passed at the last landing (commit 0aa4079) in 1 h 1 min; the later commits
change documents, run records and the hand-off view scripts, which CI does not run. The figures here
come from the runs named in each row, at commit 90e7286 (the hand-off at 33640a4).
What stays open or weak is listed under Status, and what each release changed in
[releases and status](doc/releases.rst), section Releases.

![routed top of release 1.5, run signoff_last_edge_top_1](doc/images/kamakura_bds_routed_axil_last_edge_1.png)

The signed-off top of release 1.5 (run signoff_last_edge_top_1, picture made by
`make routed-picture-last-edge`): memories in blue, the four partitions in orange along the south edge.
The ECO's four cells sit beside the divider and the register file and do not show at this scale.

## Targets and results

Figures of paths that touch a memory rest on its typical-only timing view, and power and IR drop on
the specification's memory estimates; all of these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (28 with the release bars) | signoff_port_7, make_signoff_5, make_signoff_6 |
| sign-off, top (1.0) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the release bars) | signoff_top_5, make_signoff_5, make_signoff_6 |
| sign-off, ECO top (1.1) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (32 with the release bars) | signoff_eco_1, make_signoff_5, make_signoff_6 |
| sign-off, ECO partition (1.2) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the release bars) | signoff_idle_port_1, make_signoff_5, make_signoff_6 |
| sign-off, top (1.2) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (32 with the release bars) | signoff_idle_top_1, make_signoff_5, make_signoff_6 |
| sign-off, partition (1.3) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the release bars) | signoff_ahead_port_2, make_signoff_6 |
| sign-off, top (1.3) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (32 with the release bars) | signoff_ahead_top_1, make_signoff_6 |
| sign-off, ECO top (1.4) | SIGNOFF PASS | SIGNOFF PASS, 32 checks passed with the release bars | signoff_handshake_top_1, make_signoff_7 |
| sign-off, ECO top (1.5) | SIGNOFF PASS | SIGNOFF PASS, 32 checks passed with the release bars | signoff_last_edge_top_1, make_signoff_8 |
| handshake outputs in reset (1.4, kept in 1.5) | low in the cfg reset and in the core reset behind them | `test=handshakes`, `test=powerup` pass, and fail on the 1.3 sources | verif_handshake_reset_1 |
| AXI4-Lite outputs at the divider's last edge after a core reset (1.5) | as raised before, unchanged in the 890 ps before that edge, the handshake there taken by both sides and completed once | `test=lastedge`, `test=earlymaster`, `test=handshakes` pass, and fail on the 1.4 sources | verif_axil_last_edge_1 |
| reset assertion to the handshake outputs (1.5) | one period of the sampling clock less the output delay | 376.0 ps from `core_rst_n` to `s_axis_tready` (bound 488.9 ps), 390.9 ps from `cfg_rst_n` to the AXI4-Lite outputs (bound 887.8 ps), at SS | `make last-edge-clear-arc` on signoff_last_edge_top_1 |
| on-time slots skipped (1.3) | none at the spacing of the interface specification | none in `test=registers` seed 9, `test=remnants`, `test=remnantsizes`, `test=spacing` seeds 1 to 24 | verif_prepare_ahead_1 |
| setup, partition | met at 1.125 GHz | +53.1 ps at SS | signoff_port_7 |
| hold, partition | met at every corner | +4.4 ps at FF | signoff_port_7 |
| setup, top | met at 1.125 GHz | +4.1 ps at SS (a lane marker) | signoff_top_5 |
| hold, top | met at every corner | +3.2 ps at SS (a lane output) | signoff_top_5 |
| lane window at the pins | every bit within 40 ps of its lane clock, at SS and FF | all 16 lanes within -26.8 to +0.9 ps at SS and -16.3 to -1.6 ps at FF | signoff_top_5, lane table |
| lanes of one port | within 120 ps | within 3.3 ps | lane table |
| core_clk tree | insertion 595 ps, skew 100 ps through the partitions | insertion 307.2 ps, skew 45.9 ps at SS | clock figures |
| cfg_clk tree | insertion 420 ps | 294.6 ps at SS | clock figures |
| port_clk trees | insertion 350 ps, skew 80 ps | insertion 92.2 ps, skew 29.1 ps at SS (worst port) | clock figures |
| clock slew at register pins | at most 60 ps (TT) | 31.3 ps | signoff_top_5 |
| IR drop | 1% in the partition, 2% in the top | 0.25% (partition), 0.94% (top) | signoff_port_7, signoff_top_5 |
| SLVT share | at most 35% of cells | 2.1% (partition), 10.3% (top) | cell mix |
| power | | 4.93 mW (partition), 126.0 mW (top) | signoff_port_7, signoff_top_5 |
| line rate, sustained workload | at least 189.9 Gb/s | 190.0 Gb/s | `test=workload` |
| slot start to the first burst word in the port FIFO | at most 10 core cycles | 5 at every port | `make slot-latency` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | signoff_port_7, signoff_top_5 |
| mutants | 26 of 30 and 14 of 20 caught | partition 29/30 and 19/20, top 29/30 and 17/20 | signoff_port_7, signoff_top_5 |
| partition cells | about 12,000 synthesized, ceiling 24,000 | 11,989 synthesized, 14,436 placed and routed | signoff_port_7 |
| top cells | about 43,000 synthesized, ceiling 86,000 | 43,035 synthesized, 57,599 placed and routed | signoff_top_5 |
| outline | die area at most 4,404 um2 (partition) and 62,753 um2 (top) | 4,403.6 um2 and 62,752.2 um2 | signoff_port_7, signoff_top_5 |
| routing | | no violation at either level, 780 tracks over in the top's global routing | route_top_4 |
| DRC, LVS | no error beyond a stock block's | none at both levels | both runs |

The rows give the partition and the top of 1.0. The later releases differ only in cell counts and in
the wire length of the one cell that the 1.2 partition adds, and the 1.3 partition in its own layout
(+73.1 ps setup at SS, +6.9 ps hold at FF, 0.31% IR drop, 4.94 mW), while the 1.3 top keeps every
figure of 1.2 (releases and status, sections Figures of releases 1.1 and 1.2, and Release 1.3). The
1.4 top adds 30 cells to the layout of 1.1 and keeps its other figures (+4.1 / +3.2 ps setup and hold
at SS on the lanes, 0.94% IR drop and 126.04 mW, run signoff_handshake_top_1), and the 1.5 top adds 4
cells to the 1.4 layout and removes 23, with the same figures (run signoff_last_edge_top_1) and its
lanes unchanged. The releases' own targets are given in sections Release 1.1 to Release 1.5.

## Status

Signed off: the nine configurations, by runs signoff_port_7, signoff_top_5, signoff_eco_1,
signoff_idle_port_1, signoff_idle_top_1, signoff_ahead_port_2, signoff_ahead_top_1 and, for the 1.4
and 1.5 tops, make_signoff_7 and make_signoff_8 (runs signoff_handshake_top_1 and
signoff_last_edge_top_1 recorded their figures). Release 1.1 passed with the release bars from a clean
checkout in run make_signoff_4, release 1.2 in run make_signoff_5 at commit 53f1dcc, release 1.3, with
all seven configurations then, in run make_signoff_6 at commit 6979d4e, release 1.4, with the three
configurations that it touched, in run make_signoff_7 at commits 0e7b589 and b8a93d1, and release 1.5,
with its top and the 1.3 partition, in run make_signoff_8 at commits 48484c1 and 90e7286. `signoff/pending` is
empty. The project's own checks pass on the four top layouts of 1.0 to 1.3 and on the 1.5 top, and on
the 1.4 top those that ran (releases and status, sections Closed work and Weaknesses).

Open:

- `make signoff` with all nine configurations has not been run at a commit of 1.4 or 1.5; with six
  top runs it would take over five hours, over the four hours aimed at,
- the lane comparison, flat timing, shift simulation and hand-off views of the 1.4 top were not run
  (all ran on the 1.5 top, which replaces it),
- the bench's twelve runs take 94 s at the 1.5 top (signoff_last_edge_top_1, beside other runs), over
  the 40 s that keeps gate simulation and mutants quick.

Weaknesses, left as they are (releases and status, sections Weaknesses and Surviving mutants):

- faults H1, H2 and D26 (its timing model at the AXI4-Lite handshake outputs) in release 1.4, D24
  and D25 in releases 1.0 to 1.3, D23 in 1.0 to 1.2, and the stale lane word of the 1.0 and 1.1
  partitions at a core reset alone,
- the resets' assertion to `s_axis_tready` and to the lane register, and the cfg reset's to the
  AXI4-Lite outputs, which only the project's clear arc checks time, not sign-off,
- the 1.5 divider's restart flop, off the scan chains (design review, row I5),
- the 1.5 tests in delay-free simulation only, with the review's sweeps at single SS and FF delays,
- no planted design fault that the commit check `command_commit_in_time` must report,
- the slot spacing rule of 1.3, measured with 4 cycles of margin and not proved,
- in the run list only `test=registers` at seed 9 fails the 1.2 drain at the 1.3 spacing,
- the FIFO write side's copy of the read pointer, still cleared at once,
- 780 tracks over capacity in the top's global routing (route_top_4),
- 4.1 ps of setup and 3.2 ps of hold slack on the lanes at SS,
- a hand-off timing model that cannot carry the lane window,
- compare points of equivalence checked by random cycles only (37 at the top of 1.0),
- no formal proof of the lane multicycle exception,
- two surviving mutants (SEQ_STATE.stopped late, a held round-robin pointer).

## Use

The test command, run by CI, is

    make ci

The main targets are `make signoff` (every level to GDS, every release, the nine configurations and
the project's own checks; `SIGNOFF_RUNS` and `SIGNOFF_GROUPS` can name a part of them), `make gds-port`,
`make gds-top`, `make gds-eco`, `make gds-idle`, `make gds-ahead`, `make gds-handshake`,
`make gds-last-edge`, `make handoff` (the 1.5 views unless `HANDOFF_VARIANT` names another release) and `make handoff-check`. What these, `make ci` and the other targets run is given in
releases and status, section Build targets.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenSTA, OpenROAD, Verilator,
KLayout and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each one runs are given in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as frozen for release 1.0 |
| `eco/` | the RTL and testbench patches of the SEQ_STATE ECO (release 1.1), in `eco/reset_idle/` of the reset idle ECO (release 1.2), in `eco/prepare_ahead/` of the drain change (release 1.3), in `eco/handshake_reset/` of the handshake ECO (release 1.4) and in `eco/axil_last_edge/` of the last-edge ECO (release 1.5), with their constraints |
| `designs/` | design files of the partition and of each release's patched sources |
| `tb/` | reference model, testbench, slot latency, shift and four-state benches, macro models |
| `model/` | Murphi models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `tools/`, `scripts/` | layout scripts, the tool layer, the project's own checks, hand-off read-back and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes, releases and status |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
