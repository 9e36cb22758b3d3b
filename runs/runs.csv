run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
p1,efb9391,lzjh_partition,synthesis,0.08,,,,,762256,25106,estimate by synthesis; first count
p1,efb9391,langholm_cmp,synthesis,-0.90,,,,,1030436,44605,estimate by synthesis; first count
p1,efb9391,lzjh_partition,placement,0.263,0.000,,,,1290406,29488,utilization 64.9%
p1,efb9391,langholm_cmp,placement,-0.821,-541.245,,,,1881000,58029,utilization 67.4% of the top region
p2,c96d760,langholm_cmp,placement,-0.529,-2.387,,,,1881000,,egress byte adder moved ahead of the grant
p3,2d0637c,langholm_cmp,placement,0.015,0.000,,,,1881000,,register port reset mask bounded as asynchronous (old abstract)
p4,87bbea7,lzjh_partition,placement,0.330,0.000,,,,1352694,,outline from placed areas; utilization 61.8%
p4,87bbea7,langholm_cmp,placement,-0.303,-71.9,,,,2007304,,utilization 63.4%; abstract read with one library per corner
r1,2491f8f,lzjh_partition,global route (failed),,,,,,1352694,,three SRAM rows stacked: 593 nets over 260 tracks; 3.0% of the die above 100%
r2,2491f8f,lzjh_partition,global route (failed),,,,,,1352694,,slot 2 row on the north edge: 447 nets over 330 tracks
r3,2491f8f,lzjh_partition,global route (failed),,,,,,1352694,,slot 0 gap exclusive; row pitch 181.44 um: 507 nets over 380 tracks
r4,2491f8f,lzjh_partition,global route (failed),,,,,,1352694,,SRAM tie cells grouped: 523 nets over 380 tracks
r5,2491f8f,lzjh_partition,global route (failed),,,,,,1352694,,gap exclusive over its width; reserved obstructions in global routing: 442 over 299; 16.5% above 100%
r6,2491f8f,lzjh_partition,detailed route,0.440,0.000,0.110,16,0,1352694,,reserved obstructions at detailed routing only; sign-off slack; two SRAM pin slews over
t1,2491f8f,langholm_cmp,global route (failed),,,,,,2007304,,pin corner split: 2182 nets over 1131 tracks; 26% above 100%
t2,2491f8f,langholm_cmp,global route (failed),,,,,,2007304,,pin corner split: 1423 nets over 282 tracks; 18.7% above 100%
t3,2491f8f,langholm_cmp,global route (failed),,,,,,2007304,,east-edge pins; west column and southeast corner: 249 nets over 142 tracks
t4,9a9adb0,langholm_cmp,detailed route,,,,3064,811,2007304,,channels free of cells; violations at the south-edge and egress pins
t5,a6ef05a,langholm_cmp,global route (failed),,,,,,2007304,,input counter at the north end of the south block: 767 nets over 354 tracks
s1,fb7b99d,lzjh_partition,detailed route,0.280,0.000,0.005,0,0,1352694,136595,sign-off slack and hold; utilization 70.8% routed; whole sign-off fails mutants only
t6,fb7b99d,langholm_cmp,detailed route,-0.093,-0.783,0.074,0,83,2007304,212498,flow's routed timing; utilization 71.7% of the top region; flat setup -0.076 ns
t7,0a03186,langholm_cmp,detailed route,-3.999,-133.2,0.103,0,85,2007304,,views without the aim; partition input diodes; sign-off setup -5.81 ns at the ingress byte count
