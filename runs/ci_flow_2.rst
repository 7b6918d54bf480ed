ci_flow_2: the whole CI entry from a clean clone
================================================

``.ci/run`` ran on a fresh clone of commit a46990e with an empty ``HOME`` and an empty build folder. It
took 17 min 12 s: the sources, bench and mutant checks of both levels took about 8.5 minutes, the flow
(partition with stitched chains, equivalence, shift simulation, views, top placement, floorplan checks)
about 3, and the early constraint checks of both placed levels about 8, most of it the top's. Every step
passed and the run ended with exit status 0.

This is the first run with the partition's chains stitched (run scan_port_1) and with the late-answer
skip in the drain. Both levels were placed from the same RTL, so these figures stand for that commit.

========================  ==============  ==============
slow corner, placed       bds_port        kamakura_bds
========================  ==============  ==============
func WNS / TNS (ps)       +107.5 / 0      -64.8 / -16940
func WNS without lanes    +107.5          +95.1
shift WNS / TNS (ps)      +499.2 / 0      +5548.3 / 0
hold WNS, fast (ps)       -12.6           -16.2
cells (synthesis)         12,027          43,035
cells (placed)            12,958          56,761
cell area (um2)           2,636           8,897
die (um)                  66.38 x 66.38   325.73 x 172.80
utilization               64.2%           35.0%
SLVT share                0.3%            14.5%
========================  ==============  ==============

The top's failing endpoints are all lane outputs, timed against forwarded lane clocks that have no
insertion delay before the clock tree. The figure without lanes is the worst other endpoint in the
placed setup report. Hold misses are on the partition's ``scan_in`` pins into the first flop of each
chain and on the memories' ``wd_in`` pins, with ideal clocks. Both are left to the clock tree and its
hold repair. The top's scan chains are not stitched. The picture of the placed top is
``doc/images/kamakura_bds_placed.png``, drawn by ``make picture`` from this run's DEF.

The mutant checks drew 30 mutants over all modules and 20 in control logic at each level. At the top 29
of 30 and 17 of 20 were caught, and at the partition 27 of 30 and 19 of 20 (mutants proved to change no output were redrawn). Of the
top's four survivors, three change no output under legal inputs and one, in a bank group's round-robin
pointer, changes only credit timing within the specification's rules. The partition's four survivors
were a reset synchronizer's scan bypass, a descriptor request and a pending null commit left by a core
reset, and the first word of a carried packet. This record first said that they were listed in the
README; they never were. They belong to this run's draw on the sources and bench of that time. The
survivors of the later draws, on the released sources, stand with their reasons in the reference
document Kamakura-BDS releases and status, section Surviving mutants; the three survivors of this draw
that do not stand there were not tried again on the released sources.
