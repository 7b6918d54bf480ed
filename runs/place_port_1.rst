place_port_1: setup repair after global placement
==================================================

The partition had no timing repair after placement, only the sizing and buffering of the resize step,
so the placed slack was whatever synthesis and the placer left. PREFETCH_DEPTH had also grown from 16
to 24 since place_port_0.

Setup repair now runs on the global placement of both levels (``flow/common/repair.tcl``, the hook after
the resize step), and detailed placement legalizes what it moved. The placer's seed and the thread count
are fixed in the make include, so a rerun places alike. The placed checks also gained a rule: an
asynchronous input that only a ``set_max_delay`` bounds (``core_rst_n``, ``port_rst_n``) has no input
delay, and a register that only such an input reaches in shift mode (``u_port_up_sync.stage1``) counts
as unconstrained. Both now pass when a constrained path leaves or reaches them, and fail otherwise.

The worst func path is arithmetic in the CRC of the packer, with slack to spare::

    u_packer.out_data[39]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)     86.92
    _17188_/SN (FAx1_ASAP7_75t_R)                              408.96
    u_packer.u_crc.word_reg[10]$_DFFE_PP_/D                     747.94   data arrival time
                                                                829.81   data required time
                                                                 81.86   slack (MET)

========================  ==============  ==============
slow corner, placed       place_port_0    place_port_1
========================  ==============  ==============
func WNS / TNS (ps)       +75.4 / 0       +81.9 / 0
shift WNS / TNS (ps)      +243.7 / 0      +742.9 / 0
hold WNS, fast (ps)       -0.3            -0.4
cells                     12,431          13,005
cell area (um2)           2,541           2,636
utilization               64.5%           64.3%
SLVT share                0.2%            0.2%
========================  ==============  ==============

The shift figure moved mostly with the constraints, whose reset bounds changed between the runs. Hold is
read with ideal clocks and is left to the clock tree step. The picture is
``build/flow/runs/place_port_1/place_port_1.png``.
