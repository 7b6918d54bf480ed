eco_top_1: timing repair of the routed top, one corner a session
================================================================

The eco stage reads the routed database, extracts its wires, repairs setup in a session that loads
the slow corner alone and then hold in one that loads the fast corner alone, and routes again every
net of a cell that the repair added, resized or moved. It takes about four minutes at the top.

=================================  ===========  ===========
slack after extraction             before       after
=================================  ===========  ===========
hold, FF session                   -20.9 ps     +4.5 ps
nets routed again, hold session                 1,897
setup, SS session                  -50.0 ps     -76.1 ps
nets routed again, setup session                439
=================================  ===========  ===========

The setup figures of the slow session are those of the lane outputs, whose cells are kept from repair.
Sign-off of the result (signoff_top_2) shows the scan input path to partition 1 and the hold misses at
FF closed; the lane outputs remain, with one bit 83 ps late, whose register's scan buffer the setup
repair had moved away. The lane registers' scan buffers are now kept in place as well.
