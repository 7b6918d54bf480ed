make_signoff_1: make signoff from a clean checkout
==================================================

``make signoff FLOW_THREADS=8`` ran in a fresh clone of commit 83770e0 with an empty build folder. It
rebuilt the partition and the top to GDS, ran the sign-off command at the partition and then at the
top, and then the project's own checks. It took 58 min 32 s.

The layouts came out as those of runs signoff_port_4 and signoff_top_3, and the sign-off figures
equal the recorded ones, so both record checks passed::

    SIGNOFF PASS bds_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN kamakura_bds (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The top's open items are the lane outputs and the func-mode scan input path listed in
``signoff/pending``. The project's own checks:

======================  ==========================================================================
check                   result
======================  ==========================================================================
lane table              2 misses: port 2 lane 2, latest bit +83.0 ps at SS and +50.1 ps at FF
clock figures           every tree within its limits
cell mix                SLVT 1.9% (partition), 10.0% (top)
faulty inputs           each of the three scripts reports its planted miss
flat timing             fails on the same paths as sign-off (core_clk setup -52.4 ps at SS on the scan input path, lane outputs); hold inside each partition equals its own run
shift simulations       the partition's 4 chains and the top's 20 flushed with no mismatch; the broken copy fails with 51 mismatches
four-state check        no control output unknown; both faulty inputs reported
======================  ==========================================================================

The target ended with a non-zero status, since the lane table and flat timing miss, as listed.
