stage,level,commit,WNS,TNS,hold,overflow,DRC count,area
synth,fsync_subcarrier,21ee00b+,,,,,,8658.3
synth,fsync,21ee00b+,,,,,,2256.4
synth CORR_LENGTH=12,fsync_subcarrier,21ee00b+,,,,,,7875.7
synth CORR_LENGTH=20,fsync_subcarrier,21ee00b+,,,,,,8937.8
synth CORR_LENGTH=24,fsync_subcarrier,21ee00b+,,,,,,10197.8
place rst_n 700 ps,fsync_subcarrier,21ee00b+,-0.230,-40.185,0.014,,,9242.6
place,fsync_subcarrier,21ee00b+,-0.020,-0.225,0.014,,,9249.4
floorplan check turned macro,fsync_subcarrier,21ee00b+,,,,,,
synth,fsync,f5ff460+,,,,,,2256.4
synth,fsync_subcarrier,f5ff460+,,,,,,8354.1
place,fsync_subcarrier,f5ff460+,-0.015,-0.259,0.014,,,8873.6
ci floorplan check,fsync_subcarrier,f5ff460+,,,,,,
synth,fsync_subcarrier,215688d+,,,,,,7466.4
synth,fsync,215688d+,,,,,,2260.0
place,fsync_subcarrier,215688d+,-0.054,-1.756,0.014,,,8021.3
place setup repair,fsync_subcarrier,215688d+,0.001,0.000,0.014,,,8021.3
synth,fsync_subcarrier,86883b4,,,,,,6400.7
synth,fsync,86883b4,,,,,,2260.0
ci global_place,fsync_subcarrier,86883b4,0.037,0.000,-0.007,0.099,,6805.0
place test inputs buffered,fsync_subcarrier,d4d4313,0.003,0.000,0.014,,,7996.3
place,fsync_subcarrier,86883b4,0.018,0.000,0.014,,,6907.9
place first abstract,fsync,d4d4313,-0.046,-0.126,0.041,,,2877.0
place model fixed,fsync,d4d4313,-0.046,-0.125,0.041,,,2877.0
place test inputs buffered,fsync,d4d4313,-0.079,-0.193,0.041,,,2885.9
place strip fence,fsync,d4d4313+,-0.027,-0.176,0.040,,,2913.3
place strip blockages,fsync,d4d4313+,-0.030,-0.115,0.040,,,2945.7
place repair after legalization,fsync,d4d4313+,0.002,0.000,0.040,,,2945.7
global_place,fsync,86883b4,0.030,0.000,0.013,0.168,,2657.1
place,fsync,86883b4,0.008,0.000,0.040,,,2932.9
place scan stitched,fsync_subcarrier,91e14a0,0.009,0.000,0.014,,,6904.2
cts repaired,fsync_subcarrier,91e14a0,0.001,0.000,-0.007,,,7197.0
global_route 6 um channels,fsync_subcarrier,9e4e72a+,,,,304,,
global_route,fsync_subcarrier,91e14a0,-0.029,-0.204,-0.010,0,,7226.0
route,fsync_subcarrier,91e14a0,,,,0,0,7226.0
final sign-off,fsync_subcarrier,91e14a0,-0.021,-0.098,-0.010,0,13253,7226.0
place partition routed views,fsync,c028201,-0.040,-0.051,-0.141,,,2961.7
cts repaired,fsync,c028201,0.006,0.000,-0.084,,,3247.0
final sign-off (layout before extraction),fsync_subcarrier,c1ea87e,-0.021,,-0.010,0,0,7226.0
place (strip 45.864 um),fsync,c1ea87e,-0.013,-0.013,-0.141,,,2967.3
cts repaired,fsync,c1ea87e,0.003,0.000,-0.059,,,3234.1
global_route,fsync,c1ea87e,,,,0,,3393.8
route,fsync,c1ea87e,,,,0,0,3393.8
sign-off (partial),fsync,c1ea87e,-1.213,,-0.343,0,,3393.8
sign-off (full),fsync,c1ea87e,-1.213,,-0.343,0,0,3405.3
place (memories west of the north pins),fsync,5e38929,-0.052,-0.052,-0.141,,,2964.3
cts repaired,fsync,5e38929,0.005,0.000,-0.071,,,3215.7
global_route,fsync,5e38929,-0.011,-0.017,0.016,0,,3285.0
route,fsync,5e38929,,,,0,0,3285.0
sign-off (full),fsync,5e38929,0.006,,-0.010,0,0,3296.4
sign-off (make signoff from a clean clone),fsync_subcarrier,4a7ba99,-0.021,-0.098,-0.010,0,0,7226.0
eco before its route (own timing; route stopped),fsync,0f1abd5,0.001,0.000,0.011,,,3296.9
global_route,fsync_subcarrier,7ecc3a8,0.0001,0.000,0.0129,0,,7270.2
route,fsync_subcarrier,7ecc3a8,,,,0,0,
eco,fsync_subcarrier,7ecc3a8,0.0041,0.000,0.0110,,0,7278.8
sign-off (make signoff from a clean clone),fsync_subcarrier,7ecc3a8,-0.0059,,0.0177,0,0,7278.8
sustained power and IR (--only power,ir),fsync_subcarrier,7ecc3a8,,,,,,
global_route (stopped by GRT-0232),fsync,7ecc3a8,,,,,,
global_route with congestion allowed (trial),fsync,7ecc3a8,0.0021,0.000,0.0061,134,,3660.3
cts_repair (stages from the floorplan on the synthesis of 7ecc3a8),fsync_subcarrier,afcc2d4,0.0054,0.000,0.0181,,,7224.1
global_route,fsync_subcarrier,afcc2d4,-0.0013,-0.0013,0.0148,0,,7239.2
eco (stopped by RSZ-0074 at its first repair),fsync_subcarrier,6ceebeb,,,,,,
eco (stopped by DRT-1231 after 40 min of routing),fsync_subcarrier,f352ee5,,,,,,
global_route (trial: cells moved to the margin's end; stopped by GRT-0232),fsync,uncommitted draft of bdc1559,,,,1,,
global_route (on the partition views of 7ecc3a8),fsync,bdc1559,0.0251,0.000,0.0168,0,,3689.7
eco (routed again after DRT-1231),fsync_subcarrier,5d63531,0.0120,0.000,0.0121,,0,7247.7
final (flow's report),fsync_subcarrier,5d63531,0.0035,0.000,0.0042,,0,7247.7
signoff --only slack electrical clocks (rebuilt partition),fsync_subcarrier,5d63531,0.0116,,0.0126,,,
route (on the partition views of 7ecc3a8; 3 h 6 min at 8 threads),fsync,bdc1559,,,,,0,
final (flow's report),fsync,bdc1559,0.0158,0.000,-0.0060,,0,3689.7
signoff --only slack electrical clocks,fsync,bdc1559,0.0158,,-0.0043,,,
flat timing (scripts/flat_timing.tcl),fsync,bdc1559,0.0054,,-0.0043,,,
signoff --only power ir (power virus),fsync,bdc1559,,,,,,
global_route (views of the partition's global route; east-margin check before its fix),fsync,b7cc1ba,0.0091,0.000,0.0182,0,,
global_route (views of the partition's global route; east-margin check fixed),fsync,54bc23c,0.0063,0.000,0.0144,0,,3766.5
route (make signoff from a clean clone; 28 min at 8 threads),fsync_subcarrier,54bc23c,,,,,0,
eco (make signoff from a clean clone; routed again after DRT-1231),fsync_subcarrier,54bc23c,0.0120,0.000,0.0121,,0,7247.7
sign-off (make signoff from a clean clone; failed only on a stale pending row),fsync_subcarrier,54bc23c,0.0116,,0.0126,,0,7247.7
sustained power and IR (--only power,ir; 40.50 mW; 0.406%),fsync_subcarrier,54bc23c,,,,,,
global_route (make signoff from a clean clone; stopped by GRT-0228),fsync,54bc23c,,,,,,
global_route (a fresh route ahead of each timing repair),fsync,3c888e5,0.0122,0.000,0.0200,0,,3631.0
route (one M6 short left; 40 min at 14 threads),fsync,3c888e5,,,,,1,
final (flow's report),fsync,3c888e5,-0.0031,-0.0038,0.0073,,1,3631.0
signoff --only slack electrical clocks,fsync,3c888e5,-0.0031,,0.0073,,,
signoff --only power ir (power virus; 187.50 mW; 1.754%),fsync,3c888e5,,,,,,
route (make signoff from a clean clone; 24 min at 8 threads),fsync_subcarrier,e8ea59c,,,,,0,
eco (make signoff from a clean clone; 81 non-default-rule spacing marks in the router),fsync_subcarrier,e8ea59c,0.0120,0.000,0.0121,,0,7247.7
sign-off (make signoff from a clean clone; SIGNOFF PASS),fsync_subcarrier,e8ea59c,0.0116,,0.0126,,0,7247.7
sustained power and IR (--only power,ir; 40.50 mW; 0.406%),fsync_subcarrier,e8ea59c,,,,,,
global_route (make signoff from a clean clone),fsync,e8ea59c,0.0122,0.000,0.0200,0,,3631.0
route (make signoff from a clean clone; 58 min at 8 threads; one M6 short),fsync,e8ea59c,,,,,1,
sign-off (make signoff from a clean clone; SIGNOFF FAIL on routing slack clocks electrical and a stale pending row),fsync,e8ea59c,-0.0031,,0.0073,,1,3642.4
sustained power and IR (--only power,ir; 178.36 mW; 1.647%),fsync,e8ea59c,,,,,,
global_route (east-margin cells into channels; 25 ps setup margin; last slew repair; memory leaves on BUFx16f; wider M6 obstruction),fsync,f40e062,0.0258,0.000,0.0198,0,,3641.9
route (wider M6 obstruction; 1 h 6 min at 7 threads beside other runs; 4 M6 shorts),fsync,f40e062,,,,,4,
final (flow's report),fsync,f40e062,0.0281,0.000,0.0054,,4,3641.9
signoff --only slack electrical clocks (slack and clocks pass; 5 slew pins to 337.6 ps),fsync,f40e062,0.0281,,0.0054,,,
global_route (M6 obstruction at the outline again; slew margin 30%),fsync,727ddc7,0.0250,0.000,0.0200,0,,3646.4
route (46 min at 14 threads; one M6 short),fsync,727ddc7,,,,,1,
final (flow's report),fsync,727ddc7,0.0222,0.000,-0.0030,,1,3646.4
signoff --only slack electrical (9 slew pins to 354.3 ps; 3 hold misses at FF),fsync,727ddc7,,,-0.0030,,,
global_route (second round without the last hold repair; far-sink buffers from the nearest leaf),fsync,16e2979-,0.0264,0.000,0.0073,0,,3647.2
global_route (second round),fsync,16e2979,0.0264,0.000,0.0202,0,,3647.5
route (66 min at 7 threads; no violation; build without the last hold repair),fsync,16e2979-,,,,,0,
signoff --only routing slack electrical clocks (all pass; project clock report -30.4 ps),fsync,16e2979-,0.0211,,0.0088,,0,
global_route (far-sink buffers over 170 um only; repair order of 16e2979),fsync,16e2979+,-0.0981,-0.976,0.0200,0,,3657.8
global_route (far-sink buffers over 170 um only; timing repaired last),fsync,16e2979+,0.0254,0.000,0.0200,0,,3661.4
global_route (far-sink buffers BUFx4 instead of BUFx8; far groups -31.7 to +0.3 ps from the axi_clk mean on a fresh global route),fsync,16e2979+,0.0289,0.000,0.0200,0,,3649.9
global_route (clean make signoff),fsync,16e2979,0.0264,0.000,0.0202,0,,3647.5
route (34 min at 14 threads; no violation),fsync,16e2979,,,,,0,
signoff (SIGNOFF PASS, 28 checks; project clock report -30.2 ps at u_axi.write_data[30]),fsync,16e2979,0.0204,,0.0115,,0,
signoff (SIGNOFF PASS, 27 checks; same layout as e8ea59c),fsync_subcarrier,16e2979,0.0116,,0.0126,,0,
cts (12 BUFx4 delay buffers ahead of far-sink buffers more than 7.5 ps early on placement estimates),fsync,ef7252a,,,,,,
global_route (far-sink delay buffers with the repair order of 16e2979; -26.9 ps at status_metric[3] after the coupled electrical repair),fsync,ef7252a-,-0.0269,-0.0269,0.0200,0,,3650.8
global_route (setup and hold repaired again after the coupled electrical repair),fsync,ef7252a,0.0316,0.000,0.0200,0,,3650.9
route (86 min at 5 threads beside other runs; no violation),fsync,ef7252a,,,,,0,
final (flow's own report: -36.4 ps at status_metric[2], six status registers; project clock report passes at +20.6 ps),fsync,ef7252a,-0.0364,-0.1126,0.0143,,,3650.9
global_route (setup margin 50 ps; trial),fsync,ef7252a+,0.0503,0.000,0.0201,0,,3648.6
global_route (setup margin 70 ps),fsync,99db9c7,0.0759,0.000,0.0200,0,,3652.7
route (hand build, 76 min at 6 threads beside the clean run; no violation; flow's final report setup +56.9 ps, hold +11.4 ps; signoff --only slack electrical clocks pass),fsync,99db9c7,0.0569,0.000,0.0114,,0,3652.7
global_route (clean make signoff),fsync,99db9c7,0.0759,0.000,0.0200,0,,3652.7
route (41 min at 14 threads; no violation),fsync,99db9c7,,,,,0,
signoff (SIGNOFF PASS, 27 checks; same layout as e8ea59c),fsync_subcarrier,99db9c7,0.0116,,0.0126,,0,
signoff (SIGNOFF PASS, 28 checks; every project check of make signoff passes),fsync,99db9c7,0.0569,,0.0114,,0,
global_route (release run),fsync,32d7667,0.0759,0.000,0.0200,0,,3652.7
route (release run; 36 min at 14 threads; no violation; final.def equal to the run of 99db9c7),fsync,32d7667,,,,,0,
signoff --release (SIGNOFF PASS, 28 checks, record 19 of 19; layout equal to the run of 99db9c7),fsync_subcarrier,32d7667,0.0116,,0.0126,,0,
signoff --release (SIGNOFF PASS, 29 checks, record 20 of 20; every project check of make signoff passes; release 1.0),fsync,32d7667,0.0569,,0.0114,,0,
global_route (record run of the lock-path corrections; detailed route unfinished),fsync,8fe401a,0.0706,0.000,0.0200,0,,3926.2
signoff --record (SIGNOFF PASS, 28 checks; figures equal to release 1.0),fsync_subcarrier,8fe401a,0.0116,,0.0126,,0,
route (record run; 1 h 44 min at 14 threads; no violation),fsync,20b9981,,,,,0,
signoff --record (SIGNOFF PASS, 28 checks; figures equal to release 1.0),fsync_subcarrier,20b9981,0.0116,,0.0126,,0,
signoff --record (SIGNOFF PASS, 29 checks; every project check of make signoff passes),fsync,20b9981,0.0166,,0.0089,,0,3937.6
global_route (RTL of release 1.0 on the flow of 20b9981; router time control),fsync,20b9981+,0.0759,0.000,0.0200,0,,3652.7
signoff --release on the recorded databases (SIGNOFF PASS, 30 checks, record 20 of 20),fsync,20b9981,0.0166,,0.0089,,0,
global_route (pilot-offset fix; outline sized from the netlist),fsync_subcarrier,e4e8e73,0.0039,0.000,0.0121,0,,7253.3
eco (pilot-offset fix; outline sized from the netlist),fsync_subcarrier,e4e8e73,0.0105,0.000,0.0044,,,7261.6
signoff --record (SIGNOFF FAIL: die area 20480 over 20465; clock edge 64.1 ps at TT over 60),fsync_subcarrier,ddd5830,0.0085,,0.0037,,0,7261.6
global_route (record run, on the widened partition; stopped in the detailed route),fsync,ddd5830,0.0701,0.000,0.0200,0,,3737.4
global_route (frozen outline; one memory clock pin a leaf),fsync_subcarrier,bcc96ab,0.0005,0.000,-0.0063,0,,7263.0
route (frozen outline; 8 threads; no violation; repair stage not reached),fsync_subcarrier,bcc96ab,,,,0,0,
final (record run; hold misses at the ctrl_ inputs behind a displaced tree branch; stopped),fsync_subcarrier,fceac03,0.0015,0.000,-0.0143,,,7275.9
global_route (tree without obstruction handling; from the same placement; 4 threads),fsync_subcarrier,cc31220,0.0005,0.000,0.0114,0,,7239.8
signoff --record (SIGNOFF FAIL: IR drop 0.901% over the 0.6% share at clock buffers beside a memory; 27 checks passed),fsync_subcarrier,cc31220,0.0093,,0.0031,,0,7247.9
global_route (clock buffers within half a strap pitch of an M5 strap),fsync_subcarrier,c84d4e7,0.0001,0.000,0.0159,0,,7244.4
route (clock buffers on straps; no violation; signoff power and IR on the virus before the repair stage: 0.567% drop),fsync_subcarrier,c84d4e7,0.0067,,0.0079,,0,7244.4
global_route (clock buffers on a rail fed from one end within a quarter strap pitch; the stages of the record run of 44381ab),fsync_subcarrier,1eb8081,0.0012,0.000,0.0116,0,,7234.0
final (no router violation; same stages),fsync_subcarrier,1eb8081,0.0101,0.000,0.0146,,,7244.1
signoff --record (SIGNOFF PASS: 28 checks; IR drop 0.432% of the 0.6% share),fsync_subcarrier,44381ab,0.0118,,0.0156,,0,7244.1
global_route (record run; top from floorplanning),fsync,44381ab,0.0700,0.000,0.0200,0,,3888.9
signoff --record (SIGNOFF FAIL: equiv and rtl at a register fed across a clock gate; 20 pins over the slew limit on the scan enable; clock report 36.4 ps; 26 checks passed),fsync,44381ab,0.0122,,0.0147,,0,3900.4
global_route (far-sink buffers on their own clock root and removed beside their leaf; fanout bound 40 at placement; rebuilt from the resize stage),fsync,e810a5c,0.0630,0.000,0.0200,0,,3919.8
final (rebuilt from synthesis at 8 threads; equal to the partition of the record run of 44381ab),fsync_subcarrier,c9d4829,0.0101,0.000,0.0146,,,7244.1
signoff (SIGNOFF PASS: 29 checks with record 19 of 19; IR drop 0.432% of the 0.6% share),fsync_subcarrier,c9d4829,0.0118,,0.0156,,0,7244.1
global_route (flow of eda4e67 rebuilt on the partition views above; status_delay[8] worst),fsync,eda4e67,0.0630,0.000,0.0200,0,,3919.8
global_route (reset gates moved onto their registers; 59 gates; 131 buffers removed),fsync,c9d4829,0.0703,0.000,0.0200,0,,3947.5
final (detailed route 55 min at 14 threads; no router violation),fsync,c9d4829,0.0523,0.000,0.0157,,0,3947.5
signoff --record (SIGNOFF PASS: 28 checks),fsync_subcarrier,c9d4829,0.0118,,0.0156,,0,7244.1
signoff --record (SIGNOFF PASS: 29 checks; the project's clock report fails at the AXI port registers by 23.3 ps),fsync,c9d4829,0.0523,,0.0157,,0,3958.9
global_route (delay buffers between axi_clk's four AXI leaves and their registers; 15 delay buffers),fsync,24a2c9b,0.0706,0.000,0.0200,0,,3947.7
final (detailed route 49 min at 14 threads; no router violation; clock report passes),fsync,24a2c9b,0.0514,0.000,0.0141,,0,3947.7
signoff --record (SIGNOFF PASS: 28 checks; stages of c9d4829),fsync_subcarrier,24a2c9b,0.0118,,0.0156,,0,7244.1
signoff --record (SIGNOFF PASS: 29 checks; every project check passes),fsync,24a2c9b,0.0514,,0.0141,,0,3959.2
