verif_seq_state_1: the SEQ_STATE tests, their mutants and the review of the change
===================================================================================

The testbench patch (``eco/seq_state_tb.patch``) adds two runs written from the interface
specification, ``seqstate`` and ``seqstop``. The sign-off command allows 12 bench runs and 12 were
listed, so ``+test=`` now takes a comma-separated list run in order, and the ECO's design file lists
``+test=registers,seqstate`` (31 us of simulated time) and ``+test=portreset,seqstop`` (32 us). Each
test also runs alone. Every read is placed and judged from the pins: the sign-off command fails a bench
that reaches inside the design, so commit times are bounded by the slot start, the burst on the lanes
and the credit that follows the commit.

``seqstate`` reads the reset value (0x00000001, also after a write and at 0x019; 0x01C reads 0), about
500 reads in sustained traffic with every field checked against the open slot commands (each port seen
at 1 while surely open, at 0 while surely closed and at 0 in its enable-0 slots), reads from 3 edges
before to 30 edges after a slot start, reads across a commit, run cleared at 11 positions around a slot
start, and the first read after each reset alone. ``seqstop`` runs the driver's stop sequence at nine
points of the slot, followed by a port reset or by a core reset with the port resets held over it, and
each reset alone during the poll at its minimum length::

    FIGURE seq_drain_ns 52.0         quiet read's response to the last lane word, limit 100 ns
    FIGURE seq_fall_drain_ns 56.4    latest edge of the pending bit's fall to the last lane word, limit 71.7 ns

All 12 runs pass in the four-state simulator (``make sim`` in ``build/eco/src``, 10.6 s) and in the
sign-off command's simulator. The stop sequence uses slots of 203 line words, whose 195-word bursts
leave the FIFO pointers off row 0. With a core reset alone in place of one of its core resets, the
same run failed as the review predicted::

    ERROR at 12303.058 ns: port 2 burst started at 12302.418 ns, after SEQ_STATE read quiet at 12195.747 ns with run 0
    core reset alone after the stop: 4 of 4 ports sent one stale word with the marker high
    ERROR at 12393.994 ns: stop 2: 4 bursts cut

With slots of 200 words each burst moved the pointers by 192 words, a multiple of the FIFO's 64 Gray
states, so the pointers sat at row 0 and the same trial showed nothing.

Mutants
-------

Eleven mutants of the change were tried on copies of the patched RTL. Nine were caught by the tests at
the pins: pending bits reversed, pending of port 2 stuck at 1 and at 0, the register at 0x01C, stopped
inverted, pending taken from the count's low bit (only by the reads with two commands open on one port
and destination), from its high bit, or from 8 destinations, and stopped without run. Two changed no
read: stopped without the slot start still on its way, and stopped one cycle late, since the first read
after a write of run is sampled 11 edges later. For the first, the patched top now asserts that no busy
count rises in the cycle after stopped was 1, and the assertion catches it in ``test=registers,seqstate``.
The second only delays stopped by one cycle, which no read can see and which cannot report a false quiet
state, so it stays a survivor with that reason. Four of the caught mutants stand in the ECO's sign-off
configuration as faults that the bench must fail (run signoff_eco_1).

Review of the change
--------------------

One reviewer, with the requirements, the specification and the change only, worked the cases by hand
and in a two-state simulation of about 300 stop sequences of their own (not kept). The register's logic
held in every case. The review found one serious fault, in the stop sequence rather than in the
register (design review, row E1), and seven minor ones in the specification's text (E2 to E8), each
fixed in the specification. The testbench found two more (E9, E10).

Not tested: a port clock that stops with its reset released (E2), a read lost in flight at a cfg
reset (E6), and the register after scan shift (E7).
