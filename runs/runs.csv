run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
p1,efb9391,lzjh_partition,synthesis,0.08,,,,,762256,25106,estimate by synthesis; first count
p1,efb9391,langholm_cmp,synthesis,-0.90,,,,,1030436,44605,estimate by synthesis; first count
p1,efb9391,lzjh_partition,placement,0.263,0.000,,,,1290406,29488,utilization 64.9%
p1,efb9391,langholm_cmp,placement,-0.821,-541.245,,,,1881000,58029,utilization 67.4% of the top region
p2,c96d760,langholm_cmp,placement,-0.529,-2.387,,,,1881000,,egress byte adder moved ahead of the grant
p3,2d0637c,langholm_cmp,placement,0.015,0.000,,,,1881000,,register port reset mask bounded as asynchronous (old abstract)
p4,87bbea7,lzjh_partition,placement,0.330,0.000,,,,1352694,,outline from placed areas; utilization 61.8%
p4,87bbea7,langholm_cmp,placement,-0.303,-71.9,,,,2007304,,utilization 63.4%; abstract read with one library per corner
