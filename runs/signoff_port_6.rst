signoff_port_6: the partition with its south pins on the shared slots
=====================================================================

The partition of route_top_3, whose ``lane_word``, ``port_clk``, ``port_rst_n`` and south scan pins
stand on the slots that the top's lane pins share, passed a whole sign-off run (7 min 20 s at twelve
cores, with ``--record``)::

    SIGNOFF PASS bds_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  =====================  =====================
figure                     signoff_port_4         signoff_port_6
=========================  =====================  =====================
setup slack, func, SS      +113.7 ps              +53.1 ps
setup slack, shift, SS     +490.2 ps              +496.3 ps
hold slack, FF             +7.2 ps                +4.4 ps
cells (synthesis / final)  11,989 / 14,081        11,989 / 14,436
utilization after routing  68.0% of 4,105 um2     68.3% of 4,105 um2
power, sustained workload  4.92 mW                4.93 mW
IR drop                    0.34% (limit 1%)       0.25% (limit 1%)
DRC, router                0 and 0                0 and 0
coverage                   100% lines, 99.7%      100% lines, 99.7%
                           branches               branches
mutants                    28/30 and 19/20        28/30 and 19/20
=========================  =====================  =====================

The worst hold path at FF is the input ``desc_rsp_data[11]`` into its register (+4.4 ps). An earlier
run on the first slot arrangement (port clock at the west end, run signoff_port_5) also passed, with
+45.9 ps of setup and +6.4 ps of hold. The project's own checks on this layout: ``core_clk`` insertion
159.7 ps and skew 26.5 ps at SS (limits 200 and 40), ``port_clk`` 59.5 and 6.6 ps (120 and 30), SLVT
share 2.1%.
