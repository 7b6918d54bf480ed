# Kamakura-BDS

Kamakura-BDS is the transmit burst scheduler of an optical-circuit-switched SmartNIC with four
50 Gb/s ports. The host writes packets over a 256-bit AXI4-Stream into sixteen per-destination rings.
In every fabric time slot each port drains the ring of the destination that a 64-entry schedule gives
it into one burst with a header and a CRC-32 trailer, and sends it on four source-synchronous lanes.
It is built in ASAP7 at a 1.125 GHz core clock as a top level, `kamakura_bds`, with 21 SRAM macros and
four hardened copies of the port partition `bds_port`.

![placed top level](doc/images/kamakura_bds_placed.png)

The placed top level (run route_top_2, drawn by `make picture`): the four partitions along the south
edge in port order, the crossbar band above them, the bank clusters, the descriptor macros in the
middle, the schedule macro at the west end and the stream band along the north edge.

## Targets and results

Both levels were built to GDS from commit 55e3fe7 and signed off by the installed `signoff`
command: the partition in run signoff_port_4 and the top in run signoff_top_3 (`runs/`). A
`make signoff` from a clean checkout of commit 83770e0 (run make_signoff_1) rebuilt both levels with
the same figures and ended SIGNOFF PASS at the partition and SIGNOFF OPEN at the top, where only the
slack items listed in `signoff/pending` fail. Figures of paths that touch a memory rest on its
typical-only timing view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | signoff_port_4 |
| sign-off, top | SIGNOFF PASS | 28 checks passed, slack failed (lane outputs and one scan input path); SIGNOFF OPEN with these listed | signoff_top_3, make_signoff_1 |
| setup at SS, partition | met at 1.125 GHz | +113.7 ps func, +490 ps shift | signoff_port_4 |
| hold at FF, partition | met | +7.2 ps | signoff_port_4 |
| setup at SS, top | met at 1.125 GHz | -78.0 ps func (lane outputs), -51.9 ps on one scan input path in func; every other path met; shift +5414.8 ps | signoff_top_3 |
| hold, top | met at every corner | +5.8 ps at FF; -6.0 ps at SS on lane outputs, every other path met | signoff_top_3 |
| lane window at the pins | every bit within 40 ps of its lane clock | 15 of 16 lanes within -36.0 to +29.3 ps at SS and -23.6 to +2.3 ps at FF; port 2 lane 2 misses (+83.0 ps at SS); sign-off's lane checks with uncertainty miss by up to 78.0 ps | signoff_top_3, lane table |
| lanes of one port | within 120 ps | within 13 ps | lane table |
| core_clk tree | insertion 595 ps, skew 100 ps through the partitions | insertion 317 ps, skew 54 ps at SS | clock figures |
| cfg_clk tree | insertion 420 ps | 310 ps at SS | clock figures |
| port_clk trees | insertion 350 ps, skew 80 ps | insertion 136 ps, skew 48 ps at SS (worst port) | clock figures |
| clock slew at register pins | at most 60 ps (TT) | 27.2 ps | signoff_top_3 |
| IR drop | 1% in the partition, 2% in the top | 0.34% (partition), 1.93% (top) | signoff_port_4, signoff_top_3 |
| SLVT share | at most 35% of cells | 1.9% (partition), 10.0% (top) | cell mix |
| line rate, sustained workload | at least 189.9 Gb/s | 190.0 Gb/s | `test=workload` |
| slot start to the header in the port FIFO | at most 10 core cycles | 6 (an upper bound measured at the pins) | `test=workload` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches at both levels | signoff_top_3 |
| mutants | 26 of 30 and 14 of 20 caught | partition 28/30 and 19/20, top 29/30 and 17/20 | signoff_port_4, signoff_top_3 |
| partition cells | about 24,000 planned, 48,000 ceiling | 11,989 synthesized, 14,081 placed and routed | signoff_port_4 |
| top cells | about 18,000 planned, 36,000 in the limits, 54,000 allowed to a synthesized netlist | 43,035 synthesized, 57,589 placed and routed | signoff_top_3 |
| outline | partitions square at 62%, top about twice as wide as tall | partition 66.36 x 66.36 um (68.0% after routing), top 325.51 x 192.78 um | signoff_top_3 |
| DRC, LVS | no error beyond a stock block's | none at both levels | both runs |

## Status

The design is not signed off: the partition passes sign-off and the top does not. The RTL is frozen at
commit defa5ec (specification, section Floorplan), and the outline with it.

Closed: the specification, interface specification and design review (rows R1 to R13, S1 to S5 and
D1 to D14); the Murphi models with the skipped slot; the reference model, RTL and testbench at full
size, coverage at 100% of lines and 99.7% of branches; constraints of both modes at both levels;
synthesis, floorplan, power grid, scan, placement, clock trees, routing, timing repair after routing,
fill and GDS at both levels; the partition's views from its routed layout, one corner a session; the
hand-off views of the top (`make handoff`); the partition's whole sign-off run (SIGNOFF PASS); the
scan shift simulation through all 4 chains of the partition and all 20 of the top; the four-state
check that no control output is unknown after the resets; CI with coverage and mutants.

Open, each with its figure in `signoff/pending`:

- The lane outputs miss their window at the pins: setup -78.0 ps at SS on 33 of 351 bits and hold
  -6.0 ps on 50, because routes in the 3 um of rows under the partitions detour (the worst bit's
  inverter drives 27.9 fF to a buffer 3 um away). In the lane table 15 of 16 lanes stay inside
  ±40 ps. The next steps are more room under the partitions and a lane repair on the routed layout.
- One scan input path in func mode, `scan_in[2]` to partition 0, misses setup by 51.9 ps: a long wire
  from the east edge that the repair on the routed layout did not buffer in this run.
- Flat timing of both levels fails on the same paths; hold inside the partitions equals their own run.
- The partition is about half of its planned 24,000 cells at the deepest allowed `PREFETCH_DEPTH`
  (24), and the top's synthesized netlist (43,035 cells) is about 2.4 times its plan, above the limits'
  36,000 and inside the 54,000 that the size check allows. Neither is padded or cut.
- Twelve router violations are left after detailed routing of the top; sign-off's routing and DRC
  checks pass on the final layout.
- The top's IR analysis leaves the partitions' current out (specification, section Power and IR
  drop), so the top's 1.93% understates the drop.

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
| `make handoff` | the top's GDS, abstract, timing views at three corners, netlist, parasitics and the constraints of both modes in `build/handoff` |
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
