run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_place_1,pfs_lane,detailed placement (DPL-0033),,,,,,
lane_place_2,pfs_lane,place,-8.52,-14.37,-9.85,,,12722
lane_place_3,pfs_lane,place,9.21,0.00,-9.35,,,12711
engine_synthesis_1,pfs_engine,synthesis (netlist refused by STA-0171),,,,,,
engine_synthesis_2,pfs_engine,synthesis,,,,,,10720
lane_place_4,pfs_lane,place,-218.88,-66421.68,-8.44,,,14875
engine_place_1,pfs_engine,place (constraint check failed on the resets),-2162.40,-4584942.50,1.34,,,105031
ci_global_place_test,pfs_lane,global placement without routability mode (397 s against 478 s),,,,,,
lane_place_5,pfs_lane,place,-219.63,-124542.27,-8.51,,,14887
engine_place_2,pfs_engine,place,-730.86,-1648037.62,1.31,,,124506
engine_grt_1,pfs_engine,global route on engine_place_2 (30 passes stopped at pass 20),,,,21859,,124506
engine_grt_2,pfs_engine,global route on engine_place_2 (5 passes),-1243.78,-2801030.00,1.67,22372,,124506
lane_place_6,pfs_lane,place (tile-buffer choices a cycle ahead; counters and predicate compares restructured),-0.70,-0.70,-9.20,,,14748
lane_place_7,pfs_lane,place (as lane_place_6 plus the candidate FIFO built from score_valid),-23.30,-80.00,-9.00,,,14711
merge_alone_1,pfs_merge,global placement of the merge unit alone before pipelining,-753.00,-2356000.00,,,,
merge_alone_2,pfs_merge,global placement of the merge unit alone after pipelining,-167.00,-314000.00,,,,
engine_synthesis_3,pfs_engine,synthesis after the merge unit's pipelining (62836 cells),,,,,,11400
engine_place_3,pfs_engine,place (lanes of lane_place_7; merge unit pipelined),-328.52,-1173260.62,,,,125019
