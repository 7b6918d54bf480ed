verif_prepare_ahead_1: cause, tests, spacing rule and review of the drain change (release 1.3)
==============================================================================================

Cause
-----

``test=registers`` with seed 9 was run in the four-state simulator on the 1.2 sources with a probe
on port 0's drain. Destination 4 came with a carry of 123 bytes of a 124-byte packet, so its burst
began with a one-byte remnant. At the minimum spacing of 60-word slots (87 core cycles)::

    5283.8 ns  VOQ answer, prefetch starts
    5291.8 ns  first descriptor in the queue, preparation of the remnant starts
    5298.0 ns  the remnant's one word is read
    5298.9 to 5302.4 ns  no read: the next packet is in its six cycles of preparation
    5303.3 ns  the next packet's first word is read
    5323.8 ns  slot_go with 14 of the 16 read-ahead words packed: skipped (row 7)

The same visit on the patched sources reads the remnant at 5296.2 ns and the next packet from the cycle
after, and the 16th read-ahead word is packed at 5319.3 ns, 5 cycles before ``slot_go``. The burst is
sent and both destinations drain. This confirms row D23's cause, and it also showed that the six cycles
a packet took before its first read cost the first packet of every burst two cycles more than the new
pipeline's four.

Tests
-----

The testbench patch (``eco/prepare_ahead/tb.patch``) adds, in the twelve runs of the bench:

- a check in every run: a slot start that comes at the on-time spacing of the specification (section
  Latency, Slot spacing, with the worst slot length and GUARD that the sequencer may have used) must
  give a burst on every port whose destination has data queued, unless one of the allowed reasons
  holds (the port disabled, in or near a reset, a budget below 3 words, a lost conflict, an empty
  VOQ, a burst of the same destination on another port or an early slot of its own still ending);
  each run prints the port slots checked and excused (14 to 245 checked, at most 4 excused, in the
  earlier tests);
- ``test=remnants``: every burst begins with a remnant of 1 to 8 bytes, with 65- to 72-byte packets
  and the four ports on one bank group at 60 words while the host writes that group, at 68 words on
  one group and spread, and short remnants followed by 1,536-byte packets at 40 and 72 words;
- ``test=remnantsizes``: slots of 11, 26, 40 and 60 words, the four ports in one entry and on one bank
  group, each remnant length on every port, bursts inside one packet split again at their last word,
  remnants followed by 64-byte packets, runs of 64-byte packets at 11 words;
- ``test=spacing``: a random window at the on-time spacing (GUARD 8 or 9 to 40, slot lengths from
  GUARD + 3 to 255, six packet mixes, grouped or mixed destinations), then eight fixed pairs of slot
  length and packet length that skipped under the first rule (design review, row G1) and one drawn
  from 60 to 84 words and 73 to 82 bytes, with SKIP_COUNT 0 at the end;
- ``test=registers`` at seed 9 in the run list (with ``test=seqstate``), and ``test=coreidle`` and
  ``test=corecut`` in runs of their own, each from its own random start state;
- two fixes of the testbench: a burst counts for BURST_COUNT only when its header comes after the core
  reset's release (row G2), and the resets of a test that follows another in one run are asserted at
  a falling clock edge, since Verilator otherwise saw ``s_axis_tready`` high for one cycle of the reset
  (a race of the testbench).

Each of the twelve runs passes on the patched sources in the four-state simulator and in Verilator. In
Verilator, one after the other, they took 38.0 s together (36.2 s before the review's cases were
added), against 40 s that sign-off allows. ``test=spacing`` passed at seeds 1 to 24 in the four-state
simulator (24,904 on-time port slots checked, none excused) and 1 to 8 in Verilator, and
``test=resets`` at seeds 1 to 8 alone and in its run.

