# Langholm-CMP

Langholm-CMP is an eight-lane V.44 (LZJH) compression engine for 256
channels, in IHP SG13G2 at 150 MHz. Each channel keeps its own dictionary
and 1 KB history between packets. The engine is built as four copies of a
hardened partition (`lzjh_partition`, two lanes and three 3 KB channel
contexts each) and a top (`langholm_cmp`) with the channel scheduler, the
context mover (a 64-bit AXI4 master), the 64-bit ingress and egress streams
and the AXI4-Lite registers. It is an L around a cipher engine, which takes
the northeast quarter of the square die.

![placed top](doc/langholm_cmp_placed.png)

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the
protocol models in [doc/protocol_model.rst](doc/protocol_model.rst).

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size at 150 MHz; clock trees, routing, GDS and the whole sign-off run
are not done yet. The RTL is not frozen.

Figures come from the runs of commit 87bbea7 (the flow) and c96d760 (the
RTL), recorded in [runs/](runs/). Placed figures are estimates before the
clock tree and routing.

| target | limit | measured | status |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV, 200 ps uncertainty | 150 MHz | partition +0.330 ns, top -0.303 ns (placed) | open: top short by 0.30 ns; not routed |
| hold at the fast corner | 0 ns slack | not measured | open |
| utilization, partitions and top | 62% | partition 61.8%, top region 63.4% (placed) | open at the top |
| channel between partitions | at most 30 um | 25.2 um in y, 28.8 um in x | met |
| bench runs (Verilator and the simulator) | all pass | 9 of 9 | met |
| throughput, workload run | at least 4000 bytes/kcycle | 3882 | open |
| flush latency, idle lane | at most 36 cycles | 29 | met |
| mutants caught, all modules / control | 85% / 70% | 87% (26 of 30) / 95% (19 of 20) | met |
| equivalence of the placed netlists to the RTL | proved | both levels proved | met |
| cells after synthesis | 24,000 a partition and 24,000 at the top (estimate) | 24,721 and 45,058 | top over the estimate |
| static IR drop, skew 0.7 ns, insertion 5.1 ns | per the specification | not measured | open |
| clock trunks on Metal4/5, padding, reserved tracks | no violation | not run (no routing yet) | open |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | only `--only lock,design,bench,mutants` and `--early` run | open |

The layout picture shows the placed top: the two west-arm and two
south-arm partitions, the cipher keep-out in the northeast quarter, and the
top's SRAMs. The placed partition is in
[doc/lzjh_partition_placed.png](doc/lzjh_partition_placed.png).

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, Python 3, and the `signoff` command, which is the project's
sign-off. `build/` may be a folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, model tests, `signoff run --only lock,design,bench,mutants`, synthesis and placement of both levels, `signoff run --early` on each placed level, the floorplan check and the equivalence check |
| `make model-test` | reference model and decoder tests |
| `make unit-test` | unit benches of the lane, partition, top, egress and registers |
| `make bench` | the top-level bench in Verilator (`make bench-sim` in the simulator) |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place` | the flow stages of both levels |
| `make signoff` | the whole sign-off of both levels (outside CI) |

Open items stand in [signoff/pending](signoff/pending). Runs are recorded in
[runs/](runs/).
