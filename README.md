# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

![placed top level](doc/images/kamakura_bds_placed.png)

The placed top level (run route_top_3, drawn by `make picture`): the four partitions along the south
edge in port order with each port's lane pins spread under its partition, the crossbar band above
them, the bank clusters, the descriptor macros in the middle, the schedule macro at the west end and
the stream band along the north edge.

## Targets and results

Both levels were built to GDS from commit c0151a4 and signed off by the installed `signoff` command:
the partition in run signoff_port_6 and the top in run signoff_top_4 (`runs/`), each SIGNOFF PASS.
A `make signoff` from a clean checkout of commit dc159b0 (run make_signoff_2, 67 min 35 s) rebuilt
both levels with the same figures, passed sign-off at both levels and every check of the project's
own, and exited with status 0. Figures of paths that touch a memory rest on its typical-only timing
view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | signoff_port_6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff_top_4 |
| setup, partition | met at 1.125 GHz | +53.1 ps func at SS (+310.4 at TT, +418.7 at FF), +496.3 ps shift at SS | signoff_port_6 |
| hold, partition | met at every corner | +4.4 ps at FF, +15.0 at TT, +32.2 at SS | signoff_port_6 |
| setup, top | met at 1.125 GHz | +4.2 ps func at SS (a lane output; +6.4 at TT, +6.6 at FF), +5472.9 ps shift at SS | signoff_top_4 |
| hold, top | met at every corner | +3.5 ps at SS (a lane output), +10.6 at TT, +8.4 at FF | signoff_top_4 |
| lane window at the pins | every bit within 40 ps of its lane clock, at SS and FF | all 16 lanes within -26.5 to +0.8 ps at SS and -15.8 to -1.6 ps at FF; sign-off's lane checks with 35/10 ps uncertainty pass | signoff_top_4, lane table |
| lanes of one port | within 120 ps | within 3.6 ps | lane table |
| core_clk tree | insertion 595 ps, skew 100 ps through the partitions | insertion 311.9 ps, skew 47.6 ps at SS | clock figures |
| cfg_clk tree | insertion 420 ps | 304.4 ps at SS | clock figures |
| port_clk trees | insertion 350 ps, skew 80 ps | insertion 94.2 ps, skew 31.2 ps at SS (worst port) | clock figures |
| clock slew at register pins | at most 60 ps (TT) | 33.6 ps | signoff_top_4 |
| IR drop | 1% in the partition, 2% in the top | 0.25% (partition), 1.93% (top, with each partition's 4.93 mW at its pins) | signoff_port_6, signoff_top_4 |
| SLVT share | at most 35% of cells | 2.1% (partition), 8.4% (top) | cell mix |
| power | | 4.93 mW (partition), 192.8 mW (top, 161.5 mW of it in the memories) | signoff_port_6, signoff_top_4 |
| line rate, sustained workload | at least 189.9 Gb/s | 190.0 Gb/s | `test=workload` |
| slot start to the header in the port FIFO | at most 10 core cycles | 6 (an upper bound measured at the pins; specification, section Latency) | `test=workload` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches at both levels | signoff_port_6, signoff_top_4 |
| mutants | 26 of 30 and 14 of 20 caught | partition 28/30 and 19/20, top 29/30 and 17/20 | signoff_port_6, signoff_top_4 |
| partition cells | about 24,000 planned, 48,000 ceiling | 11,989 synthesized, 14,436 placed and routed | signoff_port_6 |
| top cells | about 18,000 planned, 36,000 in the limits, 54,000 allowed to a synthesized netlist | 43,035 synthesized, 57,232 placed and routed | signoff_top_4 |
| outline | partitions square at 62%, top about twice as wide as tall | partition 66.36 x 66.36 um (68.3% after routing), top 325.51 x 192.78 um (63.5%) | signoff_top_4 |
| DRC, LVS | no error beyond a stock block's | none at both levels | both runs |

Placed timing at SS with scan flops, 5% OCV and the specified uncertainty, ideal clocks (runs
place_port_2 and place_top_5, `make place-port place-top` at commit 1523655); hold is repaired after the
clock tree:

| level | mode | setup WNS | setup TNS | hold WNS | cells placed | utilization |
|---|---|---|---|---|---|---|
| partition | func | +58.2 ps | 0.0 ps | -12.8 ps | 13,004 | 64.2% |
| partition | shift | +477.7 ps | 0.0 ps | -12.8 ps | 13,004 | 64.2% |
| top | func | -62.3 ps on the lane outputs, +75.6 ps on every other path | -16,832.8 ps, 0.0 ps without the lane outputs | -11.4 ps | 54,141 | 26.9% of the rows beside the macros and partitions |
| top | shift | +5542.3 ps | 0.0 ps | -11.4 ps | 54,141 | 26.9% |

At placement the 272 lane outputs are timed against forwarded clocks that have no insertion delay
yet; after the clock tree and routing they meet their window (table above, run signoff_top_4).

## Status

Both levels are signed off: the partition and the top pass the sign-off command (runs signoff_port_6
and signoff_top_4, figures from commit c0151a4). The RTL is frozen at commit defa5ec (specification,
section Floorplan), and the outline with it.

Closed: the specification, interface specification and design review (rows R1 to R13, S1 to S5 and
D1 to D15); the Murphi models with the skipped slot; the reference model, RTL and testbench at full
size, coverage at 100% of lines and 99.7% of branches; constraints of both modes at both levels;
synthesis, floorplan, power grid, scan, placement, clock trees, routing, timing repair after routing,
the lane trim, fill and GDS at both levels; the partition's views from its routed layout, one corner a
session; the hand-off views of the top (`make handoff`); whole sign-off runs of both levels (SIGNOFF
PASS); the lane table at SS and FF from extracted parasitics; the scan shift simulation through all 4
chains of the partition and all 20 of the top; the four-state check that no control output is unknown
after the resets; CI with coverage and mutants.

Open: nothing of the specification; `signoff/pending` is empty. The project's own checks pass on the
signed-off layouts: the lane table, clock figures, cell mix, flat timing of both levels (worst slack
+4.2 ps setup and +3.5 ps hold at SS, +6.6 and +6.7 ps at FF, hold inside each partition equal to its
own run), both shift simulations and the four-state check, each also seen to fail on a faulty input.

Weaknesses, listed and left as they are:

- The partition is about half of its planned 24,000 cells at the deepest allowed `PREFETCH_DEPTH`
  (24), and the top's synthesized netlist (43,035 cells) is about 2.4 times its plan, above the limits'
  36,000 and inside the 54,000 that the size check allows. Neither is padded or cut.
- The lanes pass with little to spare: the worst lane bit has 4.2 ps of setup and 3.5 ps of hold
  slack at SS in sign-off, so a change to the lane stage or its routes needs the lane trim and the
  lane table again.
- Detailed routing of the top ends with 12 violations in the router's own count and global routing
  with 1,591 tracks of overflow; sign-off's routing check, which runs the router's checker afresh, and
  its DRC find none on the final layout.
- Sign-off's comparison of the final netlists with the RTL rests on 20,000 random cycles for some
  compare points rather than a proof: 32 of 14,470 at the partition (the CRC's word register) and 5
  of 36,653 at the top (the stream slave's beat byte count).
- The lane multicycle exception (specification, section Lane timing exception) rests on the
  structural argument and the testbench's per-lane check, not on a formal proof.

Mutant survivors, each with a written reason and no pin-level test, are listed in the sign-off reports
of both levels: at the partition a reset synchronizer's scan bypass, a descriptor request left for one
cycle of a core reset and a register loaded in states that never read it; at the top mutants that
change no output under legal inputs and one in a bank group's round-robin pointer that changes only
credit timing within the specification's rules.

## Use

The test command, run by CI, is

    make ci

It runs the sign-off command on the sources, the testbench, coverage and mutants at both levels, the
partition's flow to GDS with its checks, equivalence, shift simulation and timing views, the top's
placement with its twenty scan chains, the floorplan checks, and the early constraint checks of both
levels. Other targets:

| target | what it does |
|---|---|
| `make signoff` | every level rebuilt to GDS, the sign-off command at the partition and then at the top, then the project's own checks: lane table, clock figures, cell mix, flat timing, both shift simulations and the four-state check, each with its seen failure |
| `make gds-port`, `make gds-top` | one level from synthesis to GDS |
| `make place-port`, `make place-top` | one level to detailed placement, with the placed checks in both modes |
| `make handoff` | the top's GDS, abstract, timing views at three corners, netlist, parasitics, the constraints of both modes and the lane table (written by `make signoff`) in `build/handoff` |
| `make equiv-port` | equivalence of the placed partition with its RTL |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make shift-port`, `make shift-top` | shift simulation through every scan chain of a placed level |
| `make xcheck` | four-state simulation of the resets, every control output checked |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi protocol models (outside CI, needs the Debian package rumur) |
| `make picture` | pictures of both placed levels |

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenSTA, Verilator, KLayout and
Python 3. The synthesis, place-and-route, simulation and equivalence tools, their versions and the
step each one runs are given in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench, shift and four-state benches, macro models |
| `model/` | Murphi models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `tools/`, `scripts/` | layout scripts, the tool layer, the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs, sign-off records and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
