make_signoff_2: make signoff from a clean checkout
=================================================

``make signoff`` (``FLOW_THREADS`` at its default of 4) ran in a fresh clone of commit dc159b0 with an
empty build folder and an empty ``HOME``. It rebuilt the partition and the top to GDS, ran the sign-off
command at the partition and then at the top, and then the project's own checks. It took 67 min 35 s
and exited with status 0.

The layouts came out as those of runs signoff_port_6 and signoff_top_4: the sign-off figures equal the
recorded ones, so both record checks passed, and the lane table equals the one of signoff_top_4 line
for line. The lock check is not applicable in a clone with no lock folder beside it::

    SIGNOFF PASS bds_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS kamakura_bds: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

======================  ==========================================================================
check                   result
======================  ==========================================================================
lane table              every lane within -40.0 to +40.0 ps at SS and FF, each port's lane clocks within 120 ps
clock figures           every tree within its limits
cell mix                SLVT 2.1% (partition), 8.4% (top)
faulty inputs           each of the three scripts reports its planted miss
flat timing             met in both modes at SS and FF; hold inside each partition equals its own run
shift simulations       the partition's 4 chains and the top's 20 flushed with no mismatch; the broken copy fails with 51 mismatches
four-state check        no control output unknown; both faulty inputs reported
======================  ==========================================================================
