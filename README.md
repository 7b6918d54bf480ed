# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

This is release 1.2 of the block: release 1.1 with the port partition changed by an ECO, so that a
core reset alone no longer sends an old FIFO row with the burst marker high on the lanes (design
review, row E1). The FIFO's read side now reads empty from the moment its reset asserts, and its copy
of the published pointer has no clear of its own (specification, section ECOs). The RTL and testbench
of 1.0 stay as they were: the changes of 1.1 and 1.2 are patches in `eco/`, and each ECO is a layout
script on the released database. The partition ECO added one NAND2 to the routed 1.0 partition and
moved none of its cells; the 1.2 top is the layout of 1.1 as it is, with the ECO partition's views and
GDS. Each of the five configurations, the partition and the top of 1.0, the ECO top of 1.1, the ECO
partition and the top of 1.2, passes the installed sign-off command whole, and all five passed with
the release bars in one `make signoff` from a clean checkout of commit 53f1dcc (run make_signoff_5),
which also wrote and read back the 1.2 hand-off views; it took 3 h 11 min with CI running beside it,
over the three hours aimed at. Later commits change documents and run records
only. CI passed from a clean clone of commit 53f1dcc in 32 min 24 s. What stays open or weak is listed
under Status.

![routed top of release 1.2, run signoff_idle_top_1](doc/images/kamakura_bds_routed_reset_idle_1.png)

The signed-off top of release 1.2 (run signoff_idle_top_1), drawn from its GDS by `make
routed-picture-idle`: the 21 memories outlined in blue (four 2 x 2 clusters of bank macros, the four
descriptor macros between clusters 1 and 2, and the schedule macro at the west end), the four
partitions in orange along the south edge with the channels between them, and the routing (M2 to M6,
M7 hatched) faded beneath. The stream band runs along the north edge and the crossbar band between the
memories and the partitions.

## Targets and results

