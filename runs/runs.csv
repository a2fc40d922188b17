level,run,stage,corner,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
ric_antenna,ric_antenna_place_01,place,SS,-273.8,-159558.2,,0.0995,,7209.1
ric_antenna,ric_antenna_place_02,place,SS,-316.5,-57116.3,11.0,0.1000,,6347.1
ric_antenna,ric_antenna_place_03,place,SS,-78.2,-7182.6,11.3,0.0998,,6582
ric_antenna,ric_antenna_place_03,place_repair_timing,SS,-11.6,-43.7,,0.0998,,6606
ric_antenna,ric_antenna_place_04,place,SS,-96.8,-9485.1,11.1,0.0998,,6345
aarau_ric,aarau_ric_trial_01,global place,SS,27.2,0.0,,0.170,,15137.2
aarau_ric,aarau_ric_trial_01,detailed place,SS,16.4,0.0,,,,15128.0
ric_antenna,ric_antenna_place_05,place,SS,23.2,0.0,7.7,,,6606
aarau_ric,aarau_ric_rederived_01,detailed place,SS,-94.5,-160.6,,,,12751.8
ric_antenna,ric_antenna_route_06,global route,SS FF,2.2,0.0,9.9,0,,5649.1
ric_antenna,ric_antenna_route_06,final,SS FF,22.9,0.0,3.0,0,0,5649.1
ric_antenna,ric_antenna_route_06,routed one corner,SS FF,29.3,0.0,4.4,0,0,5649.1
aarau_ric,aarau_ric_scan_01,detailed place,SS,-700.3,-9755.1,,,,13583.4
aarau_ric,aarau_ric_scan_02,detailed place,SS,-58.8,-184.7,,,,13571.2
aarau_ric,aarau_ric_scan_02,cts,SS,-452.2,-2136.4,-11.3,,,
aarau_ric,aarau_ric_scan_02,global route,,,,,not cleared,,
ric_antenna,ric_antenna_route_06,signoff,SS FF,23.7,0.0,4.4,0,0,5616.1
ric_antenna,ric_antenna_eco_07,final,SS FF,22.8,0.0,3.0,,0,5649.5
ric_antenna,ric_antenna_eco_07,routed one corner,SS FF,29.2,0.0,4.5,,0,5649.5
ric_antenna,ric_antenna_eco_07,signoff,SS FF,24.1,0.0,4.5,,0,5616.4
aarau_ric,aarau_ric_scan_04,cts,SS,-368.2,-5776.2,,,,
aarau_ric,aarau_ric_eng,detailed place,SS,-109.4,-402.5,,,,13564.7
aarau_ric,aarau_ric_eng2,detailed place,SS,80.1,0.0,,,,13562.8
aarau_ric,aarau_ric_r1,detailed place,SS,82.6,0.0,,,,13563.3
aarau_ric,aarau_ric_r1,global route of placement,,,,,51474,,13563.3
aarau_ric,aarau_ric_r2,detailed place,SS,24.5,0.0,,,,13539.9
aarau_ric,aarau_ric_r2,global route of placement,,,,,27053,,13539.9
aarau_ric,aarau_ric_r2,cts,SS FF,-4.1,-8.7,10.0,,,
aarau_ric,aarau_ric_r2,global route,,,,,14014,,
aarau_ric,aarau_ric_r2,detailed route stopped,,,,,,42508,
aarau_ric,aarau_ric_r3,global route of placement,,,,,5145,,13511.3
aarau_ric,aarau_ric_r4,global route of placement,,,,,7645,,
aarau_ric,aarau_ric_r5,global route of placement,,,,,10233,,
aarau_ric,aarau_ric_r3,cts,SS FF,-6.0,-14.2,10.0,,,
aarau_ric,aarau_ric_r3,global route,,,,,12232,,
aarau_ric,aarau_ric_r3,detailed route after two passes,,,,,,4431,
aarau_ric,aarau_ric_r3,signoff timing only,SS FF,-245.9,,-208.0,,4431,
ric_antenna,ric_antenna_signoff4,signoff,SS FF,24.1,0.0,4.5,,0,5616.4
aarau_ric,aarau_ric_r6,detailed place,SS,69.9,0.0,,,,13516.2
aarau_ric,aarau_ric_r6,cts,SS FF,-132.9,-383.8,10.0,,,
aarau_ric,aarau_ric_r6,global route,,,,,13043,,
aarau_ric,aarau_ric_r6,detailed route after eight passes,,,,,,65,
aarau_ric,aarau_ric_r6,signoff,SS FF,-340.8,-16790.0,-218.8,,65,14111.0
aarau_ric,aarau_ric_eco1,ECO clock round,SS,-340.0,-16526.5,-179.3,,59,
aarau_ric,aarau_ric_eco1,ECO design round,SS,-64.8,-342.6,-195.6,,79,
aarau_ric,aarau_ric_eco1,ECO hold round (stopped in route),FF,218.8,,-241.0,,102359,
aarau_ric,aarau_ric_eco1,signoff,SS FF,-64.8,-342.6,-241.0,,79,13997.0
aarau_ric,aarau_ric_r7,cts,SS FF,-55.8,-192.3,10.0,,,
aarau_ric,aarau_ric_r7,global route,,,,,18822,,
aarau_ric,aarau_ric_r7,detailed route after eight passes,,,,,,1,
aarau_ric,aarau_ric_r7,signoff (aarau_ric_signoff3; route without ECO),SS FF,-279.4,-11620.0,-152.3,,1,13860.0
aarau_ric,aarau_ric_r8,cts,SS FF,-58.9,-160.0,7.7,,,
aarau_ric,aarau_ric_r8,global route,,,,,12229,,
aarau_ric,aarau_ric_r8,detailed route after eight passes,,,,,,1,
aarau_ric,aarau_ric_r8,signoff (aarau_ric_signoff4; final steps without repair rounds),SS FF,-315.8,-8462.0,-67.2,,1,13783.0
aarau_ric,aarau_ric_r9,cts,SS FF,-60.5,-145.3,10.0,,,
aarau_ric,aarau_ric_r9,global route,,,,,15893,,
aarau_ric,aarau_ric_r9,detailed route after eight passes,,,,,,1,
aarau_ric,aarau_ric_r9,ECO design round (own extraction),SS,-714.0,-17415.1,-22.4,,16,
aarau_ric,aarau_ric_r9,signoff (aarau_ric_signoff5; design round only),SS FF,-714.0,-17380.0,-86.1,,16,13904.0
aarau_ric,aarau_ric_r10 trial (r9 placement),placement congestion (CUGR),,,,,7097,,
aarau_ric,aarau_ric_r10 trial (goal's upper end),placement congestion (CUGR),,,,,2386,,
aarau_ric,aarau_ric_r10 trial (goal's upper end; density 0.68),placement congestion (CUGR),,,,,3892,,
aarau_ric,aarau_ric_r10 trial (goal's upper end; middle channel 8.1),placement congestion (CUGR),,,,,8066,,
aarau_ric,aarau_ric_r10,cts,SS FF,-56.4,-129.9,6.5,,,
aarau_ric,aarau_ric_r10,global route,,,,,6091,,
aarau_ric,aarau_ric_r10,detailed route after eight passes (flow's extraction),SS,-238.7,-3601.4,5.9,,1,
aarau_ric,aarau_ric_r10,ECO design round (own extraction),SS,-46.5,-78.2,5.6,,1,
aarau_ric,aarau_ric_r10,ECO hold round (own extraction),FF,,,0.2,,1,
aarau_ric,aarau_ric_r10,ECO shift round (own extraction),FF,,,4.2,,1,
aarau_ric,aarau_ric_r10,signoff (aarau_ric_signoff6; design hold and shift rounds),SS FF,-46.5,-53.4,-103.5,,1,13856.0
aarau_ric,aarau_ric_r11 trial (r10 placement; SRAM column gap),placement congestion (CUGR),,,,,3720,,
aarau_ric,aarau_ric_r11,global route,,,,,6673,,
aarau_ric,aarau_ric_r11,detailed route after eight passes (own extraction),SS,-231.9,-2419.2,9.3,,1,
aarau_ric,aarau_ric_r11,ECO design round (own extraction),SS,-74.9,-312.8,7.2,,25,
aarau_ric,aarau_ric_r11,ECO second design round (own extraction),SS,-15.0,-53.8,7.9,,1,
aarau_ric,aarau_ric_r11,ECO hold round (own extraction),FF,264.9,0.0,4.1,,1,
ric_antenna,ric_antenna_margin25 trial (fresh clone; hold margin 25; not kept),signoff (record fails),SS FF,28.0,0.0,16.9,,0,5999.3
aarau_ric,aarau_ric_r11,signoff (aarau_ric_signoff7; design design2 hold and shift rounds),SS FF,-15.1,-55.3,-1.9,,1,
ric_antenna,ric_antenna_eco_08 (release run of a1b1909),signoff (ric_antenna_signoff7; release bars),SS FF,24.1,0.0,4.5,,0,5616.4
aarau_ric,aarau_ric_r12 (release run of a1b1909),global route,,,,,9961,,
aarau_ric,aarau_ric_r12 (release run of a1b1909),detailed route (flow report),SS,-238.2,-5685.9,-49.7,,0,
aarau_ric,aarau_ric_r12 (release run of a1b1909),ECO design round (own extraction),SS,-162.0,-978.7,-11.5,,0,
aarau_ric,aarau_ric_r12 (release run of a1b1909),ECO second design round (own extraction),SS,-105.5,-493.7,-23.2,,0,
aarau_ric,aarau_ric_r12 (release run of a1b1909),ECO hold round (own extraction),FF,159.4,0.0,-2.3,,0,
aarau_ric,aarau_ric_r12 (release run of a1b1909),ECO shift round (own extraction),FF,2982.9,0.0,6.4,,19,
aarau_ric,aarau_ric_r12 (release run of a1b1909),signoff (aarau_ric_signoff8; release bars),SS FF,-105.5,-497.0,-31.8,,19,13990
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),ECO third design round (own extraction),SS,-87.5,-282.3,-21.1,,0,
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),ECO hold round (own extraction),FF,159.2,0.0,6.4,,1,
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),ECO shift round (own extraction),FF,3103.3,0.0,6.4,,1,
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),ECO shift round at SS (own extraction),SS,2711.9,0.0,-1.8,,1,
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),ECO route round (own extraction),SS,-87.5,-284.2,19.7,,1,
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),signoff (aarau_ric_signoff9),SS FF,-87.5,-284.2,-1.6,,1,13987
aarau_ric,aarau_ric_r13 (r12's route; ECO rounds of 7089b1d),signoff (aarau_ric_signoff10; SIGNOFF OPEN),SS FF,-87.5,-284.2,-1.6,,1,13987
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO place round (own extraction),SS,-1.6,-1.9,19.1,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO ports round (own extraction),FF,169.4,0.0,6.4,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO second place round from the ports round (own extraction; set aside),SS,-58.1,-58.1,19.2,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO second ports round from the ports round (own extraction),FF,156.6,0.0,5.5,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO third design round (own extraction),SS,1.0,0.0,19.3,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO shift round (own extraction),FF,2906.8,0.0,6.4,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO shift round at SS (own extraction),SS,2658.3,0.0,9.2,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),ECO route round (own extraction),SS,1.0,0.0,19.3,,1,
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),signoff (aarau_ric_signoff11),SS FF,1.0,0.0,6.0,,1,13994
aarau_ric,aarau_ric_r14 (r13's route; ECO rounds of b307c68 and 0a14511),signoff (aarau_ric_signoff12; SIGNOFF OPEN),SS FF,1.0,0.0,6.0,,1,13994
ric_antenna,ric_antenna_eco_09 (release run of 7adfa9b),signoff (ric_antenna_signoff8; release bars),SS FF,24.1,0.0,4.5,,0,5616.4
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),global route,,,,,9961,,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),detailed route (the design round's reading of its SPEF),SS,-238.2,-5685.9,-51.6,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),ECO design round (own extraction),SS,-162.5,-859.5,-38.8,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),ECO place round (own extraction),SS,-93.6,-345.2,-18.7,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),ECO ports round (own extraction),FF,184.6,0.0,-1.2,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),ECO shift round (own extraction),FF,3083.1,0.0,6.4,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),ECO shift round at SS (own extraction),SS,2713.4,0.0,-4.9,,0,
aarau_ric,aarau_ric_r15 (release run of 7adfa9b),signoff (aarau_ric_signoff13; release bars),SS FF,-93.7,-346.2,-4.3,,0,13988
ric_antenna,ric_antenna_eco_10 (make signoff of 6e58506),signoff (ric_antenna_signoff9),SS FF,23.8,0.0,2.6,0,0,5652.1
aarau_ric,aarau_ric_r16 (make signoff of 6e58506 and c452dc8),route (extracted; the ECO design round's first report),SS,-349.7,-10016.3,-25.1,11491,1,
ric_antenna,ric_antenna_eco_11 (make signoff of 053b7bd),signoff (ric_antenna_signoff10),SS FF,23.8,0.0,2.6,0,0,5652.1
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),route (extracted; the ECO design round's first report),SS,-349.7,-10016.3,-25.1,11491,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO design round (own extraction),SS,-15.4,-15.4,-23.1,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO place round (own extraction),SS,7.6,0.0,-23.1,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO design2 round (own extraction),SS,4.9,0.0,-23.1,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO ports round (own extraction),FF,220.1,0.0,-12.8,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO shift round (own extraction),FF,3154.3,0.0,-5.8,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO shift round at SS (own extraction),SS,2757.8,0.0,-21.0,,1,
aarau_ric,aarau_ric_r17 (make signoff of 053b7bd),ECO route round (its first reading: shift_ss extraction; functional SDC),SS,-145.4,-436.3,23.6,,1,
ric_antenna,ric_antenna_eco_11 (make signoff of 053b7bd; run r18),signoff (ric_antenna_signoff11),SS FF,23.8,0.0,2.6,0,0,5652.1
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),ECO slew round (own extraction),SS,4.9,0.0,-23.1,,1,
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),ECO ports round (own extraction; setup from a probe at SS),FF,1.9,0.0,-12.8,,4,
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),ECO shift round (own extraction),FF,3154.1,0.0,-5.3,,1,
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),ECO shift round at SS (own extraction),SS,2758.9,0.0,-5.3,,1,
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),ECO route round (own extraction; functional SDC),SS,1.9,0.0,34.1,,0,
aarau_ric,aarau_ric_r18 (r17's build; ECO rounds of 37d99be),signoff (aarau_ric_signoff16),SS FF,1.9,0.0,-16.3,,0,14154.4
