# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

![placed top level](doc/images/kamakura_bds_placed.png)

The placed top level (run ci_flow_2, drawn by `make picture`): the four partitions along the south
edge in port order, the bank clusters above them, the descriptor macros in the middle and the schedule macro at the west end.

## Targets and results

Figures come from commit a46990e: the placed figures from run ci_flow_2 (`runs/ci_flow_2.rst`), the
bench figures from the testbench's workload run in that run's sign-off bench check. The flow has
reached detailed placement at both levels. There is no clock tree, routing or whole sign-off run yet.

| target | specification | measured | run |
|---|---|---|---|
| core_clk 1.125 GHz, setup at SS, partition | WNS within 44 ps (5%) at placement | func +107.5 ps, shift +499.2 ps | ci_flow_2 |
| core_clk 1.125 GHz, setup at SS, top | WNS within 44 ps (5%) at placement | func -64.8 ps, all on lane outputs against forwarded clocks without insertion; +95.1 ps without them; shift +5548 ps | ci_flow_2 |
| hold at FF | met | -12.6 ps (partition), -16.2 ps (top), ideal clocks, no hold repair yet | ci_flow_2 |
| line rate, sustained workload | at least 189.9 Gb/s | 190.0 Gb/s | `test=workload` |
| slot start to the header in the port FIFO | at most 10 core cycles | 6 (an upper bound measured at the pins) | `test=workload` |
| partition cells | about 24,000 planned, 48,000 ceiling | 12,027 synthesized, 12,958 placed | ci_flow_2 |
| top cells | about 18,000 planned; the limits give 36,000, and a synthesized netlist may hold 1.5 times that | 43,035 synthesized, 56,761 placed | ci_flow_2 |
| partition utilization, square | 62% at the start | 64.2% placed, 66.38 x 66.38 um | ci_flow_2 |
| top outline | about twice as wide as tall | 325.73 x 172.80 um, channels of 8 um | ci_flow_2 |
| SLVT share | at most 35% of cells | 0.3% (partition), 14.5% (top) | ci_flow_2 |
| lane window at the pins | within 40 ps of the lane clock, lanes of a port within 120 ps | not measured (no clock tree) | |
| clock trees, IR drop, DRC, LVS | see the specification | not built | |

## Status

The design is not signed off. Sign-off needs a routed layout at both levels, and that does not exist yet.

Closed: the specification, interface specification and design review; the Murphi models of the
slot protocol; the reference model, RTL and testbench at full size, with every bench run passing in
both simulators; constraints of both modes at both levels; synthesis, floorplan, power grid, scan swap
and placement at both levels; the partition's four scan chains, stitched by location and flushed by a
shift simulation; equivalence of the placed partition with its RTL; CI with the mutant check.

Open:

- The top's lane outputs miss their window at placement by up to 64.8 ps, because the forwarded
  clocks have no insertion before the clock tree. They are judged after the tree.
- Hold misses of 12.6 and 16.2 ps at placement, left to hold repair after the clock tree.
- The partition is about half of its planned 24,000 cells at the deepest allowed `PREFETCH_DEPTH` (24),
  and the top is about 2.4 times its planned 18,000 cells, above the limits' 36,000 but inside the
  54,000 that the size check allows a synthesized netlist. Neither is padded or cut.
- Design review row D10: with slot starts earlier than the slot length and destinations shared between
  ports, a burst can start with its read-ahead incomplete and its line can run dry. No bench run covers
  it yet.
- Mutant survivors, each with a written reason and no pin-level test: at the partition, a reset
  synchronizer's scan bypass (seen only with scan_mode at 1 in functional operation), a descriptor
  request left for one cycle of a core reset (the top's queue is in reset on the same edges), and a
  register loaded in extra states that it never reads then; at the top, three that change no output
  under legal inputs and one in a bank group's round-robin pointer that changes only credit timing
  within the specification's rules.
- The top's scan chains, clock trees, routing, GDS, the partition's routed views, the lane table, IR
  drop, DRC and LVS, and `make signoff` are not built yet. The top's IR analysis must also carry the
  partitions' current, as the specification requires.
- The protocol models still model a drain that waits for a late VOQ answer, where the RTL now skips.

`signoff/pending` is empty: every sign-off check that CI runs passes. The items above wait for the
layout stages that the remaining sign-off checks read.

## Use

The test command, run by CI, is

    make ci

It runs the sign-off command on the sources and the testbench at both levels, the partition's flow
to detailed placement with its checks, equivalence and timing views, the top's placement, the
floorplan checks, and the early constraint checks of both levels. Other targets:

| target | what it does |
|---|---|
| `make place-port`, `make place-top` | synthesis, floorplan, power grid, scan swap and placement of one level, with the placed checks in both modes |
| `make equiv-port` | equivalence of the placed partition with its RTL |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make shift-port` | shift simulation through every scan chain of the placed partition |
| `make sim` | every testbench run in the four-state simulator |
| `make model` | the Murphi protocol models (outside CI, needs the Debian package rumur) |
| `make picture` | pictures of both placed levels |

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout and Python 3.
The synthesis, place-and-route, simulation and equivalence tools, their versions and the step each one
runs are given in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model, testbench and macro models |
| `model/` | Murphi models of the slot protocol |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `tools/`, `scripts/` | layout scripts, the tool layer, floorplan check and pictures |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | test inputs written by the project |