Seen to fail. On the 1.2 drain, ``test=registers`` at seed 9 fails (destination 4 still holds 424
bytes after 27 slots), as do ``test=spacing`` at seeds 1, 5, 7, 8 and 9 (the 60-word, 81-byte phase,
``slot 74 came on time, 86.233 ns after the previous one``); ``test=remnants`` failed the 1.2 drain
while the rule was ``S - GUARD + 40`` and passes it at ``+ 45``. A copy of the testbench that drives the
old rule's spacing fails ``test=spacing`` at 21 of 24 seeds, with the review's own case among them.

Spacing rule
------------

The rule was found and then held by a sweep of a scratch test in a copy of the testbench (not in the
run list), at fixed spacings, counting the slots skipped at ``slot_go`` with the read-ahead not
complete and no other reason. Four ports in one entry per slot, three entries, GUARD 8, 45 slots a
run:

==================================  =================  =================
minimum spacing, packets 64-200 B   1.2 drain          1.3 drain
==================================  =================  =================
60 words, spread, seeds 1-3         14 / 14 / 22       0 / 0 / 0
60 words, one group, seeds 1-3      13 / 23 / 21       0 / 0 / 0
64 words, spread, seeds 1-3         1 / 2 / 4          0 / 0 / 0
68 words, one group, seeds 1-3      0 / 0 / 2          0 / 0 / 0
44 words (64 cycles), 9 runs each   (not run)          313 and 474
==================================  =================  =================

Below about 60 words the slot length is not enough time even for the new drain: the least fixed gap
without a skip was 66 cycles at 40 words, 72 at 44, 76 at 48, 79 at 52 and 83 at 56, about
``S - G + 35``. The first rule, ``S - G + 40``, held in 1,532 runs of random packet mixes but not with
packets of one fixed length of 73 to 82 bytes on one bank group (row G1), whose chain took
``S - G + 41``. At ``S - G + 45`` no skip came in 2,480 runs: every fixed packet length from 64 to 136
bytes at 14 slot lengths from 40 to 120 words on one bank group, and again on both layouts with lengths
up to 1,536 bytes at 9 slot lengths from 33 to 96, and in the testbench's own check of the 250 pairs of
60 to 84 words and 73 to 82 bytes. The rule is measured, not proved.

Review
------

One reviewer had the requirements, the specification and the change only, and worked cases at the
limits by hand and in a scratch copy of the 1.2 testbench (design review, rows G1 to G16). Two faults
came back: the first spacing rule was one cycle short in its worst case (G1, serious, fixed by the
rule of ``+ 45`` and the fixed-length phases of ``test=spacing``), and the 1.2 testbench counted a
header cut at a core reset as a burst after it (G2, minor, fixed in the testbench). Fourteen cases
hold, among them the smallest slot at 64 cycles, a remnant equal to the capacity, a first packet larger
than the capacity, the carry of a carry, aborts with the pipeline full and the descriptors taken behind
the last packet, which never enter a commit.

Protocol models
---------------

The drain pipeline's Murphi model issues one word read per cycle across packet boundaries and holds
no per-packet preparation, so it never had the stall that the change removes, and its read-ahead and
skip rules are unchanged. The model was therefore not changed, and ``make model`` was not run again
for 1.3.

Not checked
-----------

- The slot spacing rule rests on measurement in the testbench, with 4 cycles over the worst case
  found; no proof bounds the chain.
- With the wider spacing of ``+ 45`` the 1.2 drain passes ``test=remnants`` and ``test=remnantsizes``,
  so in the run list only ``test=registers`` at seed 9 fails it; ``test=spacing`` fails it at some
  seeds only (5 of 9 tried).
- The no-skip check excuses a skip by time windows around another port's burst of the same
  destination and around an early slot; those skips are not checked, and ``test=spacing`` gives each
  destination one port. The first slot after run is set is checked only by the SKIP_COUNT reads.
- ``test=remnantsizes`` preloads its packets, so no host writes compete with its reads.
- The old drain's failures were taken in the four-state simulator, not in Verilator.
