run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,hold_buffers
place-01,2026-12-25,42c4a18,place,-314.9,-364266.7,-17.6,-,-,23881.9,198374,-
place-02,2026-12-25,20ddf32,place,-361.5,-164364.9,-20.6,-,-,14834.6,111695,-
place-03,2026-12-25,c574753,place,-0.6,-0.6,-20.4,-,-,16059.9,123520,-
place-04,2026-12-25,393fd1d,place,-15.9,-99.2,-20.8,-,-,15010.6,109020,-
flow-05,2026-12-26,951aa00,place,1.8,0.0,-17.0,-,-,15005.0,108949,-
flow-05,2026-12-26,951aa00,cts,-10.4,-43.1,-35.4,-,-,16007.6,118640,-
flow-05,2026-12-26,951aa00,grt,-20.2,-171.1,-0.5,0,-,16120.8,120186,-
signoff-01,2026-12-26,223ffdc,place,1.8,0.0,-17.0,-,-,15005.0,108949,-
signoff-01,2026-12-26,223ffdc,cts,-10.4,-43.1,-35.4,-,-,16007.6,118640,-
signoff-01,2026-12-26,223ffdc,grt,-20.2,-171.1,-0.5,0,-,16120.8,120186,-
signoff-01,2026-12-26,223ffdc,route,85.7,0.0,-76.2,-,0,16120.8,120186,-
signoff-01,2026-12-26,223ffdc,final,85.7,0.0,-66.3,-,0,16122.0,120199,-
signoff-02,2026-12-26,c83e847,place,-11.6,-107.9,-17.2,-,-,15012.5,109031,-
signoff-02,2026-12-26,c83e847,cts,10.4,0.0,-3.4,-,-,16040.5,119123,-
signoff-02,2026-12-26,c83e847,grt,-8.8,-86.9,8.0,0,-,16049.9,119250,-
signoff-02,2026-12-26,c83e847,route,-30.3,-607.9,0.6,-,0,16049.9,119250,-
signoff-02,2026-12-26,463e2e1,final,-22.2,-324.6,3.6,-,168,16052.7,119276,-
signoff-03,2026-12-26,f11cea0,place,-11.6,-107.9,-17.2,-,-,15012.5,109031,-
signoff-03,2026-12-26,f11cea0,cts,11.1,0.0,-2.2,-,-,16038.6,119097,-
signoff-03,2026-12-26,f11cea0,grt,3.6,0.0,9.1,0,-,16045.4,119178,-
signoff-03,2026-12-26,f11cea0,route,-12.3,-209.0,0.0,-,0,16045.4,119178,-
signoff-03,2026-12-26,089dbc2,final,5.5,0.0,0.0,-,0,16045.4,119178,-
signoff-04,2026-12-26,e800858,place,-0.9,-2.6,-17.8,-,-,15033.3,109757,-
signoff-04,2026-12-26,e800858,cts,8.4,0.0,0.8,-,-,16014.4,119140,-
signoff-04,2026-12-26,e800858,grt,-0.5,-0.5,8.5,0,-,16039.0,119472,-
signoff-04,2026-12-26,e800858,route,13.7,0.0,1.0,-,0,16039.0,119472,-
signoff-04,2026-12-26,e800858,final,13.7,0.0,1.0,-,0,16039.0,119472,-
signoff-05,2026-12-27,85354f4,place,-0.9,-2.6,-17.8,-,-,15033.3,109757,-
signoff-05,2026-12-27,85354f4,cts,-9.3,-18.4,2.2,-,-,16013.2,119123,-
signoff-05,2026-12-27,85354f4,grt,1.0,0.0,7.7,0,-,16039.4,119478,-
signoff-05,2026-12-27,85354f4,route,-29.3,-55.9,0.8,-,0,16039.4,119478,-
signoff-05,2026-12-27,85354f4,final,10.8,0.0,0.8,-,0,16039.4,119478,-
signoff-06,2026-12-27,d5ebf7f,place,-0.9,-2.6,-17.8,-,-,15033.3,109757,-
signoff-06,2026-12-27,d5ebf7f,cts,6.5,0.0,6.7,-,-,16015.2,119144,-
signoff-06,2026-12-27,d5ebf7f,grt,3.7,0.0,8.5,0,-,16040.0,119479,-
signoff-06,2026-12-27,d5ebf7f,route,16.3,0.0,3.5,-,0,16040.0,119479,-
signoff-06,2026-12-27,d5ebf7f,final,16.3,0.0,3.3,-,0,16040.0,119479,-
scan-01,2026-12-27,2bf17c8,place,-2.1,-2.4,-17.2,-,-,15055.9,109950,-
scan-01,2026-12-27,2bf17c8,cts,11.3,0.0,-0.3,-,-,15863.6,116918,-
scan-01,2026-12-27,2bf17c8,grt,8.9,0.0,8.7,-,-,15885.4,117196,-
signoff-07,2026-12-27,661cf7b,place,-9.6,-9.6,-17.2,-,-,15057.2,109952,-
signoff-07,2026-12-27,661cf7b,cts,20.5,0.0,0.4,-,-,16028.2,120908,-
signoff-07,2026-12-27,661cf7b,grt,18.1,0.0,12.7,0,-,16067.7,121440,-
signoff-07,2026-12-27,661cf7b,route,-14.3,-398.0,5.8,-,0,16067.7,121440,-
signoff-07,2026-12-27,661cf7b,final,9.3,0.0,5.8,-,0,16067.7,121440,-
eco-02,2026-12-27,e1563cc,final,11.0,0.0,5.8,-,0,16067.8,121441,-
signoff-08,2026-12-27,0223ba5,place,-0.6,-0.6,-17.2,-,-,15059.4,109952,-
signoff-08,2026-12-27,0223ba5,cts,46.2,0.0,2.2,-,-,15937.8,119635,-
signoff-08,2026-12-27,0223ba5,grt,30.9,0.0,12.5,0,-,15976.3,120146,-
signoff-08,2026-12-27,0223ba5,route,13.9,0.0,5.5,-,0,15976.3,120146,-
signoff-08,2026-12-27,0223ba5,final,13.9,0.0,5.5,-,0,15976.3,120146,-
signoff-09,2026-12-28,68f300f,place,-0.6,-0.6,-17.2,-,-,15059.4,109952,-
signoff-09,2026-12-28,68f300f,cts,40.0,0.0,12.7,-,-,15995.1,120082,-
signoff-09,2026-12-28,68f300f,grt,22.1,0.0,13.7,0,-,16013.2,120294,-
signoff-09,2026-12-28,68f300f,route,3.5,0.0,-1.4,-,0,16013.2,120294,-
signoff-09,2026-12-28,68f300f,final,9.6,0.0,0.3,-,245,16013.7,120301,-
signoff-10,2026-12-28,69e3e44,place,-9.6,-9.6,-17.0,-,-,15061.5,109959,-
signoff-10,2026-12-28,69e3e44,cts,31.4,0.0,-17.1,-,-,16252.4,123604,-
signoff-10,2026-12-28,69e3e44,grt,24.9,0.0,8.2,0,-,16326.6,124584,-
signoff-10,2026-12-28,69e3e44,route,20.7,0.0,5.0,-,0,16326.6,124584,-
signoff-10,2026-12-28,69e3e44,final,20.7,0.0,5.0,-,0,16326.6,124584,-
signoff-11,2026-12-28,56f870d,place,-50.9,-50.9,-17.1,-,-,15066.2,109961,-
signoff-11,2026-12-28,56f870d,cts,20.7,0.0,-10.9,-,-,16259.8,123641,-
signoff-11,2026-12-28,56f870d,grt,43.8,0.0,16.0,0,-,16344.5,124773,-
signoff-11,2026-12-28,56f870d,route,40.8,0.0,5.2,-,0,16344.5,124773,-
signoff-11,2026-12-28,56f870d,final,40.8,0.0,5.2,-,0,16344.5,124773,-
signoff-12,2026-12-29,fd8bd94,place,101.0,0.0,-15.6,-,-,15070.6,110052,0
signoff-12,2026-12-29,fd8bd94,cts,35.8,0.0,5.8,-,-,15509.5,113451,1802
signoff-12,2026-12-29,fd8bd94,grt,52.1,0.0,1.6,0,-,15560.3,114128,2469
signoff-12,2026-12-29,fd8bd94,route,44.6,0.0,8.1,-,0,15560.3,114128,2469
signoff-12,2026-12-29,fd8bd94,final,44.6,0.0,8.1,-,0,15560.3,114128,2469
