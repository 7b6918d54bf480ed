run,date,level,mode,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct
place_port_0,2026-12-25,bds_port,func,detail placement,75.4,0.0,-0.3,n/a,n/a,2541,12431,64.5
place_port_0,2026-12-25,bds_port,shift,detail placement,243.7,0.0,-0.3,n/a,n/a,2541,12431,64.5
place_top_0,2026-12-25,kamakura_bds,func,detail placement,-154.1,-39186.9,-16.0,n/a,n/a,8965,61794,36.4
place_top_0,2026-12-25,kamakura_bds,shift,detail placement,-250.1,-6850.1,-16.0,n/a,n/a,8965,61794,36.4
place_port_1,2026-12-25,bds_port,func,detail placement,81.9,0.0,-0.4,n/a,n/a,2636,13005,64.3
place_port_1,2026-12-25,bds_port,shift,detail placement,742.9,0.0,-0.4,n/a,n/a,2636,13005,64.3
place_top_1,2026-12-25,kamakura_bds,func,detail placement,-105.1,-17327.5,-16.0,n/a,n/a,8881,59597,35.0
place_top_1,2026-12-25,kamakura_bds,shift,detail placement,5580.0,0.0,-16.0,n/a,n/a,8881,59597,35.0
place_top_2,2026-12-25,kamakura_bds,func,detail placement,-202.4,-26022.2,-15.9,n/a,n/a,8866,59709,35.0
place_top_2,2026-12-25,kamakura_bds,shift,detail placement,5584.2,0.0,-15.9,n/a,n/a,8866,59709,35.0
place_top_3,2026-12-25,kamakura_bds,func,detail placement,-70.0,-17028.4,-16.0,n/a,n/a,8728,58784,34.4
place_top_3,2026-12-25,kamakura_bds,shift,detail placement,5588.0,0.0,-16.0,n/a,n/a,8728,58784,34.4
place_top_4,2026-12-25,kamakura_bds,func,detail placement,-71.9,-16874.1,-16.4,n/a,n/a,8525,54172,33.6
place_top_4,2026-12-25,kamakura_bds,shift,detail placement,5605.2,0.0,-16.4,n/a,n/a,8525,54172,33.6
ci_flow_1,2026-12-25,bds_port,func,detail placement,126.8,0.0,-0.3,n/a,n/a,2643,12913,64.4
ci_flow_1,2026-12-25,bds_port,shift,detail placement,739.0,0.0,-0.3,n/a,n/a,2643,12913,64.4
ci_flow_1,2026-12-25,kamakura_bds,func,detail placement,-68.3,-16935.3,-15.3,n/a,n/a,8743,55655,34.5
ci_flow_1,2026-12-25,kamakura_bds,shift,detail placement,5597.0,0.0,-15.3,n/a,n/a,8743,55655,34.5
scan_port_1,2026-12-25,bds_port,func,detail placement,107.5,0.0,-12.6,n/a,n/a,2636,12958,64.2
scan_port_1,2026-12-25,bds_port,shift,detail placement,499.2,0.0,-12.6,n/a,n/a,2636,12958,64.2
ci_flow_2,2026-12-25,bds_port,func,detail placement,107.5,0.0,-12.6,n/a,n/a,2636,12958,64.2
ci_flow_2,2026-12-25,bds_port,shift,detail placement,499.2,0.0,-12.6,n/a,n/a,2636,12958,64.2
ci_flow_2,2026-12-25,kamakura_bds,func,detail placement,-64.8,-16939.8,-16.2,n/a,n/a,8897,56761,35.0
ci_flow_2,2026-12-25,kamakura_bds,shift,detail placement,5548.3,0.0,-16.2,n/a,n/a,8897,56761,35.0
route_port_1,2026-12-25,bds_port,func,GDS,113.7,0.0,7.2,1 track,0,2772,14081,68.0
route_port_1,2026-12-25,bds_port,shift,GDS,490.2,0.0,7.2,1 track,0,2772,14081,68.0
route_top_1,2026-12-25,kamakura_bds,func,detailed route,n/a,n/a,n/a,9306 tracks,22,n/a,n/a,n/a
route_top_2,2026-12-25,kamakura_bds,func,GDS,n/a,n/a,n/a,442 tracks,12,n/a,n/a,n/a
signoff_top_1,2026-12-25,kamakura_bds,func,GDS,-65.1,n/a,-19.8,442 tracks,0,8786,56143,63.4
signoff_top_1,2026-12-25,kamakura_bds,shift,GDS,5452.6,n/a,0.4,442 tracks,0,8786,56143,63.4
signoff_top_2,2026-12-25,kamakura_bds,func,GDS,-83.1,n/a,-9.4,442 tracks,0,8892,n/a,n/a
signoff_port_4,2026-12-25,bds_port,func,GDS,113.7,0.0,7.2,1 track,0,2772,14081,68.0
signoff_port_4,2026-12-25,bds_port,shift,GDS,490.2,0.0,7.2,1 track,0,2772,14081,68.0
signoff_top_3,2026-12-25,kamakura_bds,func,GDS,-78.0,n/a,-6.0,n/a,0,8915,57589,63.6
signoff_top_3,2026-12-25,kamakura_bds,shift,GDS,5414.8,0.0,7.5,n/a,0,8915,57589,63.6
make_signoff_1,2026-12-25,both,func,GDS,-78.0,n/a,-6.0,n/a,0,n/a,n/a,n/a
signoff_port_5,2026-12-26,bds_port,func,GDS,45.9,0.0,6.4,n/a,0,2772,n/a,n/a
route_top_3,2026-12-26,kamakura_bds,func,GDS,n/a,n/a,n/a,1591 tracks,12,n/a,n/a,n/a
signoff_port_6,2026-12-26,bds_port,func,GDS,53.1,0.0,4.4,n/a,0,2783,14436,68.3
signoff_port_6,2026-12-26,bds_port,shift,GDS,496.3,0.0,4.4,n/a,0,2783,14436,68.3
signoff_top_4,2026-12-26,kamakura_bds,func,GDS,4.2,0.0,3.5,n/a,0,8844,57232,63.5
signoff_top_4,2026-12-26,kamakura_bds,shift,GDS,5472.9,0.0,8.4,n/a,0,8844,57232,63.5
place_port_2,2026-12-26,bds_port,func,detail placement,58.2,0.0,-12.8,n/a,n/a,2636,13004,64.2
place_port_2,2026-12-26,bds_port,shift,detail placement,477.7,0.0,-12.8,n/a,n/a,2636,13004,64.2
place_top_5,2026-12-26,kamakura_bds,func,detail placement,-62.3,-16832.8,-11.4,n/a,n/a,8564,54141,26.9
place_top_5,2026-12-26,kamakura_bds,shift,detail placement,5542.3,0.0,-11.4,n/a,n/a,8564,54141,26.9
make_signoff_2,2026-12-26,both,func,GDS,4.2,0.0,3.5,n/a,0,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (commit 615109f),n/a,n/a,n/a,1591 tracks,12,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (placement regions),n/a,n/a,n/a,316406 tracks,n/a,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (registers held in place),n/a,n/a,n/a,3275 tracks,n/a,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (density 45%),n/a,n/a,n/a,1611 tracks,n/a,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (no channel rows),n/a,n/a,n/a,1740 tracks,n/a,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,eco routes (no channel rows and density 45%),34.5,0.0,8.3,780 tracks,0,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (partition north pins in three stretches),n/a,n/a,n/a,1398 tracks,n/a,n/a,n/a,n/a
route_top_4,2026-12-26,kamakura_bds,func,global route (no channel rows and density 35%),n/a,n/a,n/a,1418 tracks,n/a,n/a,n/a,n/a
place_top_6,2026-12-26,kamakura_bds,func,detail placement,-62.3,-16822.2,-11.7,n/a,n/a,8627,54737,27.1
place_top_6,2026-12-26,kamakura_bds,shift,detail placement,5543.1,0.0,-11.7,n/a,n/a,8627,54737,27.1
signoff_port_7,2026-12-26,bds_port,func,GDS,53.1,0.0,4.4,0 tracks,0,2783,14436,68.3
signoff_port_7,2026-12-26,bds_port,shift,GDS,496.3,0.0,4.4,0 tracks,0,2783,14436,68.3
signoff_top_5,2026-12-26,kamakura_bds,func,GDS,4.1,0.0,3.2,780 tracks,0,8885,57599,63.5
signoff_top_5,2026-12-26,kamakura_bds,shift,GDS,5489.2,0.0,8.0,780 tracks,0,8885,57599,63.5
make_signoff_3,2026-12-26,both,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
eco_seq_state_1,2026-12-26,kamakura_bds,func,ECO after routing (SEQ_STATE),75.3 (new paths),0.0,34.0 (new paths),n/a,0,n/a,93 added,n/a
signoff_eco_1,2026-12-26,kamakura_bds (ECO),func,GDS,4.1,0.0,3.2,780 tracks (1.0's global route),0,8893,57692,63.5
signoff_eco_1,2026-12-26,kamakura_bds (ECO),shift,GDS,5489.3,0.0,8.0,780 tracks (1.0's global route),0,8893,57692,63.5
make_signoff_4,2026-12-26,all three,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
eco_reset_idle_1,2026-12-26,bds_port,func,ECO after routing (reset idle),599.5 (new paths),0.0,102.0 (new paths),n/a,0,2783,14437,68.3
signoff_idle_port_1,2026-12-26,bds_port (ECO),func,GDS,53.1,0.0,4.4,none (1.0's global route),0,2783,14437,68.3
signoff_idle_port_1,2026-12-26,bds_port (ECO),shift,GDS,496.3,0.0,4.4,none (1.0's global route),0,2783,14437,68.3
signoff_idle_top_1,2026-12-26,kamakura_bds (1.2),func,GDS,4.1,0.0,3.2,780 tracks (1.0's global route),0,8893,57692,63.5
signoff_idle_top_1,2026-12-26,kamakura_bds (1.2),shift,GDS,5489.3,0.0,8.0,780 tracks (1.0's global route),0,8893,57692,63.5
make_signoff_5,2026-12-26,all five,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
prepare_ahead_1,2026-12-27,bds_port (1.3),func,GDS (laid out anew),73.1,0.0,6.9,1 track,0,2785,14377,68.3
signoff_ahead_port_1,2026-12-27,bds_port (1.3),func,GDS (configuration read the 1.2 design file; failed rtl and faults),73.1,0.0,6.9,1 track,0,2785,14377,68.3
signoff_ahead_port_2,2026-12-27,bds_port (1.3),func,GDS,73.1,0.0,6.9,1 track,0,2785,14377,68.3
signoff_ahead_port_2,2026-12-27,bds_port (1.3),shift,GDS,489.5,0.0,6.9,1 track,0,2785,14377,68.3
signoff_ahead_top_1,2026-12-27,kamakura_bds (1.3),func,GDS,4.1,0.0,3.2,780 tracks (1.0's global route),0,8893,57692,63.5
signoff_ahead_top_1,2026-12-27,kamakura_bds (1.3),shift,GDS,5489.2,0.0,8.0,780 tracks (1.0's global route),0,8893,57692,63.5
make_signoff_6,2026-12-27,all seven,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
eco_handshake_reset_1,2026-12-27,kamakura_bds (1.4),func,ECO routed,3.96,0.0,3.23,n/a (incremental),0,n/a,30 added,n/a
signoff_handshake_top_1,2026-12-27,kamakura_bds (1.4),func,GDS,4.1,0.0,3.2,780 tracks (1.0's global route),0,8895,57722,63.5
signoff_handshake_top_1,2026-12-27,kamakura_bds (1.4),shift,GDS,5380.4,0.0,8.0,780 tracks (1.0's global route),0,8895,57722,63.5
make_signoff_7,2026-12-27,1.4 top and 1.2/1.3 partitions,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
eco_axil_last_edge_1,2026-12-28,kamakura_bds (1.5),func,ECO routed,3.96,0.0,3.23,n/a (incremental),0,n/a,4 added and 23 removed,n/a
signoff_last_edge_top_1,2026-12-28,kamakura_bds (1.5),func,GDS,4.1,0.0,3.2,780 tracks (1.0's global route),0,8894,57703,63.5
signoff_last_edge_top_1,2026-12-28,kamakura_bds (1.5),shift,GDS,5489.4,0.0,8.0,780 tracks (1.0's global route),0,8894,57703,63.5
make_signoff_8,2026-12-28,1.5 top and 1.3 partition,func,GDS (release bars),4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
make_signoff_9,2026-12-28,1.5 top and 1.3 partition,func,GDS (release bars) and hand-off views,4.1,0.0,3.2,780 tracks,0,n/a,n/a,n/a