Figures of paths that touch a memory rest on its typical-only timing view, and power and IR drop on
the specification's memory estimates; all of these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (28 with the release bars) | signoff_port_7, make_signoff_5 |
| sign-off, top (1.0) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the release bars) | signoff_top_5, make_signoff_5 |
| sign-off, ECO top (1.1) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (32 with the release bars) | signoff_eco_1, make_signoff_5 |
| sign-off, ECO partition (1.2) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (30 with the release bars) | signoff_idle_port_1, make_signoff_5 |
| sign-off, top (1.2) | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed (32 with the release bars) | signoff_idle_top_1, make_signoff_5 |
| 1.1 ECO: cells added | at most 1.5 times the estimate of 80 | 93 (56 gates, 37 repeaters) | signoff_eco_1 |
| 1.1 ECO: start cells moved or removed | none | none; pins, pin order, outline and clock tree unchanged | signoff_eco_1 |
| 1.1 ECO: lanes | no lane cell or wire changed, lane table within 0.5 ps of 1.0's at SS and FF | 288 cells and 1,161 nets unchanged, lane table equal to 1.0's in every entry | eco_seq_state_1, make_signoff_4 |
| 1.1 ECO: timing | met at every corner | as 1.0 (the worst paths are lane outputs); the new paths +75.3 ps setup, +34.0 ps hold | signoff_eco_1, eco_seq_state_1 |
| 1.2 partition ECO: cells added | at most 1.5 times the estimate of 2 | 1 (a NAND2), 10 nets routed again | signoff_idle_port_1, eco_reset_idle_1 |
| 1.2 partition ECO: start cells moved or removed | none | none; ports, pins, pin order, outline and clock tree unchanged | signoff_idle_port_1 |
| 1.2 partition ECO: timing | met at every corner | as 1.0 (+53.1 ps setup at SS, +4.4 ps hold at FF); the new paths +599.5 ps setup, +102.0 ps hold | signoff_idle_port_1, eco_reset_idle_1 |
| 1.2 top: its own layout | no cell added or moved, nothing of the top changed | netlist, placement, base layers, wires on M1 to M7, clock tree, pins, pin order, outline and ports equal to 1.1's | signoff_idle_top_1 |
| 1.2 top: lanes | lane table within 0.5 ps of 1.1's at SS and FF | equal to 1.1's in every entry (largest change 0.0 ps) | signoff_idle_top_1, make_signoff_5 |
| core reset alone after a clean stop | no lane word | none on any port, with each port's FIFO read pointer at each of the 32 rows | `test=resets,coreidle,corecut` |
| SEQ_STATE drain after the quiet read | 100 ns | 52.0 ns to the last lane word (56.4 ns from the pending bit's fall, against 71.7 ns) | `test=portreset,seqstop` |
| setup, partition | met at 1.125 GHz | +53.1 ps func at SS (+310.4 at TT, +418.7 at FF), +496.3 ps shift at SS | signoff_port_7 |
| hold, partition | met at every corner | +4.4 ps at FF, +15.0 at TT, +32.2 at SS | signoff_port_7 |
| setup, top | met at 1.125 GHz | +4.1 ps func at SS (a lane marker; +6.4 at TT, +6.6 at FF), +5489.2 ps shift at SS | signoff_top_5 |
| hold, top | met at every corner | +3.2 ps at SS (a lane output), +10.2 at TT, +8.0 at FF | signoff_top_5 |
| lane window at the pins | every bit within 40 ps of its lane clock, at SS and FF | all 16 lanes within -26.8 to +0.9 ps at SS and -16.3 to -1.6 ps at FF; sign-off's lane checks with 35/10 ps uncertainty pass | signoff_top_5, lane table |
| lanes of one port | within 120 ps | within 3.3 ps | lane table |
| core_clk tree | insertion 595 ps, skew 100 ps through the partitions | insertion 307.2 ps, skew 45.9 ps at SS | clock figures |
| cfg_clk tree | insertion 420 ps | 294.6 ps at SS | clock figures |
| port_clk trees | insertion 350 ps, skew 80 ps | insertion 92.2 ps, skew 29.1 ps at SS (worst port) | clock figures |
| clock slew at register pins | at most 60 ps (TT) | 31.3 ps | signoff_top_5 |
| IR drop | 1% in the partition, 2% in the top | 0.25% (partition), 0.94% (top, with each partition's 4.93 mW at its pins) | signoff_port_7, signoff_top_5 |
| SLVT share | at most 35% of cells | 2.1% (partition), 10.3% (top) | cell mix |
| power | | 4.93 mW (partition), 126.0 mW (top: 30.9 mW of its own cells, 75.0 mW of memory estimates, 19.7 mW of partitions) | signoff_port_7, signoff_top_5 |
| line rate, sustained workload | at least 189.9 Gb/s | 190.0 Gb/s | `test=workload` |
| slot start to the first burst word in the port FIFO | at most 10 core cycles | 5 at every port, measured at the port FIFOs (the testbench's bound from the pins reads 6) | `make slot-latency` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches at both levels | signoff_port_7, signoff_top_5 |
| mutants | 26 of 30 and 14 of 20 caught | partition 29/30 and 19/20, top 29/30 and 17/20 | signoff_port_7, signoff_top_5 |
| partition cells | about 12,000 synthesized, ceiling 24,000 | 11,989 synthesized, 14,436 placed and routed | signoff_port_7 |
| top cells | about 43,000 synthesized, ceiling 86,000 | 43,035 synthesized, 57,599 placed and routed (ECO: 42,804 for the patched RTL, 57,692 placed) | signoff_top_5, signoff_eco_1 |
| outline | die area at most 4,404 um2 (partition) and 62,753 um2 (top) | 4,403.6 um2 (66.36 x 66.36 um, 68.3% after routing), 62,752.2 um2 (325.51 x 192.78 um, 63.5%) | signoff_port_7, signoff_top_5 |
| routing | | no violation in the router's own count at either level; global routing of the top 780 tracks over the adjusted capacity, of the partition none | route_top_4 |
| DRC, LVS | no error beyond a stock block's | none at both levels | both runs |

The top's rows give the 1.0 top. The ECO top of 1.1 and the top of 1.2 have the same figures in every
row (timing, lane window, clock trees, slew, IR drop, power to 0.01 mW, SLVT share, coverage, outline,
routing, DRC and LVS) except the cell counts of 1.1 (signoff_eco_1 and signoff_idle_top_1, and the
project's checks on their layouts in eco_seq_state_1 and make_signoff_5). The partition's rows give the
1.0 partition; the ECO partition of 1.2 equals it in every row but one cell and its wire length
(signoff_idle_port_1).

Placed timing at SS with scan flops, 5% OCV and the specified uncertainty, ideal clocks (runs
place_port_2 at commit 1523655 and place_top_6 at commit c742729, `make place-port place-top`); hold
is repaired after the clock tree:

| level | mode | setup WNS | setup TNS | hold WNS | cells placed | utilization |
|---|---|---|---|---|---|---|
| partition | func | +58.2 ps | 0.0 ps | -12.8 ps | 13,004 | 64.2% |
| partition | shift | +477.7 ps | 0.0 ps | -12.8 ps | 13,004 | 64.2% |
| top | func | -62.3 ps on the lane outputs, +76.4 ps on every other path | -16,822.2 ps, 0.0 ps without the lane outputs | -11.7 ps | 54,737 | 27.1% of the rows beside the macros and partitions |
| top | shift | +5543.1 ps | 0.0 ps | -11.7 ps | 54,737 | 27.1% |

At placement the 272 lane outputs are timed against forwarded clocks that have no insertion delay
yet; after the clock tree and routing they meet their window (run signoff_top_5).

## Status

Signed off: the partition and the top of 1.0, the ECO top of 1.1, the ECO partition and the top of
1.2 pass the sign-off command whole (runs signoff_port_7, signoff_top_5, signoff_eco_1,
signoff_idle_port_1 and signoff_idle_top_1). Release 1.1 passed with the release bars from a clean
checkout in run make_signoff_4, and release 1.2 in run make_signoff_5. The
RTL is frozen at commit defa5ec (specification, section Floorplan), with the outline; since then only
assertions, which synthesis does not keep, were added to it, and releases 1.1 and 1.2 change it only
through the patches in `eco/`. `signoff/pending` is empty.

Closed: the specification, interface specification and design review (rows R1 to R13, S1 to S5, D1 to
D22, D23 open, for SEQ_STATE E1 to E10 and for the reset idle change F1 to F20, E1 fixed in 1.2); the Murphi
models, run again for 1.1 (model_1); the reference model, RTL and testbench at full size; constraints of
both modes at both levels; synthesis, floorplan, power grid, scan, placement, clock trees, routing,
timing repair after routing, the lane trim, fill and GDS at both levels; the SEQ_STATE ECO on the routed
1.0 top and its tests; the reset idle ECO on the routed 1.0 partition, its own sign-off configuration
with the 1.0 partition as its frozen start and three planted mutants caught (the 1.1 RTL among them),
and the 1.2 top's configuration, which holds every kind of its own layout to the 1.1 top; the tests of
1.2 (`test=coreidle`: a core reset alone after the driver's stop with every port's read pointer at each
of the 32 rows, `test=corecut`: 40 core resets in traffic stepped across the pointer transfers, a check
of the lane words after every core reset alone in every run, `test=seqcases`: a stopped port clock and
a read lost to a register reset during the poll, `test=seqscan`: shift mode and the resets after it);
the partitions' views, one corner a session; the hand-off views of the 1.2 top with the ECO partition's
views (the 1.1 and 1.0 views with `HANDOFF_VARIANT=eco` and `base`), read back with the timer, the router
and the layout viewer, with plain SDC for the netlist and for the model, and the model's stream,
AXI4-Lite and `slot_start` arcs held to the 0.5 ps margin that the integration notes give the chip; the
integration notes ([doc/integration.rst](doc/integration.rst)); the lane table at SS and FF from
extracted parasitics; the slot latency at the port FIFOs; the scan shift simulations; the four-state
check of the resets; CI with coverage, mutants and the RTL's assertions, on the 1.0 sources and on both
patched copies. The project's own checks pass on the three top layouts, each also seen to fail on a
faulty input: lane table, clock figures, cell mix, flat timing of both levels (the 1.2 top with the ECO
partition's netlist and parasitics), the shift simulations through every chain, the four-state check,
the slot latency and the assertion checks, and the comparison of each ECO top's lanes with the release
before it.

Open: one fault of the specification's slot protocol, found while this release was tested and present
since 1.0 (design review, row D23). With slot starts at the minimum spacing of a 60-word slot, a port
whose next burst begins with a packet remnant of at most 8 bytes cannot complete its read-ahead by the
slot start, so it skips a slot that came on time, and, since a skip leaves the VOQ as it was, it skips
that destination's later visits too until the burst before it shrinks. `test=registers` with seed 9
shows it (destinations 4 and 5 lose four visits each); the run list uses seed 1, and the sustained
workload of 200-word slots never meets it. It needs a change of the drain in the partition.

Weaknesses, listed and left as they are:

- The reset reaches the lane register through the clear arc of the read side's reset synchronizer,
  which sign-off's timing does not trace. The ECO's report bounds it (0.79 ns from the core reset pin
  at SS, within the reset pins' one-period bound; eco_reset_idle_1), and the word that a reset can
  partly clear at the first edge was tested only with delay-free RTL and planted variants, not in a
  gate-level simulation with delays (design review, rows F3 and F4).
- The partitions of 1.0 and 1.1 keep the stale word at a core reset alone and the same race at a port
  reset (rows E1 and F5); their views stay buildable for those releases only.
- The write side's copy of the read pointer is still cleared at once by a reset, so for a moment the
  write side of a full FIFO sees room, as in 1.0; the write side is in reset by then (row F9).
- A mutant that raises SEQ_STATE.stopped one cycle late survives: the first read after a write of run
  is sampled 11 core edges later, so no read sees it, and it can only delay the quiet state.
- Global routing of the top ends with 780 tracks over the adjusted capacity (from 1,591), all on the
  horizontal layers of the crossbar band over partitions 1 and 2 (run route_top_4); detailed routing and
  both ECOs' routes end with no violation.
- The lanes pass with little to spare: the worst lane bit has 4.1 ps of setup and 3.2 ps of hold slack
  at SS in sign-off, so a change to the lane stage or its routes needs the lane trim and the lane table
  again.
- The timing model in the hand-off cannot carry the lane window: it has no common clock path, so its
  derated lane arcs are up to 11 ps wider than the layout on each side (the integration notes give the
  rule). Its AXI4-Lite arcs through `cfg_clk_out` are 22 to 43 ps pessimistic, and its stream,
  AXI4-Lite and `slot_start` arcs up to 0.35 ps optimistic, within the 0.5 ps margin that the chip adds.
- Sign-off's comparison of the final netlists with the RTL rests on 20,000 random cycles for some
  compare points rather than a proof: 32 of 14,470 at the partition (the CRC's word register) and 5
  of 36,653 at the top (the stream slave's beat byte count), the ECO levels alike.
- The lane multicycle exception (specification, section Lane timing exception) rests on the
  structural argument and the testbench's per-lane check, not on a formal proof.
- The top's mutant of a bank group's round-robin pointer survives in sign-off: the RTL's assertion
  catches it in `test=samegroup`, but the sign-off mutant runs leave assertions out, and no pin shows it.
  With the pointer of way 0 of bank group 1 held, a read waited at most 4 cycles at the head of its
  queue instead of 3 (the bound is 5), credit pulses moved in time and order within their allowed
  window, and lanes, words per port, `s_axis_tready` stalls and header latency from the pins were
  unchanged (verif_reset_idle_1).
- `test=coreidle` and `test=corecut` follow `test=resets` in its run, so only the first of the three
  starts from the random state; each starts from all resets at minimum length.
- With slots as short as their own slot length, the RTL skips slots on an incomplete read-ahead (2 to 3
  per port over 40 slots of 60 words in the rotation, and below 76 words with four ports on one bank
  group): the open fault above, row D23.

Other mutant survivors, each with a written reason, change no output under legal inputs: at the
partition a reset synchronizer's scan bypass and a register loaded in states that never read it; at
the top the lane word at the first edge of a port reset, the CRC's done flag in its first cycle and a
command register loaded in the first cycle of a core reset.

## Use

The test command, run by CI, is

    make ci

It runs the sign-off command on the sources, the testbench, coverage and mutants at both levels and on
the patched sources of both ECOs (five configurations side by side), the partition's flow to GDS with
its checks, equivalence, shift simulation and timing views, the top's
placement with its twenty scan chains, the floorplan checks, the early constraint checks of both
levels, the slot latency at the port FIFOs and the faults of the RTL's assertions, on the 1.0 sources
and on the patched ones. Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level of 1.0 rebuilt to GDS, then the SEQ_STATE ECO on the top and the reset idle ECO on the partition, the sign-off command on the five configurations (`SIGNOFF_FLAGS=--release` for the release bars; the partitions beside the top's builds, the tops one at a time), and the project's own checks on the three top layouts: lane table, clock figures, cell mix, flat timing, the shift simulations, the four-state check, the slot latency and the assertion faults, each with its seen failure, and each ECO top's lanes against the release before it (`make eco-checks`, `make idle-checks`); it ends with the exit status of every step |
| `make gds-port`, `make gds-top` | one level from synthesis to GDS |
| `make gds-eco` | the patched sources, their synthesis, the SEQ_STATE ECO on the routed 1.0 top, and its fill, reports and GDS |
| `make gds-idle` | the sources with both ECOs' patches, the patched partition's synthesis, the reset idle ECO on the routed 1.0 partition with its fill, reports, GDS and views, and the 1.2 top's GDS with the ECO partition merged in |
| `make place-port`, `make place-top` | one level to detailed placement, with the placed checks in both modes |
| `make handoff` | the top's GDS, abstract, timing views at three corners with the partition's, netlist, parasitics, plain constraints of both modes for the netlist and for the model, and the lane table (written by `make signoff`) in `build/handoff/<variant>`, from the layout of the flow variant `HANDOFF_VARIANT` (`reset_idle` for release 1.2 unless set, `eco` for 1.1, `base` for 1.0), with the partition's abstract, netlist and parasitics of the same release |
| `make handoff-check` | every hand-off view read back with the timer, the router and KLayout, the constraints checked as plain SDC, the model's lanes compared with the lane table, and its stream, AXI4-Lite and `slot_start` ports timed against the netlist at SS, TT and FF; `make handoff-check-fault` shows it failing on a model without one lane bit's arcs and `cfg_clk_out`'s arc, `make handoff-check-compare-fault` on a model 2 ps optimistic at one stream pin, over its 0.5 ps margin, `make handoff-check-sdc-fault` on constraints with a Tcl variable |
| `make equiv-port` | equivalence of the placed partition with its RTL |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make shift-port`, `make shift-top` | shift simulation through every scan chain of a placed level |
| `make xcheck` | four-state simulation of the resets, every control output checked |
| `make slot-latency` | the sustained workload with a probe on each port FIFO; `make slot-latency-fault` shows it failing on a delayed copy of the sequencer |
| `make assertion-faults` | the RTL's assertions seen to fail on copies with a held round-robin pointer and a request in reset |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi protocol models (outside CI, needs the Debian package rumur) |
| `make picture`, `make routed-picture`, `make routed-picture-eco`, `make routed-picture-idle` | pictures of both placed levels, of the routed top from its GDS, of the routed 1.1 top with its added cells marked, and of the routed 1.2 top; the routed pictures outline every memory and partition |

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenSTA, OpenROAD, Verilator,
KLayout and Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions
and the step each one runs are given in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as frozen for release 1.0 |
| `eco/` | the RTL and testbench patches of the SEQ_STATE ECO (release 1.1) and, in `eco/reset_idle/`, of the reset idle ECO (release 1.2) |
| `designs/` | design files of the partition and of the ECOs' patched sources |
| `tb/` | reference model, testbench, slot latency, shift and four-state benches, macro models |
| `model/` | Murphi models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `tools/`, `scripts/` | layout scripts, the tool layer, the project's own checks, hand-off read-back and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review and integration notes |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
