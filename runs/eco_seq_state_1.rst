eco_seq_state_1: SEQ_STATE as an ECO on the routed 1.0 top
===========================================================

The ECO (``flow/kamakura_bds/seq_state_eco.tcl``, ``make gds-eco``) started from the 1.0 top after
routing, timing repair and lane trim, before fill (``5_2_route.odb`` of the layouts of commit 4efab55,
rebuilt unchanged from the committed sources), and ran in 19 s at four threads::

    eco: 56 logic cells added
    [INFO RSZ-0038] Inserted 37 buffers in 6 nets.
    [INFO RSZ-0039] Resized 6 instances.
    eco: 93 cells added, 240 nets routed
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The resizer saw only the new nets: 5 slew, 1 capacitance and 6 wire length misses on the nets that cross
from the VOQ table at the east end to the register file at the west end, and it resized 6 of the new
gates. Detailed routing started from 12 markers around the new wires and ended clean after three
passes. Fill, the final reports and the GDS merge followed as for every layout. The layout picture
``doc/images/kamakura_bds_routed_signoff_eco_1.png`` (``make routed-picture-eco``) marks the 93 cells.

The change's own paths, in the ECO's session with both corners loaded and the extracted wires::

    u_regs.u_counters.read_data[7]$_DFFE_PP_/D  setup  75.26 (MET)   pending of port 3, 230 um of wire
    u_regs.u_counters.read_data[0]$_DFFE_PP_/D  setup 245.19 (MET)   stopped
    u_regs.u_counters.read_data[5]$_DFFE_PP_/D  hold   33.97 (MET)

Sign-off of the ECO configuration (``signoff/kamakura_bds_seq_state.toml``) compared the final layout
with the start, written as DEF, and found no start cell moved, removed or resized, and the pins,
pin order, outline and clock tree unchanged. The equivalence check proved the ECO netlist equal to the
patched RTL synthesized again (42,804 cells, the same 11,404 registers under the same names).

==================================  ========================  ==================================
figure                              1.0 (signoff_top_5)       ECO (signoff_eco_1)
==================================  ========================  ==================================
cells placed                        57,599                    57,692
cells added / moved / removed                                 93 / 0 / 0
nets routed again                                             244
setup slack, func, SS / TT / FF     +4.1 / +6.4 / +6.6 ps     +4.1 / +6.4 / +6.6 ps
hold slack, func, SS / TT / FF      +3.2 / +10.2 / +8.0 ps    +3.2 / +10.2 / +8.0 ps
setup slack, shift, SS              +5489.2 ps                +5489.3 ps
flat timing, func, SS               +4.1 / +3.2 ps            +4.1 / +3.2 ps
flat timing, func, FF               +6.6 / +6.7 ps            +6.6 / +6.7 ps
power                               125.97 mW                 125.97 mW
IR drop, worst rail                 0.94%                     0.94%
wire length                         596,649 um                598,653 um
router violations, DRC              0, 0                      0, 0
lane table, largest change                                    0.0 ps at SS and FF
lane cells and wires changed                                  none of 288 cells and 1,161 nets
==================================  ========================  ==================================

Run signoff_eco_1 was the ECO configuration's first whole sign-off, with ``--record`` (26 min at the
command's default jobs)::

    SIGNOFF PASS kamakura_bds_seq_state: 31 passed; not applicable: antenna, rebuilt, record

Its bench, coverage and mutants ran on the patched RTL and testbench. The four mutants of the change
planted as faults were each caught by the bench (``faults`` 4 of 4). The command's own mutant draws
touched no line of the change, and their four survivors are those of the 1.0 top, with the reasons given
in the README.

The worst setup and hold slacks are those of lane outputs, which the ECO does not touch. The new cells
draw 0.004 mW. The lane comparison (``make eco-lanes``) found every lane cell in place with its master
and every wire of a net on a lane cell or lane port unchanged, and every entry of the lane table equal to 1.0's
at its resolution of 0.1 ps. ``make eco-lanes-fault`` shows it failing on a copy with one lane register moved by a
site and a lane entry 0.6 ps later.

The project's other checks ran on the ECO layout as well: clock figures and cell mix within every limit
(SLVT 10.3%), flat timing of both modes at SS and FF met, the shift simulation of all 20 chains through
the ECO's final netlist (``SHIFT PASS``, chains as in 1.0 since no register was added), and the
four-state check, slot latency (5 cycles) and assertion faults on the patched sources.

Not checked here: the hold of the new paths in a session with the fast corner alone (sign-off times
each corner alone and passed), and the ECO's cells in the partition, which has none.
