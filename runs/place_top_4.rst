place_top_4: no buffering inside the top's global placement
===========================================================

The top synthesized to 42,411 cells but reached placement with 58,784 (place_top_3). The timing-driven
placer buffered and sized the netlist twice on its way (22% more cell area), and the repair after it then
removed about 5,400 of those buffers again.

``GPL_KEEP_OVERFLOW = 0`` now leaves the netlist to the resize and repair steps, which buffer the long nets
once. place_top_3 is the same flow and RTL before this change.

========================  ==============  ==============
slow corner, placed       place_top_3     place_top_4
========================  ==============  ==============
func WNS / TNS (ps)       -70.0 / -17028  -71.9 / -16874
func WNS without lanes    met             +129.4
shift WNS (ps)            +5588.0         +5605.2
hold WNS, fast (ps)       -16.0           -16.4
cells                     58,784          54,172
cell area (um2)           8,728           8,525
utilization               34.4%           33.6%
SLVT share                11.7%           15.5%
========================  ==============  ==============

The worst paths inside the top, apart from the lanes, now have this margin::

    u_stream_in.dest_free_words[16]$_SDFFE_PP0P_/D       821.57   692.14   129.43 (MET)
    u_bank_group0.g_way[3].u_bank.u_macro/wd_in[0]       813.90   534.27   279.63 (MET)
    u_port0/core_rst_n (bds_port)                        754.74   343.88   410.86 (MET)

The cell count stays above the plan of 18,000 and the planned ceiling of 36,000, but under the 54,000 of
synthesis. The picture is ``build/flow/runs/place_top_4/place_top_4.png``.
