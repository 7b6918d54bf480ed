signoff_port_7 and signoff_top_5: both levels signed off under the corrected limits
===================================================================================

The layouts of route_top_4 (no rows in the channels between partitions, the top placed at 45%, the
top's straps clear of the partitions) with the RTL's new assertions (commit c742729, built at eight
threads) passed whole sign-off runs at both levels, with ``--record``, under the locked limits with the
corrected cell ceilings and the die area goals::

    SIGNOFF PASS bds_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kamakura_bds: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 12 min 40 s at six sign-off jobs and the top's 35 min 20 s at eight. A first start of
the top with ``--release`` and ``--record`` together stopped at once (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``).

==============================  =======================  =======================
figure                          signoff_top_4            signoff_top_5
==============================  =======================  =======================
setup slack, func, SS           +4.2 ps (a lane marker)  +4.1 ps (a lane marker)
setup slack, func, TT / FF      +6.4 / +6.6 ps           +6.4 / +6.6 ps
setup slack, shift, SS          +5472.9 ps               +5489.2 ps
hold slack, SS / TT / FF        +3.5 / +10.6 / +8.4 ps   +3.2 / +10.2 / +8.0 ps
worst non-lane setup, SS        n/a                      +22.5 ps (``scan_in[1]`` into partition 0)
power                           192.8 mW                 126.0 mW
power of macros                 161.5 mW                 95.1 mW
IR drop, worst rail             1.93% (schedule memory)  0.94% (a core_clk buffer)
router violations (sign-off)    0                        0
cells (final)                   57,232                   57,599
utilization after routing       63.5%                    63.5%
die area goal                   n/a                      62,752.2 of 62,753 um2
==============================  =======================  =======================

The partition's figures are those of signoff_port_6: setup +53.1 ps and hold +4.4 ps at FF, 4.93 mW,
0.25% of drop, 11,989 synthesized cells against the corrected ceiling of 24,000, and 4,403.6 of
4,404 um2.

Power
-----

In signoff_top_4 the 161.5 mW of macros were, by the instance table (``power/instances.tsv``):

- 66.8 mW that the kit's memory views state themselves: each of the 21 memories 3.03 mW of clock pin
  energy (1.345 pJ on each clock edge at 1.125 GHz) and 0.13 mW of leakage;
- 75.0 mW of the specification's estimates, which the sign-off command adds to each memory instance;
- 19.7 mW of the four partitions, 4.93 mW each from the partition's own run.

The estimates stand for each memory's whole power, since the requirements take the models to carry
none, so the memories counted twice, in the power and in the drop analysis, whose worst point was the
schedule memory with 4.2 mW where 1.0 mW is specified. The top's configuration now gives the memories'
typical views without their power groups (``make macro-views``, timing tables untouched). In
signoff_top_5 the memories' own lines hold 0.37 mW, the switching of the nets that they drive, and the
macros count 75.0 + 19.7 + 0.4 = 95.1 mW; the top's own cells add 30.9 mW (internal 21.9, switching
9.3, leakage 0.1). The drop analysis draws each part at its own pins (specification, section Power
and IR drop)::

    drop/VDD  0.942 % (at most 2), 6.59 mV at clkbuf_7_2__f_core_clk (77.544, 86.67)
    drop/VSS  0.91929 % (at most 2), 6.43 mV at clkbuf_7_2__f_core_clk (77.544, 86.94)

Slack
-----

::

    setup/func/SS         0.022504 ns, scan_in[1] to u_port0/scan_in[1]
    output_setup/func/SS  0.004137 ns, u_lane_out2.marker[0]$_DFF_P_/QN to port2_lane0_marker
    hold/func/SS          0.018151 ns, u_regs.u_counters.clear_prev[0]$_SDFF_PP0_/QN to u_regs.status_clear[1]$_SDFF_PP0_/SI
    output_hold/func/SS   0.003181 ns, u_lane_out2.data[24]$_DFF_P_/QN to port2_lane1_data[8]

The lane trim made 3 swaps and left a worst lane margin of 3.6 ps by the flow's own measure
(3.5 ps in signoff_top_4); in sign-off the lanes' hold slack at SS fell from 3.5 to 3.2 ps.

The project's own checks on these layouts are in make_signoff_3 and the README.
