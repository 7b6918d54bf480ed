route_top_3: the lane stage on shared pin slots, with one register and one inverter a bit
=========================================================================================

What signoff_top_3 showed
-------------------------

The routed layout of signoff_top_3 was read in OpenSTA at SS with sign-off's parasitics, and its
pins and wires in OpenROAD:

- The pin placer, given each port's 70 south pins as one ordered group, put them 0.096 um apart
  into 7 um at the east end of the partition (port 2: x = 226.3 to 233.1 um), and the partition's
  ``lane_word`` pins likewise into 6.6 um of its own south edge. The 68 lane registers of a port,
  1.4 um wide each, could not stand under their pins; legalizing spread them along the 3 um of rows
  under the partition, and the worst bit's net left that strip, rose on M7 through the channel beside
  the partition to 69.9 um and came back on M6 (27.9 fF, 95.3 ps late against its window).
- On a lane that was routed as planned (port 0 lane 0), the data path after the leaf was 100 ps
  (clock to output 62.8 ps, inverter 14.4 ps, output buffer 20.7 ps) and the clock path 94 ps. The
  5% derates took about 19.5 ps of the 35 ps window, and the setup and hold slacks of that lane
  added up to -2 ps, so no delay of the lane clock could have met both.

Changes
-------

- Both levels place a port's south pins on 74 shared slots 0.864 um apart (specification, section
  Placement), so each lane bit's register and inverter stand between the partition's pin and the
  top's.
- The data path after the leaf is register and inverter (INVx3, SLVT), which drives the pin; the
  output buffer goes. Timed alone at SS with a 5.5 fF load (OpenSTA, one register, inverter, three
  delay cells and the forwarding cell): data 70.6 ps after the leaf, rising and falling within 3 ps,
  and the clock 71.2 ps.
- A lane trim stage after the eco swaps lane cells between threshold flavours on the routed layout,
  and the eco leaves the lane outputs out of its setup repair: in eco_top_1 the repair had stopped at
  the first lane output and never reached the scan input path into partition 0.

Runs, each at 8 threads
-----------------------

The partition took 47 s from placement to its timing views, and the top 3 min 46 s from synthesis to
GDS. Lane margins are those of the flow's own measure (``lane_margins``): setup is 5 ps less the data's
latest offset from its clock, hold is the data's earliest offset plus 30 ps, both with the derates and
the common path credit to the leaf.

=========================================  ===============================  ===============================
                                           slots from the west end          final slots
                                           (port clock first)               (clock in the middle of each
                                                                            lane, port clock between
                                                                            lanes 1 and 2)
=========================================  ===============================  ===============================
lane margins after the tree, SS            setup 5.0 to 5.5, hold 5.4 to    setup 3.9 to 5.0, hold 6.1 to
                                           6.0 ps                           6.6 ps
lane margins after the tree, FF            setup 7.9 to 8.1, hold 13.9 to   setup 7.0 to 7.4, hold 14.7 to
                                           14.3 ps                          15.0 ps
lane margins routed, worst                 4.5 ps                           2.8 ps (lane 2.1, setup at SS)
lane trim                                  no swap                          4 swaps in lane 2.1, worst 3.5 ps
setup after the eco, SS, lanes left out    +25.9 ps                         +12.5 ps
hold after the eco, FF                     +8.0 ps                          +8.4 ps
partition sign-off                         signoff_port_5: SIGNOFF PASS,    signoff_port_6: SIGNOFF PASS,
                                           setup +45.9 ps, hold +6.4 ps     setup +53.1 ps, hold +4.4 ps
=========================================  ===============================  ===============================

The final slots were kept because they are the arrangement that the specification gives (pin sides)
and put each lane's forwarding cell at the middle of its lane. Global routing of the top ends with
1,591 tracks of overflow and detailed routing with 12 violations, which the eco's routing leaves at
12; sign-off's routing check, which runs the router's checker afresh, finds none.
