verif_handshake_reset_1: tests of the handshake outputs in reset and of a stopped port clock
=============================================================================================

Three tests were added to the testbench by the patch ``eco/handshake_reset/tb.patch``, written from the
specification, and run on the 1.3 sources and on the 1.4 sources with the same testbench, in the
four-state simulator with the project's file list and in Verilator 5.046 (``--binary --timing
--assert``), at seed 1 and, for the random starts, at several seeds.

=================  =====================================================================================
test               content
=================  =====================================================================================
``handshakes``     a core reset at eight offsets before a ``core_clk`` edge (0.727 ns first, then 0.05
                   to 0.85 ns) with the stream idle and a beat offered at that edge; a cfg reset 400 ps
                   after the edge that raises ``s_axil_bvalid``, and again for ``s_axil_rvalid``; a core
                   reset after the ``core_clk`` edge that follows the rise of ``s_axil_arready``, and of
                   ``s_axil_awready`` and ``s_axil_wready``, so that the divider makes one more
                   ``cfg_clk_out`` edge in the reset; an access and a stream packet after every reset
``powerup``        every reset asserted at once before the first clock edge from a random start, the
                   core reset released after 20 core cycles and the cfg reset 20 core cycles later; the
                   AXI4-Lite outputs checked at the assertion and at every edge of the cfg reset,
                   ``s_axis_tready`` through the core reset, a read at once after the release
``portstop``       four entries of 200 to 255 words, each port on four destinations of its own; port
                   p's clock held for 6,000 core cycles in a burst with run at 1, then the driver's
                   stop (run at 0, the poll bounded at 1 us, ``port_rst_n[p]``, the poll again, the
                   clock restarted and the reset released); at least 10 bursts on every port in 12
                   slots after run is set again, with the RTL assertions on
=================  =====================================================================================

The three form one run of the 1.4 bench, ``+test=powerup,handshakes,portstop
+verilator+rand+reset+2``.

================================  ===================  ==================  =====================  ==================
test                              1.3, four-state      1.4, four-state     1.3, Verilator         1.4, Verilator
================================  ===================  ==================  =====================  ==================
``handshakes``                    fail, 14 errors      pass, 2.1 s         fail, 14 errors        pass, 1.2 s
``powerup``, unknown start        fail (X)             pass                not run                not run
``powerup``, random start         fail, 8 of 8 starts  pass, 8 of 8        fail, 5 of 5 seeds     pass, 5 of 5
``portstop``                      fail, assertion      pass, 3.9 s         fail, assertion        pass, 2.9 s
the run line                      fail                 pass, 3.9 s         fail                   pass, 5.5 s
================================  ===================  ==================  =====================  ==================

``test=resets`` and ``test=registers,seqstate`` at seed 9 still pass on 1.4 with the new testbench in
both simulators. Lines from the 1.3 runs::

    ERROR at 52.896 ns: core reset 0.727 ns before a core_clk edge with the stream idle: s_axis_tready 1 at core_clk edge 1 of the core reset, so the beat offered there was taken
    ERROR at 324.930 ns: register reset 400 ps after the edge that raises s_axil_bvalid: s_axil_bvalid 1, s_axil_rvalid 0 at cfg_clk_out edge 1 of the register reset
    ERROR at 534.734 ns: core reset after s_axil_arready rises: s_axil_awready 0, s_axil_wready 0, s_axil_arready 1 at cfg_clk_out edge 1 of the core reset
    ERROR at 20.892 ns: power-up: s_axil_bvalid 1, s_axil_rvalid 0 at cfg_clk_out edge 1 of the register reset
    ERROR: rtl/bds_voq_table.sv:394: port 0 has had a slot command without a commit for 4095 cycles

On 1.4 ``portstop`` reports the held burst and the other ports' bursts during the hold::

    port_clk0 stopped in a burst: 9 words on the lanes, held 6000 core cycles after slot 1 started at 1400.620 ns, other ports sent 0 17 17 17 bursts

The review of the change (design review, row H3) found that the port clock toggle of the commit check
had no start value, so in the four-state simulator the check could never fire, and ``portstop`` there
passed without showing anything about the check. The toggle now starts at 0. After that mend
``portstop`` still passes in the four-state simulator, and on a copy whose check ages commands in core
cycles again (the sign-off mutant ``commit_age_in_core_cycles``) it fails with the check's message::

    ERROR: rtl/bds_voq_table.sv:415: port 0 has had a slot command without a commit for 4095 cycles of its clock

Notes and what was not done:

- The four-state simulator goes on after an assertion's ``$error``, so on 1.3 ``portstop`` ends with
  ``BENCH PASS`` as its last line and fails on its exit status alone.
- A reset held low from time zero gives a simulator no falling edge, so ``powerup`` releases the
  resets at time zero and asserts them at 0.2 ns, before any clock edge, and keeps the random start.
- ``powerup`` shows the 1.3 fault only when the random start has one of the six outputs at 1. Every
  start that was tried failed on 1.3, but a start with all six at 0 would pass there.
- ``portstop`` reads SEQ_STATE with plain register reads, as the bench's SEQ_STATE reference looks
  back only 3 us and the held command is older.
- No planted design fault shows ``command_commit_in_time`` firing on a command that never commits
  with its clock running: a copy whose port 1 FIFO is never read ends on the bench's error limit
  before the check's 4,095 edges.
- The timing window of rows H1 and H2 (an assertion less than about 1 ns before the divider's last
  edge) cannot be shown in delay-free RTL and was not simulated with delays in the project.
