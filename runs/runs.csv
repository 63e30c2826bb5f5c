run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,commit
r01,2026-12-24,cpr_lane,place,29.6,0.0,-5.9,,,42950,6093,66.0,7dfc0ab-dirty
r02,2026-12-24,cpr_lane,place,26.9,0.0,9.8,,,43125,6105,63.2,7dfc0ab-dirty
r03,2026-12-24,cpr_top,synth,,,,,,,,,7dfc0ab-dirty
r04,2026-12-24,cpr_top,place,-199.8,-36179.2,9.1,,,52287,7393,49.0,7dfc0ab-dirty
r05,2026-12-24,cpr_top,place,-185.6,-75921.9,9.0,,,56861,8084,63.6,7dfc0ab-dirty
r06,2026-12-24,cpr_top,place,-345.8,-143822.8,9.0,,,56717,7799,61.7,7dfc0ab-dirty
r06a,2026-12-24,cpr_top,place,-369.8,-149529.4,,,,,,,7dfc0ab-dirty
r07,2026-12-24,cpr_top,place,-160.3,-26616.0,8.0,,,51370,7118,47.5,7dfc0ab-dirty
r08,2026-12-24,cpr_top,place,-71.9,-8019.5,9.0,,,53297,7650,50.4,7dfc0ab-dirty
r09,2026-12-24,cpr_top,place,-207.1,-55124.4,9.0,,,52392,7386,60.2,7dfc0ab-dirty
r10,2026-12-24,cpr_top,place,-344.0,-58383.4,9.0,,,51118,7275,55.7,7dfc0ab-dirty
r11,2026-12-24,cpr_top,place,-241.1,-47874.9,9.0,,,52078,7437,60.5,7dfc0ab-dirty
r12,2026-12-24,cpr_top,place,-201.2,-41789.1,9.0,,,53023,7600,61.6,7dfc0ab-dirty
r13,2026-12-24,cpr_top,place,-194.7,-42288.3,9.0,,,51527,7243,48.2,7dfc0ab-dirty
r14,2026-12-24,cpr_top,place,-209.6,-50512.2,9.0,,,52716,7349,48.7,7dfc0ab-dirty
r15,2026-12-24,cpr_top,place,-181.4,-37519.9,9.0,,,50962,7278,48.4,7dfc0ab-dirty
r16,2026-12-24,cpr_top,place,-112.0,-21860.1,9.0,,,49612,7129,47.5,7dfc0ab-dirty
r17,2026-12-24,cpr_lane,route,,,,6,2080,,,,0d4a4a4-dirty
r18,2026-12-24,cpr_lane,final,28.7,0.0,9.7,2,0,44617,6238,64.1,0d4a4a4-dirty
r19,2026-12-24,cpr_lane,pdn,,,,,,,,,0d4a4a4-dirty
r20,2026-12-24,cpr_lane,final,-165.4,-87455.2,7.6,7,0,55651,7801,64.8,0d4a4a4-dirty
r21,2026-12-24,cpr_top,pdn,,,,,,,,,0d4a4a4-dirty
r22,2026-12-24,cpr_top,cts,-1085.0,-330157.9,7.5,0,,,,,0d4a4a4-dirty
r23,2026-12-24,cpr_top,place,-1005.0,-331678.9,-6.2,,,50953,7673,55.6,64728b4-dirty
r24,2026-12-24,cpr_top,place,-550.5,-50359.4,-6.7,,,49576,7472,45.1,64728b4-dirty
r25,2026-12-24,cpr_top,place,-458.8,-31232.4,-6.5,,,,,,64728b4-dirty
r26,2026-12-24,cpr_top,place,-445.9,-42298.7,-6.5,,,,,,64728b4-dirty
r27,2026-12-24,cpr_top,place,-309.2,-101701.3,-6.4,,,,,,642424a
r28,2026-12-24,cpr_top,route,,,,0,,,,,642424a
r29,2026-12-24,cpr_top,final,-239.4,-34475.6,6.1,0,0,66031,8927,46.2,a089243
r30,2026-12-24,cpr_lane,signoff,26.5,0.0,13.3,0,0,,,,039dc26-dirty
r31,2026-12-24,cpr_lane,final,19.1,0.0,13.5,0,0,60354,8448,64.5,d5c428a
r32,2026-12-24,cpr_top,final,5.4,0.0,9.2,0,0,66263,9081,46.9,d5c428a
r33,2026-12-24,cpr_top,final,-7.2,-1147.6,11.7,0,0,72927,9672,49.5,845df06
r34,2026-12-24,cpr_lane,final,18.5,0.0,14.6,0,0,59683,8371,64.1,845df06
r33p,2026-12-24,cpr_top,place,29.5,0.0,-6.5,,,,,,845df06
r34p,2026-12-24,cpr_lane,place,28.2,0.0,1.6,,,,,,845df06
r35,2026-12-24,cpr_lane,signoff,26.1,0.0,14.6,0,0,52567,8371,64.1,6e8a3b2
r36,2026-12-24,cpr_top,signoff,-17.0,,-73.4,0,0,44765,9672,49.5,6e8a3b2
r37,2026-12-24,cpr_top,final,-4.8,-4.8,12.9,,0,70074,9536,48.9,f790a92
r37p,2026-12-24,cpr_top,place,-1.6,-6.0,-10.0,,,,,,f790a92
r38,2026-12-24,cpr_lane,signoff,26.1,0.0,14.6,0,0,52567,8371,64.1,1a1b6ae
r39,2026-12-24,cpr_top,signoff,1.2,0.0,10.0,,0,42666,9536,48.9,63f4973
r40,2026-12-25,cpr_top,final,-4.8,-4.8,12.9,,0,70074,9536,48.9,9ca7a53
r40s,2026-12-25,cpr_top,signoff-slack,1.2,0.0,10.0,,,,,,9ca7a53
r41,2026-12-25,cpr_lane,route,,,,14,11985,,,,f52d6b7-dirty
r41t,2026-12-25,cpr_top,route,,,,335,,,,,13af6c2-dirty
r42,2026-12-25,cpr_top,route,,,,,,,,,279c78e-dirty
r43,2026-12-25,cpr_top,final,-7.6,-35.0,8.1,0,0,,9335,48.6,279c78e-dirty
r44,2026-12-25,cpr_top,final,6.2,0.0,8.1,0,0,69790,9641,49.9,62e0cac
r44l,2026-12-25,cpr_lane,final,22.4,0.0,12.8,0,0,,8329,67.9,62e0cac
r45,2026-12-25,cpr_lane,signoff,22.3,0.0,12.8,0,0,51868,8329,67.9,f3a4592
r46,2026-12-25,cpr_top,signoff-partial,,,,,,,,,f3a4592
r48,2026-12-25,cpr_top,floorplan,,,,,,,,,a01c92f-dirty
r49,2026-12-25,cpr_top,final,4.8,0.0,8.2,0,0,,9964,53.1,a01c92f
r49l,2026-12-25,cpr_lane,final,25.3,0.0,11.6,0,0,,9280,71.7,a01c92f
r50,2026-12-25,cpr_lane,signoff-power,,,,,,,,,a01c92f
r51,2026-12-25,cpr_top,final,3.0,0.0,7.3,0,0,68778,9577,51.3,6f93621
r51l,2026-12-25,cpr_lane,final,19.7,0.0,10.0,0,0,,9197,71.3,6f93621
r52,2026-12-25,cpr_top,final,4.3,0.0,10.3,0,0,,,,73fd962
r53,2026-12-25,cpr_top,final,2.0,0.0,9.9,0,0,,,,f5f4145
r53s,2026-12-25,cpr_top,signoff,1.7,0.0,9.9,0,169,42623,10002,,f5f4145
r54,2026-12-25,cpr_top,final,4.0,0.0,10.4,0,0,,,,27f00af
rel2l,2026-12-25,cpr_lane,signoff,19.8,0.0,10.0,0,0,56674,9147,71.3,6f93621
r54s,2026-12-25,cpr_top,signoff,3.6,0.0,10.4,0,0,42623,10002,53.0,27f00af
r55l,2026-12-25,cpr_lane,signoff,25.6,0.0,8.9,0,0,56674,9122,71.1,63c310e
r55,2026-12-25,cpr_top,signoff,2.5,0.0,5.7,0,0,42623,,52.1,63c310e
r56l,2026-12-25,cpr_lane,final,16.4,0.0,10.1,0,0,,8965,70.1,c098d0c-dirty
r57l,2026-12-25,cpr_lane,final,17.6,0.0,12.7,0,0,,8943,67.3,c098d0c-dirty
r57,2026-12-25,cpr_top,final,7.0,0.0,8.8,0,60,,9975,61.8,c098d0c-dirty
r58,2026-12-25,cpr_top,final,-127.0,-10727.5,1.1,0,0,,9566,59.6,c098d0c-dirty
r60s,2026-12-25,cpr_top,grt,-27.2,-836.2,7.4,,,70594,9581,51.3,18a476d
r61s,2026-12-25,cpr_top,final,-2.9,-3.0,8.6,,0,72939,9749,52.1,18a476d-dirty
r62s,2026-12-25,cpr_top,final,-2.9,-3.0,8.6,,0,72939,9749,52.1,c53279b
r63l,2026-12-25,cpr_lane,signoff,32.9,0.0,11.1,0,0,56674,9198,67.2,3899432
r63,2026-12-25,cpr_top,final,8.3,0.0,8.7,,0,72811,9784,52.0,3899432
r64,2026-12-25,cpr_top,signoff,5.8,0.0,10.7,,0,42643,9547,50.9,5473991
r65l,2026-12-25,cpr_lane,signoff,32.9,0.0,11.1,0,0,56674,9198,67.2,aad8171
r65,2026-12-25,cpr_top,signoff,5.8,0.0,10.7,,0,42643,9547,50.9,aad8171
r66,2026-12-25,cpr_top_noise_defaults,signoff,5.8,0.0,10.6,,0,42574,9549,50.9,1955521
r67l,2026-12-26,cpr_lane,signoff,24.1,0.0,,,,,,,a112a8d-dirty
r67,2026-12-26,cpr_top,signoff,-0.5,,,,,,,,a112a8d-dirty
r68,2026-12-26,cpr_top,final,-2.2,-6.2,11.6,,0,71943,9664,51.7,fc81aae-dirty
r69,2026-12-26,cpr_top,final,12.1,0.0,11.6,,0,71946,9664,51.7,17d64f8
r70x,2026-12-26,cpr_top,final,-7.0,,9.9,,0,,9963,53.1,17d64f8-dirty
r71x,2026-12-26,cpr_top,final,10.6,0.0,10.6,,0,73271,9759,52.1,17d64f8-dirty
r72l,2026-12-26,cpr_lane,signoff,38.9,0.0,14.5,0,0,56674,9183,67.2,6a48acd
r72,2026-12-26,cpr_top,signoff,12.2,0.0,11.7,,0,42574,9664,51.7,6a48acd
r73l,2026-12-26,cpr_lane,signoff,38.9,0.0,14.5,0,0,56674,9183,67.2,9e3500b
r73,2026-12-26,cpr_top,signoff,12.2,0.0,11.7,,0,42574,9664,51.7,9e3500b
r74l,2026-12-26,cpr_lane,final,37.6,0.0,9.5,,,,,,5fefd02-dirty
r74,2026-12-26,cpr_top,final,9.9,0.0,-0.8,,,,,,5fefd02-dirty
r75l,2026-12-26,cpr_lane,final,40.2,0.0,8.3,,,64708,,,5fefd02-dirty
r75,2026-12-26,cpr_top,final,8.2,0.0,6.2,,,65788,9090,,5fefd02-dirty
r76l,2026-12-26,cpr_lane,final,40.2,0.0,8.3,,,64708,,,5fefd02-dirty
r76,2026-12-26,cpr_top,final,8.1,0.0,6.1,,,65813,,,5fefd02-dirty
r77l,2026-12-26,cpr_lane,final,40.2,0.0,8.3,,0,64706,9070,66.4,5fefd02-dirty
r77,2026-12-26,cpr_top,final,16.2,0.0,6.2,,0,65577,9169,49.4,5fefd02-dirty
r78l,2026-12-26,cpr_lane,signoff,40.3,0.0,10.3,,0,56674,9070,,7c3978f
r78,2026-12-26,cpr_top,signoff,12.8,0.0,6.1,,0,42574,9169,,7c3978f
r79l,2026-12-26,cpr_lane,final,41.8,0.0,8.1,,0,,9103,,5fefd02-dirty
r80l,2026-12-26,cpr_lane,final,40.3,0.0,8.9,,,,,,5fefd02-dirty
r81l,2026-12-26,cpr_lane,final,36.5,0.0,9.6,,,,,,5fefd02-dirty
r82,2026-12-26,cpr_top,final,9.4,0.0,6.2,,,,9296,,5fefd02-dirty
r83,2026-12-26,cpr_top,final,11.8,0.0,6.2,,0,,9240,,5fefd02-dirty
r84l,2026-12-26,cpr_lane,signoff,41.8,0.0,9.1,,0,56674,9103,66.7,fbec2c0
r84,2026-12-26,cpr_top,signoff,11.9,0.0,6.2,,0,42574,9240,49.7,fbec2c0
r85l,2026-12-26,cpr_lane,final,38.0,0.0,8.1,,,,,,5fefd02-dirty
r86,2026-12-26,cpr_top,final,-3.3,-15.3,6.6,,0,,9044,48.6,35c1483
r87,2026-12-26,cpr_top,final,8.7,0.0,6.5,,0,,9044,48.6,09681f7
r88l,2026-12-27,cpr_lane,signoff,41.8,0.0,9.1,,0,56674,9103,66.7,0ab522e
r88,2026-12-27,cpr_top,signoff,8.8,0.0,6.5,,0,43038,9044,48.6,0ab522e
r89,2026-12-27,cpr_top,final,8.7,0.0,6.5,,0,,9044,48.6,9b33485
r90l,2026-12-27,cpr_lane,signoff,41.8,0.0,9.1,,0,56674,9103,66.7,8546a7b
r90,2026-12-27,cpr_top,signoff,8.8,0.0,5.7,,0,43038,9044,48.6,8546a7b
r91,2026-12-27,cpr_top,final,7.2,0.0,6.2,,0,,9126,49.0,4ccce8b
r92,2026-12-27,cpr_top,final,7.2,0.0,6.2,,0,,9126,49.0,f23a4aa
r93l,2026-12-27,cpr_lane,signoff,41.8,0.0,9.1,,0,56674,9103,66.7,08b70b9
r93,2026-12-27,cpr_top,signoff,11.5,0.0,6.2,,0,43023,9126,49.0,08b70b9
