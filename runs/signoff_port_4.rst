signoff_port_4: the partition signed off
========================================

The routed partition, built from the frozen RTL with the scan outputs buffered and the unread descriptor
tag bits listed, passed a whole sign-off run (11 min 36 s at six cores, with ``--record``)::

    SIGNOFF PASS bds_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  =====================
figure                     signoff_port_4
=========================  =====================
setup slack, func, SS      +113.7 ps
setup slack, shift, SS     +490.2 ps
hold slack, FF             +7.2 ps
cells (synthesis / final)  11,989 / 14,081
utilization after routing  68.0% of 4,105 um2
power, sustained workload  4.92 mW
IR drop                    0.34% (limit 1%)
DRC, router                0 and 0
coverage                   100% lines, 99.7% branches
mutants                    28/30 and 19/20
=========================  =====================

The project's own checks on this layout: ``core_clk`` insertion 163.7 ps and skew 22.4 ps at SS
(limits 200 and 40), ``port_clk`` 63.9 and 5.7 ps (120 and 30), SLVT share 1.9%. The same partition
run, on the same GDS, passed earlier as signoff_port_3 (9 min 6 s at eight cores).
