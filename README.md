# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

This is release 1.3 of the block: release 1.2 with a new port partition, whose drain prepares the
next packet while the current one is read, so that a burst beginning with a short packet remnant no
longer misses its read-ahead and skips a slot that came on time (design review, row D23). The change
reached too much of the released netlist for an ECO in its free sites, so the partition was laid out
anew in the outline and with the pins of 1.2; the top is the 1.2 layout as it is, with the new
partition's views and GDS. The slot spacing from which no on-time slot is skipped is stated in the
interface specification, section Slot start. All seven configurations (the partition and top of
1.0, the 1.1 top, the partitions and tops of 1.2 and 1.3) pass the installed sign-off command with the
release bars in one `make signoff` from a clean checkout of commit 6979d4e (run make_signoff_6, 3 h
52 min), with the project's own checks on the four top layouts; the same run wrote the 1.3 hand-off
views and read them back. The figures below are those of the runs they name, and that run at commit
6979d4e gave every recorded one of them again. CI, with all seven configurations, passed from a clean
clone of commit fe8cc6b with an empty home folder in 41 min 47 s, over the 20 minutes aimed at;
later commits change documents only. What
stays open or weak is listed under Status, and what each release changed in
[releases and status](doc/releases.rst), section Releases.

![routed top of release 1.3, run signoff_ahead_top_1](doc/images/kamakura_bds_routed_prepare_ahead_1.png)

The signed-off top of release 1.3 (run signoff_ahead_top_1): memories in blue, the four partitions in
orange along the south edge.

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
releases' own targets are given in sections Release 1.1, Release 1.2 and Release 1.3.

## Status

Signed off: the seven configurations, by runs signoff_port_7, signoff_top_5, signoff_eco_1,
signoff_idle_port_1, signoff_idle_top_1, signoff_ahead_port_2 and signoff_ahead_top_1. Release 1.1
passed with the release bars from a clean checkout in run make_signoff_4, release 1.2 in run
make_signoff_5 at commit 53f1dcc, and release 1.3, with all seven configurations, in run
make_signoff_6 at commit 6979d4e. `signoff/pending` is empty. The project's own checks pass on the
four top layouts (releases and status, section Closed work).

Open:

- the bench's twelve runs take 59 s at the 1.3 partition and 52 s at the 1.3 top in the release run
  (make_signoff_6), over the 40 s that keeps gate simulation and mutants quick,
- `make signoff` took 3 h 52 min, just inside the four hours aimed at; the top runs set it, and
  used at most 25.5 GiB at ten jobs.

Weaknesses, left as they are (releases and status, sections Weaknesses and Surviving mutants):

- the slot spacing rule of 1.3, measured with 4 cycles of margin and not proved,
- a reset path to the lane register that only the project's clear arc check times, not sign-off,
- in the run list only `test=registers` at seed 9 fails the 1.2 drain at the 1.3 spacing,
- the stale lane word of the 1.0 and 1.1 partitions at a core reset alone,
- the FIFO write side's copy of the read pointer, still cleared at once,
- 780 tracks over capacity in the top's global routing (route_top_4),
- 4.1 ps of setup and 3.2 ps of hold slack on the lanes at SS,
- a hand-off timing model that cannot carry the lane window,
- 37 compare points of equivalence checked by random cycles only,
- no formal proof of the lane multicycle exception,
- two surviving mutants (SEQ_STATE.stopped late, a held round-robin pointer).

## Use

The test command, run by CI, is

    make ci

The main targets are `make signoff` (every level to GDS, every release, the seven configurations and
the project's own checks), `make gds-port`, `make gds-top`, `make gds-eco`, `make gds-idle`,
`make gds-ahead`, `make handoff` (the 1.3 views unless `HANDOFF_VARIANT` names another release) and
`make handoff-check`. What these, `make ci` and the other targets run is given in
releases and status, section Build targets.

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenSTA, OpenROAD, Verilator,
KLayout and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each one runs are given in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as frozen for release 1.0 |
| `eco/` | the RTL and testbench patches of the SEQ_STATE ECO (release 1.1), in `eco/reset_idle/` of the reset idle ECO (release 1.2) and in `eco/prepare_ahead/` of the drain change (release 1.3) |
| `designs/` | design files of the partition and of each release's patched sources |
| `tb/` | reference model, testbench, slot latency, shift and four-state benches, macro models |
| `model/` | Murphi models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `tools/`, `scripts/` | layout scripts, the tool layer, the project's own checks, hand-off read-back and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes, releases and status |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
