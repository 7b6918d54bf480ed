verif_reset_idle_1: tests, review and mutants of the reset idle change (release 1.2)
====================================================================================

The change was reviewed by one reviewer who had the requirements, the specification and the change
only (design review, rows F1 to F20). Six faults came back, none serious, and fourteen cases that were
worked and hold. The review changed the fix itself: the first version cleared the read side's copy of
the published pointer with the port reset alone, which kept a race at a port reset (F5), so the copy
lost its clear altogether. It also changed the specification's rule for a core reset alone, which is
now stated at the lane registers (F1 to F3), and added the crossing of the read side's reset into the
lane register (F4, F6).

Tests added in the testbench patch (``eco/reset_idle/tb.patch``), in the twelve runs of the bench:

- ``test=coreidle``, after ``test=resets`` in its run: 33 trials of the driver's stop followed by a
  core reset alone of minimum length. Trial t sends one packet a port, sized so that port p's burst of
  10 to 41 words leaves its FIFO read pointer at row (t + 8p) mod 32, counted from the marker-high
  words at the pins. Every port reached every one of the 32 rows, and no lane word came from the
  assertion until the next trial's header (33 of 33 on every port). A stream beat and a register read
  are presented in the first cycle after each reset.
- ``test=corecut``: 40 core resets alone of minimum length in traffic with 60-word slots, 24 stepped
  by core cycles and quarter port cycles from E4 past the header's read into the lane register, and 16
  with the same steps in the middle of a burst. 90 bursts were on the lanes at the first edge, all were
  cut and counted as lost, and traffic resumed after 39 of 39 following resets.
- A check in every run: after each core reset alone, the first ``port_clk`` edge may carry the burst's
  next word, the second a word whose bits are a subset of the next one, and from the third only the
  header of a burst that starts after the reset, with each cut burst counted as lost.
- ``test=seqcases``: the SEQ_STATE poll with port 1's clock stopped in a burst (14 words on the lanes;
  its pending bit stayed 1 for the 1 us bound; after the driver's port reset it fell 120.9 ns later,
  with 121 reads still due, and the credit came 121.8 ns after the reset), then the clock back under
  reset, the release and bursts again; and a read lost to a register reset at four points of its
  transfer, which got no response, after which the poll ended with the reset values.
- ``test=seqscan``, first in its run from a random start state: 2,800 cycles of shift mode at 100 MHz
  with random scan inputs, then a core and a register reset, after which every register and SEQ_STATE
  read their reset values and every port sent bursts. The RTL has no scan chains, since they are
  stitched in the layout, so the random start stands in for the state a shift leaves.

The twelve entries in Verilator, as sign-off builds them, took 14.3 s of CPU together before the
change, 15.1 s with ``coreidle`` and ``corecut``, and 24.2 s with all four tests (on a loaded machine),
and every run passes on the patched RTL. Sign-off's bench on the patched sources passed 16 of 16 items
with all four tests in. The SEQ_STATE cases were also run in the four-state simulator with seeds 1 to 8,
so that each port was the stopped one in some run.

Mutants of the SEQ_STATE cases, each a one-line change in a scratch copy of the RTL and run with the
whole bench:

======  ==========================================================  ====================================
case    mutant                                                      caught by
======  ==========================================================  ====================================
E2      pending masked by the raw port reset pin                    ``seqcases``: the bit fell 5.3 ns
                                                                    after the reset with 121 reads due
E2      the FIFO's write side reset by ``core_rst_n`` alone          ``seqcases`` and four other runs
E6      the AXI4-Lite slave kept in its read state through the      ``seqcases``: rvalid rose; also
        register reset                                              ``seqstop``, ``resets``
E6      a schedule read kept waiting through the register reset     ``seqcases``
E7      the busy counts behind ``pending`` without reset            ``seqscan``: SEQ_STATE read 0xF1
E7      the FIFO's read side reset by the port reset alone          ``seqscan``: lanes not idle
E7      CONTROL, GUARD and WINDOW without reset                     ``seqscan``: CONTROL read 0x91
======  ==========================================================  ====================================

Not simulated: the shift itself at RTL, where no chain exists (a probe of the random start showed
CONTROL.run at 1, port enables 0x9, GUARD 101 and random busy counts and FIFO pointers, the state that
the test must recover from); a port clock released from reset while still stopped, since the minimum
reset length counts ``port_clk`` cycles; and a write in flight at a register reset.

Mutants of the change planted in the patched sources, each run with the whole bench:

=========================  ============================================  ==========================
mutant                     change                                        caught by
=========================  ============================================  ==========================
stale_word_restored        the 1.1 RTL: no reset term, the copy cleared  ``coreidle``, ``corecut``
                           with the FIFO's reset                         (word at edge 2 with no
                                                                         burst on the lanes)
empty_ignores_reset        no reset term, the copy without clear         ``coreidle``, ``portreset``,
                                                                         ``seqstate`` (edge 3)
empty_reset_inverted       the reset term inverted                       every run (no burst leaves)
=========================  ============================================  ==========================

With the error limit raised in a scratch copy, all 33 resets of ``coreidle`` failed on all four ports
under the first two mutants. Sign-off planted the three as faults in both 1.2 configurations and the
bench caught each (signoff_idle_port_1).

The word that the reset can partly clear at the first edge never occurs in delay-free RTL simulation,
where the reset acts at once. The lane check was tried on scratch variants of the RTL that cleared bits
of that word: 108 such words were accepted, and a word with a bit that the expected word lacks failed.
No gate-level simulation with delays was run.

The round-robin survivor of the top (way 0 of bank group 1 with its pointer held) was tried at the pins
with every port reading group 1 under load, two ports in step, and short slots, assertions removed as
sign-off removes them. Without and with the mutant:

==============================================  ==================  ==================
figure                                          without             with
==============================================  ==================  ==================
grants out of round-robin order, group 1        0                   5 to 76 a run
worst wait at the head of a queue (bound 5)     3 cycles            4 cycles
FIFO fill, lowest in the first 60 words         1 to 2 words        the same
header latency from the pins                    6 cycles            6 cycles
words per port, seed 2                          1,460 each          1,460 each
credit pulses moved or reordered, seed 1                            47 of 56
credit time against the trailer (limit +16)     -62 to -13 cycles   -62 to -26 cycles
longest ``s_axis_tready`` stall (limit 32)      8 cycles            8 cycles
==============================================  ==================  ==================

Credits change only in timing and in order between destinations, which the interface specification
leaves free within its window, and lanes change only where a packet then falls into another burst,
every burst still legal. Skips at short slots differ (at 72 words and less), but there the unmutated RTL
skips too. No test sees the mutant at the pins, so it stays a survivor with this reason.

Found on the way and left open: the RTL skips slots on an incomplete read-ahead when slot starts come
at the minimum spacing of slots of 60 to 72 words, and ``test=registers`` with seed 9 fails its drain on
every release's sources (the run list uses seed 1). Probes on the drain and the VOQ table showed the
cause: a burst that begins with a packet remnant of 1 or 2 bytes reads that one-word packet and then
waits about 5 cycles for the next packet's preparation, so its read-ahead is not complete at E3 and a
slot that came on time is skipped, again on every visit while a full burst comes before it. Widening
the slot spacing by one or two cycles made the run pass, which shows the margin but is no fix. It is
design review row D23, a fault of the drain since 1.0.
