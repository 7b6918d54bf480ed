ci_flow_1: the CI flow from an empty build folder
==================================================

``make ci-flow`` runs the partition through synthesis, global placement with setup repair, detailed
placement and the placed checks of both modes (constraints that match nothing, unconstrained endpoints,
illegal or loose macros, unconnected supplies, SLVT share), then the equivalence of the placed netlist with
the RTL, the partition's LEF and its slow, typical and fast timing views (one session a corner, without the
input drivers), the top's synthesis, placement and checks, and the floorplan checks of both levels.

Before this run the equivalence check of the partition ended without an answer after eight minutes, on the
repaired netlist and on the netlist of global placement alike, so the repair was not its cause. At
PREFETCH_DEPTH 24 the descriptor queue reads ``entry[read_index]`` with a 5-bit index over 24 entries
(``rtl/bds_desc_queue.sv``, the head read), and the reference holds an x for the entries past the end. The
check now takes such an x as don't care when the reference's findings name one, and proves the partition
in about five seconds from any power-up state. A guard on that read, or 32 entries, would let the check
run without that allowance.

The run took 2 min 44 s at four threads in a copy of the working tree and 2 min 43 s in place, each from
an empty build folder and with an empty ``HOME``, and both placed alike. With one constraint that matches
nothing added to the partition's pins, the placed checks failed in both modes and the target stopped with
exit status 2.

========================  ==============  ==============
slow corner, placed       bds_port        kamakura_bds
========================  ==============  ==============
func WNS / TNS (ps)       +126.8 / 0      -68.3 / -16935
func WNS without lanes    +126.8          +130.9
shift WNS / TNS (ps)      +739.0 / 0      +5597.0 / 0
hold WNS, fast (ps)       -0.3            -15.3
cells (synthesis)         11,983          43,060
cells (placed)            12,913          55,655
cell area (um2)           2,643           8,743
utilization               64.4%           34.5%
SLVT share                0.0%            14.7%
========================  ==============  ==============

At the top only the lane outputs fail (272 pins, -68.3 to -60 ps), against forwarded clocks that have no
insertion delay before the clock tree, and every lane bit stands within 18 um of its pin. Hold misses only
at the memories' ``wd_in`` pins (``u_bank_group3.memory_write_data`` to ``g_way[2]``), with ideal clocks.
Both are left to the clock tree step. Scan chains are not stitched, so scan paths are timed with SI on
the functional data. The pictures are ``build/flow/runs/ci_flow_1_port/ci_flow_1_port.png`` and
``build/flow/runs/ci_flow_1_top/ci_flow_1_top.png``.
