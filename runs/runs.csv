run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
lane_r1,lane,placed,-10.4,-11.3,14.6,0,,14057.1,75978
top_r1,aggregator,placed,-428.5,-339346.9,21.8,149604,,9133.6,60320
lane_r2,lane,placed,-88.2,-345.5,17.5,0,,12459.2,70407
top_r2,aggregator,placed,-208.3,-86625.7,24.6,2018,,8812.2,63374
lane_r3,lane,clock tree,25.4,0.0,23.1,0,,12874.4,73332
top_r3,aggregator,placed,-182.8,-31926.3,18.0,2699,,8648.3,61236
top_r3,aggregator,clock tree,-96.4,-4105.8,17.7,3666,,9455.3,64924
lane_r4,lane,routed,25.3,0.0,8.7,0,0,12232.3,70305
lane_r5,lane,signoff,32.6,0.0,7.6,0,0,12226.6,70703
top_r4,aggregator,final report,,,,90,0,,
top_r4,aggregator,gds,-28.5,-506.5,11.8,206,0,8606.9,58457
top_r5,aggregator,gds,4.0,0.0,8.1,180,0,8631.6,60234
lane_r6,lane,signoff,53.8,0.0,8.5,2,0,12386.8,72296
top_r6,aggregator,signoff,45.4,0.0,11.2,89,0,7898.9,55296
lane_r7,lane,signoff pass,53.8,0.0,8.5,2,0,12386.8,72296
top_r7,aggregator,signoff,53.8,0.0,9.5,205,0,7925.6,55546
lane_r8,lane,signoff pass (make signoff),53.8,0.0,8.5,2,0,12386.8,72296
top_r8,aggregator,signoff open (make signoff),53.8,0.0,9.5,205,0,7925.6,55546
lane_r9,lane,signoff pass (make signoff),53.8,0.0,8.5,2,0,12386.8,72296
top_r9,aggregator,signoff open (make signoff),53.8,0.0,9.5,205,0,7925.6,55546
lane_r10,lane,signoff pass (make signoff),53.8,0.0,8.5,2,0,12386.8,72296
top_r10,aggregator,signoff open (make signoff),53.8,0.0,9.5,205,0,7925.6,55546
lane_r11,lane,routed,23.2,0.0,7.7,0,0,12172.6,69690
top_r11,aggregator,routed,15.5,0.0,9.3,34,0,7883.6,55045
lane_r12,lane,routed,34.4,0.0,7.9,0,0,12255.1,71010
top_r12,aggregator,routed,,,,253,0,,
top_r13,aggregator,routed,,,,56,0,,
lane_r13,lane,routed,23.2,0.0,7.7,0,0,12172.6,69690
top_r14,aggregator,routed,,,,109,0,,
top_r15,aggregator,routed,,,,39,,,
top_r16,aggregator,gds,36.6,0.0,8.8,4,0,7738.6,53194
top_r17,aggregator,gds,-64.5,,,1644,0,,
top_r18,aggregator,global route,,,,3716,,,
top_r19,aggregator,gds,,,,7,0,,
top_r20,aggregator,gds,40.6,0.0,9.5,1,0,,
top_r21,aggregator,gds,49.1,0.0,8.7,7,0,,
lane_r14,lane,signoff,30.6,0.0,7.5,0,0,12172.8,69696
top_r22,aggregator,signoff,49.1,0.0,8.7,7,0,8994.3,60386
top_r23,aggregator,global route stopped,,,,181813,,,
top_r24,aggregator,global route,19.4,0.0,10.1,9,,,
top_r25,aggregator,global route stopped,,,,123826,,,
top_r26,aggregator,global route,-147.1,-30422.6,6.3,502,,,
top_r27,aggregator,global route,14.9,0.0,10.0,9,,,
top_r28,aggregator,gds,51.1,0.0,9.3,1,0,,
top_r29,aggregator,gds,34.7,0.0,7.9,2,0,,
top_r30,aggregator,signoff,29.5,0.0,9.7,1,0,9119.3,
lane_r15,lane,signoff fail: record (make signoff),30.6,0.0,7.5,0,0,12172.8,69696
lane_r16,lane,signoff pass (make signoff),30.6,0.0,7.5,0,0,12172.8,69696
top_r31,aggregator,signoff pass (make signoff),29.5,0.0,9.7,1,0,9119.3,62056
lane_r16,lane,release pass (--release),30.6,0.0,7.5,0,0,12172.8,69696
top_r31,aggregator,release pass (--release),29.5,0.0,9.7,1,0,9119.3,62056
lane_r17,lane,routed (1.1 RTL with clock gating),36.9,0.0,9.5,0,0,12037.2,65629
top_r32,aggregator,routed (1.1 RTL with clock gating),22.0,0.0,9.3,0,0,8999.6,60313
lane_r18,lane,routed (1.2 RTL on the 1.1 outline),21.0,0.0,7.6,,,10942.4,58012
top_r33,aggregator,routed (high effort),-23.0,-23.0,10.1,,,8863.8,58507
lane_r19,lane,routed (196.56 x 136.62 outline),16.5,0.0,7.0,0,0,10871.9,57634
lane_r20,lane,routed (test enables on scan_enable),26.8,0.0,7.0,,,10945.7,58097
top_r34,aggregator,routed (805.464 x 199.26 strip),29.1,0.0,6.7,1,,9120.1,62210
lane_r21,lane,routed (195.264 x 137.7 outline),14.7,0.0,7.8,1,0,10951.9,58119
lane_r22,lane,routed (channel blockages),21.2,0.0,7.5,0,0,10823.9,57444
top_r35,aggregator,routed (800.28 x 200.34 strip),5.3,0.0,10.1,3,0,9007.4,60574
top_r36,aggregator,global route (band of 62.1 um),,,,1,,,
top_r37,aggregator,routed (placement density 0.48),-1.8,-3.2,6.5,0,,9024.6,60960
top_r38,aggregator,routed (setup margin 10 ps),25.6,0.0,8.8,0,0,9033.6,60852
lane_r23,lane,signoff pass (make signoff --record),35.4,0.0,8.6,0,0,10825.0,57469
top_r39,aggregator,signoff fail: drc (make signoff --record),31.3,0.0,9.0,0,8,9036.5,60918
lane_r24,lane,routed (run-table straps of 0.120 um),21.1,0.0,6.9,0,0,10905.4,57626
top_r40,aggregator,routed (on lane_r24),38.1,0.0,,0,0,9012.3,60537
lane_r25,lane,signoff fail: ir (make signoff --record),35.8,0.0,7.3,0,0,10906.5,57651
lane_r26,lane,routed (run-table straps of 0.120 um at 0.384 um),21.1,0.0,6.9,0,0,10905.4,57626
lane_r27,lane,routed (run-table vias of two cuts),21.2,0.0,7.5,0,0,10823.9,57444
lane_r28,lane,signoff pass (make signoff --record),35.4,0.0,8.6,0,0,10825.0,57469
top_r41,aggregator,signoff pass (make signoff --record),31.3,0.0,9.0,0,0,9036.5,60918
lane_r29,lane,release pass (make signoff; --release),35.4,0.0,8.6,0,0,10825.0,57469
top_r42,aggregator,release pass (make signoff; --release),31.3,0.0,9.0,0,0,9036.5,60918
lane_r30,lane,routed (repaired rank select),72.5,0.0,8.1,,,,
top_r43,aggregator,routed (repaired top RTL),-7.5,-8.7,8.9,,,9597.1,
top_r44,aggregator,routed (port buffers held; setup margin 25 ps),-18.5,-93.5,7.1,,,,
lane_r31,lane,routed (port buffers held),38.8,0.0,8.5,,,,
top_r45,aggregator,routed (held bucket without clock gates),50.1,0.0,9.9,,,,
top_r46,aggregator,routed (held buffers on input port nets),36.7,0.0,8.3,,,,
lane_r32,lane,signoff pass (make signoff --record),38.8,0.0,8.5,4,0,10962.5,58593
top_r47,aggregator,signoff pass (make signoff --record),36.7,0.0,8.3,1,0,9481.1,62266
lane_r33,lane,release pass (make signoff),38.8,0.0,8.5,4,0,10962.5,58593
top_r48,aggregator,release pass (make signoff),36.7,0.0,8.3,1,0,9481.1,62266
top_r49,aggregator,final on lane views of an earlier build (slack and electrical only),75.0,0.0,5.7,4,,9446.2,62191
lane_r34,lane,signoff pass (make signoff --record),38.8,0.0,8.5,4,0,10962.5,58593
top_r50,aggregator,signoff pass (make signoff --record),29.4,0.0,9.9,2,0,9488.9,62901
top_r51,aggregator,final on lane views of lane_r34 (slack and electrical only),74.3,0.0,9.4,2,,9787.6,64840
lane_r35,lane,signoff pass (make signoff --record),38.8,0.0,8.5,4,0,10962.5,58593
top_r52,aggregator,signoff pass (signoff run --record on the make signoff build),74.3,0.0,9.4,2,0,9787.6,64840
lane_r36,lane,signoff pass (plain make signoff),38.8,0.0,8.5,4,0,10962.5,58593
top_r53,aggregator,signoff pass (plain make signoff),74.3,0.0,9.4,2,0,9787.6,64840
