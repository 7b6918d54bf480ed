verif_axil_last_edge_1: tests of the AXI4-Lite outputs at the divider's last edge
==================================================================================

Two tests were added to the testbench and one changed, by the patch ``eco/axil_last_edge/tb.patch``,
written from the specification's mended rule, and run on the 1.4 sources and on the 1.5 sources with
the same testbench, in the four-state simulator with the project's file list and in Verilator 5
(``--binary --timing --assert``), at seed 1 from a random two-state start.

===================  ===================================================================================
test                 content
===================  ===================================================================================
``lastedge``         a read response and a write response waiting for their ready; the core reset
                     asserted 366 ps after the core edge that follows the master's first sight of the
                     response, 523 ps before the divider's last edge; the response taken at that edge
                     in one variant and three edges after the reset in the other, once, with its data
``earlymaster``      a master that takes the pins 889 ps before its edge and drives other values on the
                     address and data lines after each handshake; a read address, a write address and
                     data, and a read and a write response with the ready raised after first sight,
                     each with the core reset 30 to 1,730 ps before the handshake edge in 100 ps steps
                     (72 cases over both ``cfg_clk`` phases); one handshake of each kind, the right read
                     data, one GUARD write and WINDOW unchanged, no response for an access not handed
                     over
``handshakes``       case d now expects the address handshake at the divider's last edge and the
                     response after the reset, one of each
===================  ===================================================================================

Every run also checks, outside a cfg reset and scan mode, that no ready or valid output changes in the
890 ps before a ``cfg_clk_out`` rising edge, that a response shown and not taken is still shown at the
next edge, and that the five outputs are low from a core cycle after the divider's last edge until
``core_rst_n`` rises. The AXI4-Lite agent, the handshake counts and these checks take the pins as they
stood before each edge (889 ps before it for the early master). With the 1.4 testbench the agent read
the pins at the edge itself, and the first form of the change, whose outputs fell in that time step,
then failed ``test=handshakes``, ``test=resets`` and ``test=seqstop`` on the order of evaluation alone
(design review, row I3).

The new tests join one run of the 1.5 bench, ``+test=powerup,handshakes,portstop,lastedge,earlymaster
+verilator+rand+reset+2``. The bench releases the cfg reset 21 core cycles after the core reset, as the
later start of ``cfg_clk`` asks (specification, section Minimum lengths).

==================  =========================  =====================  ========================  ==================
test                1.4, four-state            1.5, four-state        1.4, Verilator            1.5, Verilator
==================  =========================  =====================  ========================  ==================
``lastedge``        fail, 18 errors            pass, 2.9 s            fail, 18 errors           pass, 0.7 s
``earlymaster``     fail, error limit          pass, 3.3 s            fail, error limit         pass, 2.0 s
``handshakes``      fail, 4 errors             pass, 3.0 s            fail, 4 errors            pass, 0.9 s
the run line        fail                       pass, 4.1 s            not run                   pass (bench)
==================  =========================  =====================  ========================  ==================

The first error of each on 1.4::

    read response waiting at the divider's last cfg_clk edge, taken there: read response to 0x008 changed before s_axil_rready
    early master, read address, core reset 30 ps before the handshake edge: s_axil_arready changed 0.030 ns before the cfg_clk_out edge, inside the master's 0.890 ns of I/O delay
    core reset after s_axil_arready rises: s_axil_arready changed 0.789 ns before the cfg_clk_out edge, inside the master's 0.890 ns of I/O delay

On 1.5 ``test=earlymaster`` reports 36 handshakes at the divider's last edge and 36 after the core
reset. All twelve runs of the 1.5 bench pass in the four-state simulator (2.1 to 5.8 s each), and in
Verilator in sign-off's bench check of run signoff_last_edge_top_1 (19 items, 94 s for the twelve runs
beside other jobs, over the 40 s that keeps gate simulation and mutants quick).

Not shown
---------

The split of the 1.4 slave's held state (design review, row H2) needs the reset to reach the
registers inside their setup window, which delay-free simulation cannot give. Half of the
``earlymaster`` cases, those with the reset more than a core cycle before the handshake edge, pass on
1.4 as well, which is right there. The other values on the lines are fixed (GUARD's address becomes
WINDOW's and the data is inverted), so a second capture always shows in a register. Both simulators
exit 0 on a bench failure, and the verdict is the run's last line, as before.
