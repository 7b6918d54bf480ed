verif_latency_mutants_1: slot latency at the port FIFOs and two mutant survivors
================================================================================

The slot latency target is defined from the slot start to the header in the port FIFO, but the only
figure was the testbench's bound from the lane pins (6 cycles), which keeps up to one ``port_clk``
period of synchronizer wait. A probe bench, ``bds_slot_latency_tb``, now runs the sustained workload
with a probe on the write side of each port FIFO and counts from the edge that samples ``slot_start``
(E1, the end of cycle 1) to the edge at which the published pointer passes the header. Every one of the
77 bursts of the run is published at E5, at all four ports, as the edge table of the specification
gives. The header itself is written 39 to 263 cycles before E1, during the previous slot::

    SLOT_LATENCY port 0: 19 bursts, header published in cycle 5 to 5, written 40 to 263 cycles before slot start
    SLOT_LATENCY port 3: 19 bursts, header published in cycle 5 to 5, written 39 to 207 cycles before slot start
    SLOT_LATENCY worst 5 cycles, limit 10
    SLOT_LATENCY PASS

``make slot-latency-fault`` runs the same bench on a copy of the sequencer with 6 more registers after
the ``slot_start`` capture, and the probe reports 11 cycles at every port and fails. With one more
register instead, the probe reads 6, the pin figure 7, and the testbench still passes. The same run in
the sign-off command's simulator gives the same counts. Seeds 2 to 6 give 5 at every port and 6 at the
pins. ``make slot-latency`` takes 0.9 s, ``make slot-latency-fault`` 0.5 s and ``make assertion-faults``
1.6 s.

Two mutant survivors broke a rule and had no test. At the partition, a descriptor request register that
ignored the core reset sent a request in the first cycle of a reset, which the top, in reset as well,
dropped. An assertion in the top now requires every partition's requests and commit to be low from the
second edge of a core reset on. ``test=resets`` fails on it, and so does the partition's sign-off
mutant run, because the top's RTL keeps its assertions there. At the top, the round robin pointer of
way 0 of bank group 1 held at 0 changed only the order of grants. An instrumented copy of the bank
group showed that no read in ``test=samegroup`` waits more than 3 cycles at the head of its queue, with
the pointer held or not, because each port reads the four ways in turn. A bound on the wait (5 cycles,
interface specification, section Concurrent requests) therefore cannot find the fault. An assertion of
the round robin order at every way does, and ``test=samegroup`` fails on it within the first slots.
The sign-off command builds the mutated level from the RTL without its assertions, so this mutant still
survives there.

===========================================  =====================  =====================
figure                                       before                 after
===========================================  =====================  =====================
slot latency at the port FIFOs, worst        not measured           5 cycles (each port)
slot latency bound from the pins             6 cycles               6 cycles
partition mutants, all and control           28/30 and 19/20        29/30 and 19/20
top mutants, all and control                 29/30 and 17/20        29/30 and 17/20
partition lines and branches                 100% and 99.652%       100% and 99.652%
top lines and branches                       100% and 99.693%       100% and 99.697%
bench runs passing, both levels              12 of 12               12 of 12
===========================================  =====================  =====================

The sign-off runs (``--only design,bench,coverage,mutants -j 4``) took 3 min 19 s at the partition and
10 min 12 s at the top, with the RTL of commit db27a46. The draw of mutants is the same before and
after, so no mutant came from the new assertions or their helper registers. The survivors left::

    bds_port: survivor 3 (all): rtl/bds_clock_mux.sv:17: u_fifo.u_pub_sync.rst_n inverted at pin A2 of u_fifo_wr_reset.u_bypass.u_mux
    bds_port: survivor 93 (control): rtl/bds_drain.sv:427: the case match for 'P_REM: begin' inverted, in the logic of u_drain.start_addr
    kamakura_bds: survivor 24 (all): rtl/bds_lane_tx.sv:18: u_port3.u_port_reset.u_bypass.clk_out stuck at 1 as the condition of 'lane_word <= '0;', in the logic of u_port3.u_lane.lane_word
    kamakura_bds: survivor 91 (control): rtl/bds_crc32.sv:101: u_port3.u_packer.u_crc.last_seen stuck at 1
    kamakura_bds: survivor 92 (control): rtl/bds_port.sv:129: u_port2.core_reset_n stuck at 1 in 'if (!core_reset_n) begin', in the logic of u_port2.next_valid_q
    kamakura_bds: survivor 100 (control): rtl/bds_bank_group.sv:123: u_bank_group1.read_go[0] stuck at 0 as the condition of 'round_robin[v] <= winner[v] + 2'd1;', in the logic of u_bank_group1.round_robin

Survivor 100 is the round robin pointer above. The others change no output under legal inputs:

- 3 acts only with ``scan_mode`` high.
- 93 loads ``start_addr`` in every state but P_REM, and the load in P_FIT gives it the same value before
  P_PUT reads it.
- 24 can leave a data word in ``lane_word`` at the first edge of a port reset, while the top's lane
  stage is in reset too. From the second edge the FIFO's read side reads empty and clears it.
- 91 raises the CRC's done flag early only in the first CLOSE cycle, while the last payload word still
  fills the packer's output register and holds the trailer back.
- 92 loads the input register of ``next_valid`` in the first cycle of a core reset, while the
  prefetcher behind it is in reset.

``make sim`` passes all twelve runs with the new assertions, and ``make xcheck`` and ``make
xcheck-fault`` behave as before. Not checked in this run: the gate-level runs, the layouts and every
check that needs them. The RTL files changed (assertions only), and both levels were then built again
from them and signed off in runs signoff_port_7 and signoff_top_5: synthesis keeps none of the
assertions' helper registers (11,989 and 43,035 cells, 11,404 registers at the top, as before).
