run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
01,lrx_lane,detailed placement,2.018,0.000,0.172,0.099,not routed,27541,da155a2
02,lrx_chip,global placement,-1.759,-14.711,-0.215,0.098,not routed,553087,c8fc6c8
03,lrx_chip,detailed placement,-0.222,-1.504,0.019,0.098,not routed,551667,c8fc6c8
04,lrx_lane,global placement,1.985,0.000,0.172,0.100,not routed,29197,5d28b89
04,lrx_lane,detailed placement,1.983,0.000,0.173,0.100,not routed,28446,5d28b89
04,lrx_chip,global placement,-0.578,-3.286,-0.214,0.097,not routed,549123,5d28b89
04,lrx_chip,detailed placement,0.071,0.000,0.019,0.097,not routed,546000,5d28b89
05,lrx_lane,global placement,1.989,0.000,0.172,0.099,not routed,29177,a794fbe
05,lrx_lane,detailed placement,1.987,0.000,0.173,0.099,not routed,28444,a794fbe
05,lrx_chip,global placement,-0.785,-1.478,-0.210,0.097,not routed,548753,a794fbe
05,lrx_chip,detailed placement,1.300,0.000,0.020,0.097,not routed,542433,a794fbe
06,lrx_chip,global placement,0.835,0.000,-0.209,0.098,not routed,547662,4200c7c
06,lrx_chip,detailed placement,1.277,0.000,0.018,0.098,not routed,544946,4200c7c
08,lrx_lane,global placement,2.016,0.000,0.173,0.099,not routed,28751,894c7ce
08,lrx_lane,detailed placement,2.020,0.000,0.174,0.099,not routed,27944,894c7ce
08,lrx_chip,global placement,0.328,0.000,-0.229,0.098,not routed,492103,894c7ce
08,lrx_chip,detailed placement,1.505,0.000,0.016,0.098,not routed,492608,894c7ce
09,lrx_lane,global placement,1.957,0.000,0.170,0.099,not routed,29000,aaa7943
09,lrx_lane,detailed placement,2.000,0.000,0.169,0.099,not routed,28110,aaa7943
09,lrx_chip,global placement,0.395,0.000,-0.236,0.098,not routed,653344,aaa7943
09,lrx_chip,detailed placement,1.097,0.000,0.019,0.098,not routed,644085,aaa7943
10,lrx_lane,clock tree,1.940,0.000,0.120,,not routed,28793,1390577
10,lrx_lane,routed (sign-off),1.985,0.000,0.139,,0,29045,1390577
11,lrx_lane,clock tree,1.920,0.000,0.100,,not routed,28793,4d54d51
11,lrx_lane,routed (sign-off),1.972,0.000,0.093,0.000,0,29101,4d54d51
12,lrx_chip,clock tree,0.923,0.000,0.100,,not routed,669254,eb41f74
12,lrx_chip,global route,0.885,0.000,0.097,1152,not routed,678324,eb41f74
12,lrx_chip,routed (final),1.407,0.000,0.019,,0,688975,eb41f74
14,lrx_chip,routed (sign-off),0.596,0.000,0.083,,1,678324,bdca6e8
15,lrx_chip,routed (sign-off),0.596,0.000,0.083,,1,678324,c51b6f0
19a,lrx_chip,global route,0.322,0.000,0.073,209,not routed,,54003b2+
19b,lrx_chip,global route,0.036,0.000,-0.215,52,not routed,,54003b2+
19c,lrx_chip,global route,-3.741,-146.897,-0.229,51,not routed,,54003b2+
19d,lrx_chip,global route,0.773,0.000,0.088,3,not routed,,54003b2+
19g,lrx_chip,global route,0.992,0.000,0.124,0,not routed,,dccaa0d
19g,lrx_chip,routed (sign-off subset),0.792,0.000,0.126,,not run,732940,dccaa0d
21,lrx_chip,GDS fill on run 15 layout (sign-off drc),,,,,0,,a60dd3a
22a,lrx_chip,routed (sign-off),0.800,0.000,0.108,0,0,764071,69a369c
22,lrx_lane,routed (sign-off),1.977,0.000,0.086,,0,29043,6b40349
22,lrx_chip,routed (sign-off),0.800,0.000,0.108,0,0,764071,6b40349
23,lrx_chip,routed (sign-off subset),0.461,0.000,0.140,0,not run,757719,6158352 on 1fff1d6
24a,lrx_chip,routed (sign-off subset),0.800,0.000,0.108,0,0,,1fff1d6
24,lrx_chip,routed (sign-off subset),0.801,0.000,0.078,0,0,753393,377c361 on 1fff1d6
25a,lrx_lane,routed (sign-off timing),1.962,0.000,0.089,,not kept,28947,1fff1d6+
25a,lrx_chip,routed (sign-off timing; electrical failed),0.780,0.000,0.110,,not kept,766019,1fff1d6+
25,lrx_lane,routed (sign-off timing),1.971,0.000,0.084,,0,28931,6898926 on 1fff1d6
25,lrx_chip,routed (sign-off timing),0.740,0.000,0.096,0,0,773052,6898926 on 1fff1d6
26,lrx_chip,drc with the extra rules (release 1.0 layout),,,,,0,,1fff1d6
27,lrx_lane,routed (sign-off),1.971,0.000,0.084,,0,28931,4540d6c
27,lrx_chip,routed (sign-off; record failed),0.767,0.000,0.136,0,0,768808,4540d6c
28,lrx_lane,routed (sign-off),1.971,0.000,0.084,,0,28931,60e93b1
28,lrx_chip,routed (sign-off),0.767,0.000,0.136,0,0,768808,60e93b1
28,lrx_chip,drc with the extra rules (lanes flat),,,,,0,,60e93b1
29,lrx_lane,crosstalk ECO (sign-off lrx_lane-eco),1.971,0.000,0.084,,0,28943,d5651f6
29,lrx_chip,crosstalk ECO (sign-off lrx_chip-eco; record failed),0.773,0.000,0.146,0,0,776754,d5651f6
30,lrx_lane,crosstalk ECO (sign-off lrx_lane-eco),1.971,0.000,0.084,,0,28943,dd01452
30,lrx_chip,crosstalk ECO (sign-off lrx_chip-eco),0.773,0.000,0.146,0,0,775888,dd01452
31,lrx_lane,routed (sign-off),1.971,0.000,0.084,,0,28931,dd01452
31,lrx_chip,routed (sign-off),0.767,0.000,0.136,0,0,768808,dd01452
31,lrx_lane,crosstalk ECO (sign-off lrx_lane-eco),1.971,0.000,0.084,,0,28943,dd01452
31,lrx_chip,crosstalk ECO (sign-off lrx_chip-eco),0.773,0.000,0.146,0,0,775888,dd01452
31,lrx_chip,drc with the extra rules after the ECO (lanes as black boxes),,,,,0,,dd01452
32,lrx_chip,functional ECO (sign-off lrx_chip-feco),0.773,0.000,0.146,0,0,776598,226bae3
32,lrx_chip,drc with the extra rules after the functional ECO (lanes as black boxes),,,,,0,,226bae3
33,lrx_lane,routed (sign-off),1.971,0.000,0.084,,0,28931,6a65dd7
33,lrx_lane,crosstalk ECO (sign-off lrx_lane-eco),1.971,0.000,0.084,,0,28943,6a65dd7
33,lrx_chip,functional ECO (sign-off lrx_chip-feco),0.773,0.000,0.146,0,0,776598,6a65dd7
34,lrx_chip,drc with the extra rules after the functional ECO (lanes as black boxes),,,,,0,,c2ebb64
35,lrx_chip,detailed placement without spare cells,1.292,0.000,0.019,0.097,not routed,656272,3e6d465
35,lrx_chip,detailed placement with 30 spare-cell sets,1.261,0.000,0.022,0.097,not routed,666349,db96996
37,lrx_lane,routed (sign-off),1.981,0.000,0.088,,0,29441,78f25d9
37,lrx_chip,routed (sign-off),0.771,0.000,0.116,0,0,814845,78f25d9
38,lrx_lane,routed (sign-off and release run),1.981,0.000,0.088,,0,29441,ab0adf4
38,lrx_chip,routed (sign-off and release run),0.771,0.000,0.116,0,0,814845,ab0adf4
38,lrx_chip,drc with the extra rules (lanes as black boxes),,,,,0,,ab0adf4
39,lrx_chip,development build of the fourth crosstalk approach (sign-off slack),0.799,0.000,0.133,0,0,828789,3757162
40,lrx_lane,routed (sign-off),1.981,0.000,0.088,,0,29441,21a6131
40,lrx_chip,routed (sign-off; record failed on power),0.799,0.000,0.133,0,0,828789,21a6131
41,lrx_lane,routed (sign-off and release run),1.981,0.000,0.088,,0,29441,ef4a6ec
41,lrx_chip,routed (sign-off and release run),0.799,0.000,0.133,0,0,828789,ef4a6ec
41,lrx_chip,drc with the extra rules (lanes as black boxes),,,,,0,,ef4a6ec
42,lrx_chip-meco,RTL function checks (lock design bench coverage mutants; release 2.0 RTL fails the bench),,,,,,,20249b5
43,lrx_chip-meco,routed ECO (development; third build's sign-off with --record),0.552,0.000,0.132,,0,828789,095e6cf
44,lrx_chip-meco,routed ECO (make signoff; gate simulation failed),0.554,0.000,0.132,,0,828789,19e6fac
45,lrx_lane,routed (sign-off and release run),1.981,0.000,0.088,,0,29441,92da4bd
45,lrx_chip,release 2.0 rebuilt (sign-off),0.799,0.000,0.133,0,0,828789,92da4bd
45,lrx_chip-meco,routed ECO (sign-off and release run),0.554,0.000,0.132,,0,828789,92da4bd
45,lrx_chip-meco,drc with the extra rules (lanes as black boxes),,,,,0,,92da4bd
45,lrx_lane,drc with the extra rules,,,,,0,,92da4bd
47,lrx_chip,routed and downsized (flow report; development build),0.651,0.000,0.095,,0,1372273,ccef550
48,lrx_lane,routed (sign-off),1.981,0.000,0.088,,0,29440,6aa85a5+99e9b2c
48,lrx_chip,routed (sign-off; electrical and crossings failed),0.674,0.000,0.111,0,0,770761,6aa85a5+99e9b2c
49,lrx_chip,routed and downsized (flow report; crosstalk failed at slow),0.656,0.000,0.065,,0,,7b77068
50,lrx_chip,routed after crosstalk repair (sign-off with --record),0.659,0.000,0.054,0,0,773422,132d516
50,lrx_lane,routed (sign-off with --record),1.959,0.000,0.083,,0,27827,132d516
51,lrx_lane,first release build (sign-off and release run),1.959,0.000,0.083,,0,27827,f6f25b9
51,lrx_chip,first release build (sign-off and release run),0.659,0.000,0.054,0,0,773422,f6f25b9
51,lrx_lane,drc with the extra rules,,,,,0,,f6f25b9
51,lrx_chip,drc with the extra rules (TM2Fil.b),,,,,204,,f6f25b9
52,lrx_lane,release 3.0 (sign-off and release run),1.959,0.000,0.083,,0,27827,db49cea
52,lrx_chip,release 3.0 (sign-off and release run),0.659,0.000,0.054,0,0,773422,db49cea
53,lrx_chip,run 52 layout timed at 6.667 ns (sign-off extraction; functional mode only),-0.063,-0.063,0.115,,,,928c6ff on db49cea
54,lrx_chip,unchanged flow closed at 6.667 ns (sign-off timing only at 150 MHz),0.675,0.000,0.136,0,,,c8efecb
55,lrx_lane,levers merged (whole sign-off at 133 MHz),1.964,0.000,0.074,,0,27710,ba201df
55,lrx_lane_150,levers merged (whole sign-off at 150 MHz),1.631,0.000,0.074,,0,27710,ba201df
55,lrx_chip,levers merged (whole sign-off at 133 MHz),0.675,0.000,0.111,0,0,772394,ba201df
55,lrx_chip_150,levers merged (whole sign-off at 150 MHz),0.620,0.000,0.111,0,0,772394,ba201df
56,lrx_chip,make signoff stopped at the GDS stage (PYTHON_EXE not set),,,,,,,4713b88
57,lrx_lane,release 4.0 at 133 MHz (sign-off and release run),1.964,0.000,0.074,,0,27710,8192356
57,lrx_lane_150,release 4.0 at 150 MHz (sign-off and release run),1.631,0.000,0.074,,0,27710,8192356
57,lrx_chip,release 4.0 at 133 MHz (sign-off and release run),0.675,0.000,0.111,0,0,772394,8192356
57,lrx_chip_150,release 4.0 at 150 MHz (sign-off and release run),0.620,0.000,0.111,0,0,772394,8192356
57,lrx_chip,drc with the extra rules (lanes as black boxes),,,,,0,,8192356
57,lrx_lane,drc with the extra rules,,,,,0,,8192356
58,lrx_lane,RTL mends (whole sign-off at 133 MHz; layout equals release 4.0's),1.964,0.000,0.074,,0,27710,9895d5a
58,lrx_chip,RTL mends (whole sign-off at 133 MHz),0.689,0.000,0.085,0,0,774450,9895d5a
58,lrx_chip_150,RTL mends (whole sign-off at 150 MHz; record failed on setup),0.288,0.000,0.085,0,0,774450,9895d5a
59,lrx_chip_150,reset tree data sinks moved to their loads' region (whole sign-off at 150 MHz),0.649,0.000,0.117,0,0,771720,20d9505
60,lrx_chip,training waits for every lane (flow only; final report at 150 MHz),0.604,0.000,0.097,0,,,3351b8a
61,lrx_chip,make signoff (record failed on wire length; hand-off check failed on two dead inverters),0.680,0.000,0.097,0,0,775030,f2ebdec
61,lrx_chip_150,make signoff (record failed on wire length),0.604,0.000,0.097,0,0,775030,f2ebdec
62,lrx_chip,dead cells removed (whole sign-off; electrical failed on two nets' slew),0.683,0.000,0.118,0,0,777655,684f18b
63,lrx_chip,lockup drivers and slew repair after global route (whole sign-off with record),0.681,0.000,0.086,0,0,776365,14890f6
63,lrx_chip_150,lockup drivers and slew repair after global route (whole sign-off with record),0.681,0.000,0.086,0,0,776365,14890f6
63,lrx_chip,drc with the extra rules (lanes as black boxes),,,,,0,,14890f6
63,lrx_lane,drc with the extra rules,,,,,0,,14890f6
64,lrx_lane,release 4.1 at 133 MHz (sign-off),1.964,0.000,0.074,,0,27710,4513706
64,lrx_lane_150,release 4.1 at 150 MHz (sign-off),1.631,0.000,0.074,,0,27710,4513706
64,lrx_chip,release 4.1 at 133 MHz (sign-off),0.681,0.000,0.086,0,0,776365,4513706
64,lrx_chip_150,release 4.1 at 150 MHz (sign-off),0.681,0.000,0.086,0,0,776365,4513706
