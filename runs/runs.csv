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
c1,865744e,lzjh_partition,detailed route,-0.006,-0.006,0.049,0,0,1352694,,flow's routed report; slew limit in both constraints; scan_en held; aim 1.15
c2,865744e,lzjh_partition,detailed route,-0.364,,0.089,0,0,1352694,,sign-off slack; data-path slew limit fails electrical at a clock gate's output
c3,865744e,lzjh_partition,detailed route,0.052,0.000,0.096,0,0,1352694,,sign-off slack; no slew limit; aim 1.05; cell area 493266
c4,865744e,lzjh_partition,detailed route,0.478,0.000,0.121,0,0,1352694,,sign-off slack; flow-only slew limit; aim 1.05; cell area 516834
c5,2ae9412,lzjh_partition,detailed route,-0.787,,0.103,0,0,1352694,,sign-off slack; as c4 with the new shadow
p5,e8755c5,lzjh_partition,detailed route,0.291,0.000,0.040,0,0,1352694,,sign-off slack; constraints as sign-off's; aim 1.05; cell area 517024
p6,e8755c5,lzjh_partition,detailed route,-0.206,,0.063,0,0,1352694,,sign-off slack; scan_en and test_mode trees after global placement
p7,e8755c5,lzjh_partition,detailed route,-0.207,,0.063,0,0,1352694,,sign-off slack; technology via resistances and 0.2 ns routed margin
p8,e8755c5,lzjh_partition,detailed route,-0.304,,0.080,0,0,1352694,,sign-off slack; aim on the tables alone
p9,e4e249f,lzjh_partition,detailed route,0.086,0.000,0.075,0,0,1352694,,sign-off slack; trees after the tree's repair; whole sign-off PASS at c26f27d
t8,c19a320,langholm_cmp,global route (stopped),,,,4154,,2007304,,ingress registers placed freely; 69 of 84 pin registers out of the channel
t9,c19a320,langholm_cmp,global route (stopped),,,,5695,,2007304,,cells allowed 600 um into the lowest channel
t10,c19a320,langholm_cmp,global route (failed),,,,9903,,2007304,,pin registers grouped in the channel's west end
t11,c19a320,langholm_cmp,detailed route,-0.563,-133.8,0.117,2412,85,2007304,,both stages at the channel's mouth; shift-mode hold round
t12,e4e249f,langholm_cmp,detailed route,-0.563,-133.6,0.051,,85,2007304,,no shift-mode round; aim 1.05
t13b,e4e249f,langholm_cmp,detailed route,-1.154,-38.9,0.111,3319,85,2007304,,aim 1.15 and 0.2 ns after the tree; port wires cross the channel five times
t14,16d0f09,langholm_cmp,detailed route,-0.258,-18.3,0.039,2601,85,2007304,,one buffer per ingress port wire; egress fix
t15,16d0f09,langholm_cmp,detailed route,-0.245,-17.6,0.076,,85,2007304,,ECO rounds on sign-off's reading with 0.35 ns margin
t16,16d0f09,langholm_cmp,detailed route,-0.609,-49.9,0.091,,85,2007304,,top synthesized at high effort for speed
t17,eed2c19,langholm_cmp,detailed route,-0.245,-17.6,0.076,,85,2007304,,as t15; flat setup -0.116 ns; flat skew 0.493 ns; utilization 72.3%
t19,ffef128,langholm_cmp,detailed route,0.103,0,0.009,,83,2007304,,flow scripts as committed in 02f2df2 and 3776fae; one-hot egress choices; partitions' scan chains first; partition straps as supply pins; port delay cells; sign-off +0.142/-0.010 ns; clock slew 374 ps
t20,063cc77,langholm_cmp,detailed route,0.200,0,0.085,,83,2007304,,t19 with the port delays and a first form of b4a04e7: every moved register put back after the tree; clock slew 528 ps
t21,b4a04e7,langholm_cmp,detailed route,0.066,0,0.045,,83,2007304,,registers and clock buffers moved over 20 um put back; sign-off slack and clocks pass; crossings fail at u_axil_reset
t22,d2795da,langholm_cmp,detailed route,,,,,,2007304,,uncommitted stitching: synchronizer pairs in every chain; changed the partition's chains; not used
t23,cb54cb7,langholm_cmp,detailed route,0.291,0,0.052,,83,2007304,,second stage behind first only where the clock changes; sign-off +0.299/+0.018 ns; flat +0.193/+0.015 ns
p11,bed49e6,lzjh_partition,detailed route,,,,,0,1352694,,uncommitted: core_clk pin on Metal5 and trunks routed first (later 4ebddaa without the second); top of the same build stopped (t24)
t24,bed49e6,langholm_cmp,detailed route,,,,,399,2007304,,trunks routed first: 399 violations after six rounds and falling slowly; stopped
a1,bed49e6,lzjh_partition,detailed route,0.288,0,0.071,,0,1352694,,trial: p11 with hold margin 0.05 ns; trunk pieces 1 (3.83 um); utilization 70.8%
a1,bed49e6,langholm_cmp,detailed route,-0.030,-0.058,0.038,,83,2007304,,trial: trunks routed first; timing aim 5% and margin 0.1 ns; hold margin 0.05 ns; trunk pieces 22; utilization 69.9%
p12,4ebddaa,lzjh_partition,detailed route,0.228,0,0.079,,0,1352694,,core_clk on Metal5; trunk buffers off the Metal4 straps; trunk pieces 0; utilization 71.7%
t25,4ebddaa,langholm_cmp,detailed route,0.055,0,0.038,,83,2007304,,trial: trunk buffers off the straps at the top too; trunk pieces 18 (80.81 um)
t26,4ebddaa,langholm_cmp,detailed route,0.040,0,0.026,,83,2007304,,"on p12 (rebuilt as p13, same figures); trunk pieces 22 (90.06 um); flat setup +0.157 ns, flat hold -0.041 ns at in_data[8]; utilization 69.8%"
t27,848dd54,langholm_cmp,detailed route,0.048,0,0.074,,83,2007304,,"delay cell ahead of each ingress port buffer; trunk pieces 27 (102.95 um); flat setup +0.171 ns, hold +0.076 ns; skew 0.589/0.251 ns; utilization 69.6%"
t28,c832432,langholm_cmp,detailed route,0.163,0,0.070,,83,2007304,,"a leaf buffer beside sinks over 100 um from theirs (15 buffers); sign-off slack, clocks and electrical pass (+0.108/+0.024 ns)"
t29,c832432,langholm_cmp,detailed route,-0.062,-0.125,0.028,,83,2007304,,trial: far-sink buffers beside their leaf buffer on its input net; flat skew 1.006 ns; not kept
p14,3b21a61,lzjh_partition,sign-off,0.217,0,0.023,,0,1352694,,first release run from a clean checkout: SIGNOFF PASS (28 checks); own bench primary; traffic run power 17.34 mW
t27,3b21a61,langholm_cmp,sign-off,-0.001,-0.001,,,0,2007304,,first release run: SIGNOFF FAIL: setup -0.000876 ns at the descriptor SRAM's A_MEN; clock slew 217.71 ps at the typical corner on u_egress.beat_data[217] and [218]
p15,091adb3,lzjh_partition,sign-off,0.217,0,0.023,,0,1352694,,release run: SIGNOFF PASS (28 checks); trunks 0 pieces; utilization 71.7%
t28,091adb3,langholm_cmp,sign-off,0.108,0,0.024,,0,2007304,,release run: SIGNOFF PASS (29 checks); flat skew 0.802 ns (open); trunk pieces 27 (96.01 um); utilization 71.5%; IR 0.33%; 176.9 mW
t30,e702117,langholm_cmp,detailed route,0.092,0,0.061,,83,2007304,,trial: partition clock entry balanced (four buffers a pin) with far sinks buffered as before; flat skew 0.416/0.192 ns; sign-off hold +0.0013 ns; not kept alone
t31,e702117,langholm_cmp,detailed route,0.164,0,0.067,,95,2007304,,"partition clock entry balanced and far sinks moved to a nearer leaf (19 moved, 8 buffered); flat skew 0.403/0.168 ns; sign-off --only setup +0.112 hold +0.046 ns; trunk pieces 17 (59.83 um); utilization 70.5%; 95 in the main route's report, 83 after the repair rounds"
p16,e702117,lzjh_partition,sign-off,0.217,0,0.023,,0,1352694,,release 1.1 run from a clean checkout: SIGNOFF PASS (28 checks); layout equal to p15
t31,e702117,langholm_cmp,sign-off,0.112,0,0.046,,0,2007304,,release 1.1 run: SIGNOFF PASS (29 checks); flat skew 0.403/0.168 ns; trunk pieces 17 (59.83 um); utilization 70.5%; IR 0.34%; 177.0 mW
t32,a745550,langholm_cmp,detailed route,0.211,0,0.105,,0,2007304,,"egress pins 0.3 um clear of the keep-out: router violations 83 -> 0 (counted on the finished layout); main route 802 s; flat setup +0.335 hold +0.045 ns; flat skew 0.443/0.144 ns; trunk pieces 40 (149.62 um); utilization 69.9%"
t32,337dadd,langholm_cmp,sign-off,,,,,,2007304,,"not signed off: two whole runs ended by the out-of-memory killer in the rule checks after 25 groups passed; --only drc,lvs,rtl,levels -j 6: rtl PASS, lvs ERROR (no partition sign-off report in the build folder), drc unfinished at the close"
p17,9f7a30e,lzjh_partition,sign-off,0.217,0,0.023,,0,1352694,,release 1.2 run from a clean checkout with -j 6: SIGNOFF PASS (28 checks); layout equal to p16
t32,9f7a30e,langholm_cmp,sign-off,0.235,0,0.090,2717,0,2007304,,"release 1.2 run: SIGNOFF PASS (29 checks); -j 6, 27.6 GB at most, drc 1670 s; 175.8 mW; trunk pieces 40; utilization 69.9%"
t33a,9f7a30e,langholm_cmp,detailed route (trial),,,,2564,54,2007304,,"trial on t32's placement: the tree's non-default rule on the root alone; trunk pieces 40 -> 6; main route stopped at 90 violations, 54 after the repair rounds, at the gap between the input counter and the descriptor table"
t33,9ea4100,langholm_cmp,detailed route,0.106,0,0.103,2000,0,2007304,,"rule on the root alone, no cells under the south SRAMs, divider-to-mux trunk restricted, trunk buffers off the straps: trunk pieces 0; main route 42 s; flat setup +0.159 hold +0.109 ns; flat skew 0.425/0.138 ns; utilization 71.0%"
p18,9ea4100,lzjh_partition,sign-off,0.217,0,0.023,,0,1352694,,release 1.3 run from a clean checkout with -j 6: SIGNOFF PASS (28 checks); layout equal to p16
t33,9ea4100,langholm_cmp,sign-off,0.021,0,0.074,2000,0,2007304,,"release 1.3 run: SIGNOFF PASS (29 checks); layout equal to t33's detailed route by checksum; trunk pieces 0; 176.9 mW; IR 0.32%; utilization 71.0%"
p19,2b9c810,lzjh_partition,detailed route (trial),0.355,0,0.125,,0,1571616,42366,"trial on the uncommitted outline S = 3386.88 um (p x q = 1413.12 x 1112.16): utilization 63.2% routed, 55.8% placed; logic rebuilt by timing repair 42,303 um2"
t34,2b9c810,langholm_cmp,detailed route (trial),0.160,0,0.106,,12,2316755,68032,"trial at S = 3386.88 um on p19: utilization 61.8%; 12 router violations, VDD-VSS shorts on TopMetal1 where the top's straps at 167.04 um crossed the partitions' stubs"
p20,2b9c810,lzjh_partition,detailed route (trial),0.400,0,0.116,,0,1614381,41307,"trial at 1434.24 x 1125.6 um: utilization 60.8% routed, 54.4% placed; partition pins fixed where the footprint places them, row pieces in the north SRAM gap removed; --only slack setup +0.348 hold +0.090 ns"
t35c,b3d5476,langholm_cmp,detailed route (trial),-0.675,-25.377,0.060,,0,2351753,,"first routed top at S = 3427.2 um: 17 of the 84 ingress strong buffers legalized next to their registers, 1.5 mm from the pins; in_data[3] -0.675 ns"
t35d,b3d5476,langholm_cmp,detailed route (trial),-0.196,-8.599,0.106,,0,2351753,70870,"trial at S = 3427.2 um: ingress end 300 um; descriptor A_MEN -0.196 ns (read side -0.045 ns) with the input counter west of it; utilization 62.5%"
t35f,b3d5476,langholm_cmp,detailed route (trial),-0.095,-1.435,0.092,,0,2351753,68301,"descriptor table west of the input counter: worst path scheduler outgoing_channel to shadow_encoder, launched by a far-sink buffer below its leaf 0.21 ns late; utilization 61.0%"
t35g,b3d5476,langholm_cmp,detailed route (trial),-0.039,-0.039,0.103,,0,2351753,68664,"descriptor table west of the input counter, far buffers at the leaf's depth: --only slack -0.195 ns at scan_in[0] to u_partition0; utilization 61.1%"
t35h,b3d5476,langholm_cmp,detailed route (trial),0.012,0,0.096,,0,2351753,,"scan inputs on Metal5 and TopMetal1: --only slack -0.044 ns at scheduler shadow_encoder (capture clock 0.6 ns early); last-round variants -0.034 to -0.042 ns"
t35i,b3d5476,langholm_cmp,detailed route (trial),-0.055,-0.696,0.090,,0,2351753,,"tree skew bound 0.45 ns: --only slack -0.094 ns"
t35j,b3d5476,langholm_cmp,detailed route (trial),-0.220,-10.431,0.062,,0,2351753,,"tree skew bound 0.1 ns: --only slack -0.122 ns"
t35k,02c25dc,langholm_cmp,detailed route (trial),0.061,0,0.103,,0,2351753,68773,"tree skew bound 0.2 ns: --only slack +0.045 ns; utilization 61.4%; clean build then failed flat skew, 0.799 ns, three far sinks moved to a leaf 0.6 ns early"
t35l,39c880e,langholm_cmp,detailed route (trial),,,,,0,2351753,66137,"far sinks kept to leaves within 0.1 ns of their own: --only slack +0.009 ns, hold +0.054 ns; flat setup +0.210 hold +0.102 ns, flat skew 0.566/0.300 ns; utilization 60.4%"
p21,39c880e,lzjh_partition,sign-off,0.348,0,0.090,,0,1614381,,"whole sign-off from a clean checkout with --record: SIGNOFF PASS (28 checks); layout equal to p20 by checksum; 17.8 mW"
t35m,4c24be8,langholm_cmp,detailed route (trial),,,,,0,2351753,,"far-sink buffers from the leaf's driver, or the leaf net where the driver is full: --only slack,electrical setup -0.059 ns, hold +0.001 ns"
t35n,5685748,langholm_cmp,detailed route (trial),,,,,0,2351753,,"far-sink buffers from the leaf net with the arrival bound: --only slack,electrical setup +0.146 ns, hold +0.072 ns, electrical 19 of 19; flat setup +0.294 hold +0.104 ns, flat skew 0.349/0.157 ns; utilization 61.2%"
p22,a68b5b1,lzjh_partition,sign-off,0.348,0,0.090,,0,1614381,,"release 1.4 run, signoff run --release: SIGNOFF PASS (29 checks); layout of p20"
t36,a68b5b1,langholm_cmp,sign-off,0.146,0,0.072,,0,2351753,,"release 1.4 run, signoff run --release: SIGNOFF PASS (30 checks); layout of t35n; 178.6 mW; IR 0.28%; utilization 61.2%; own checks all pass"
t37,91a2f53,langholm_cmp,detailed route,-0.428,-15.297,0.105,,0,,,"first layout of the scheduling repairs: descriptor table A_MEN from outgoing_channel through the load choice; flow reading"
p23,be55cd2,lzjh_partition,detailed route,0.400,0.000,0.116,,0,,,"partition RTL unchanged; flow reading"
t38,be55cd2,langholm_cmp,detailed route,0.113,0.000,0.118,,0,,,"successor write-back flag registered a cycle earlier; flow reading"
t39,0b04705,langholm_cmp,detailed route,0.152,0.000,0.071,,0,,,"input port buffers kept, register exceptions removed: partial sign-off electrical 19 of 19, slack, bench pass; trunk check 1 piece 3.52 um (clknet_6_0_0_core_clk)"
t40,67ff9a2,langholm_cmp,detailed route,0.174,0.000,0.073,,0,,,"trunk loads moved from their drivers (15): the failing pair's load legalized back against the partition column, 4.00 um"
t41,a9884fc,langholm_cmp,detailed route,0.199,0.000,0.082,,0,,,"trunk load moved past its driver: trunk check 0; own checks all pass; whole sign-off passed 21 checks (electrical, slack, exceptions, bench, coverage) and was killed by the memory limit during DRC"
p24,be55cd2,lzjh_partition,sign-off,0.348,0,0.090,,0,1614381,,"whole sign-off with --record: SIGNOFF PASS (28 checks); layout unchanged from release 1.4; 17.8 mW; IR 0.11%"
t42,2e86960,langholm_cmp,detailed route,0.199,0.000,0.082,,0,2351753,,"t41 built again from an empty build folder: flow and own-check figures equal t41; two whole sign-off runs passed 24 checks (IR 0.29%); DRC killed by the memory limit at -j 6, lvs error at -j 2 (no clean partition run in the new folder); DRC, LVS, mutants and gate simulation not read"
p25,9ff48aa,lzjh_partition,sign-off,0.348,0,0.090,,0,1614381,,"whole sign-off with --record on t42's build: SIGNOFF PASS (29 checks, DRC and LVS included); 17.8 mW; IR 0.11%; figures equal p24's"
t43,9ff48aa,langholm_cmp,sign-off,,,,,,2351753,,"whole sign-off with --record -j 2 on t42's build after p25: 27 checks passed (LVS 12 of 12, gate simulation 24 of 24, mutants 86.7% / 95%, IR 0.29%); DRC not ended at the end of the session (the largest deck over 3 h)"
t44,b9073b8,langholm_cmp,detailed route,-0.375,-6.451,0.069,,0,,,"ingress lane request from the oldest beat, response valids through rst_n, forwarded clock as a trunk: trunk check 0; setup missed from the waiting-beat channel, whose clock a far-sink buffer in front of a tree buffer delayed by 0.37 ns"
t45,644c094,langholm_cmp,detailed route,0.024,0.000,0.069,,0,,,"far-sink step moves only registers, latches and macros; the five worst endpoints successor_written"
t46,c3c22e8,langholm_cmp,detailed route,-0.127,-0.127,0.078,,0,,,"lane request's successor write counted without a comparison; one miss, scan_in[2] to u_partition1 through a buf_1 and four buf_2 kept from repair"
t47,4376bf5,langholm_cmp,detailed route,0.115,0.000,0.072,,0,,,"scan input repeaters made buf_4; trunk check 1 piece 3.20 um (a leaf buffer 3.84 um beside its driver, one of four loads)"
t48,f2a2fad,langholm_cmp,detailed route,0.185,0.000,0.068,,0,2351753,,"every trunk load within 8 um of its driver moved (58); trunk check 0; own checks pass; flat setup +0.201 ns, hold +0.068 ns, skew 0.344 ns"
p26,644c094,lzjh_partition,sign-off,0.348,0,0.090,,0,1614381,,"whole sign-off with --record: SIGNOFF PASS (29 checks, DRC 862 rules in 5598 s, LVS 11 of 11); layout equal to t42's but for the GDS date; figures equal p25's"
t49,f2a2fad,langholm_cmp,sign-off,0.157,0,0.086,,0,2351753,,"whole sign-off with --record -j 4 on t48's build after p26: SIGNOFF OPEN, 29 checks passed (DRC 590 rules without the extra ones, LVS 12 of 12, gate simulation 24 of 24, mutants 90% / 95%, IR 0.29%), goals open with the two throughput goals; 58 minutes"
