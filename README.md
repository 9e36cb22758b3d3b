# Langholm-CMP

Langholm-CMP is an eight-lane V.44 (LZJH) compression engine for 256
channels, in IHP SG13G2 at 150 MHz. Each channel keeps its own dictionary
and 1 KB history between packets. The engine is built as four copies of a
hardened partition (`lzjh_partition`, two lanes and three 3 KB channel
contexts each) and a top (`langholm_cmp`) with the channel scheduler, the
context mover (a 64-bit AXI4 master), the 64-bit ingress and egress streams
and the AXI4-Lite registers. It is an L around a cipher engine, which takes
the northeast quarter of the square die.

![routed top](doc/langholm_cmp_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the
protocol models in [doc/protocol_model.rst](doc/protocol_model.rst).

## Status

The design is **not signed off**. The partition `lzjh_partition` has
**SIGNOFF PASS** (29 checks, run p9, commit c26f27d). The top `langholm_cmp`
is routed at full size with GDS but still misses setup by 0.245 ns in the
egress output select, its static IR drop is over its share, and its
equivalence checks are open; it is not signed off. Its whole `signoff run` is
recorded in [runs/](runs/) with every miss. Every open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

**RTL freeze** was declared at commit 1101240. Changes since, each with
its report or failing test as the reason: the ingress port registered at
the channel's mouth with a skid buffer (setup -5.81 ns, run t7), the shadow
serving both SRAMs of a slot at once (throughput 3886), the egress holding
a lane's words until their packet's start is noted (a failing bench run),
and the egress arrays declared packed (the register comparison). The die is
the square of S = 3144.96 um; the partition outline is p x q = 1311.36 x
1031.52 um, with 25.2 um channels in the west column.

Figures come from partition run p9 (commit e4e249f, whole sign-off at
c26f27d) and top runs t17 and t18 (commits eed2c19 and 61408c6, whole sign-off of t18), recorded
in [runs/](runs/). Timing is at the slow corner (setup) and the fast corner
(hold) with 5% OCV and 200 ps setup uncertainty, from extracted parasitics.

| target | limit | measured | status |
|---|---|---|---|
| setup, core_clk 150 MHz, slow corner | 0 ns slack | partition +0.086 ns (p9, sign-off); top -0.235 ns (t18, sign-off), -0.245 ns (t17, flow's report); flat -0.116 ns (t17) | open at the top |
| hold, fast corner | 0 ns slack | partition +0.075 ns (p9, sign-off); top functional +0.076 ns (t17), shift mode -0.041 ns at s_axil_bready (t18, sign-off); flat +0.019 ns | open at the top in shift mode |
| flat clock skew / insertion delay, all levels | 0.7 ns / 5.1 ns | 0.493 ns / 3.63 ns slow, 0.224 ns / 1.60 ns fast (t17) | met |
| utilization, partitions and top | 62% | partition 70.1% (p9), top region 72.3% (t17), routed; 64.9% and 64.7% placed | open |
| channels between partitions | at most 30 um | 25.2 um | met |
| static IR drop | 1.5% each level | partition 0.15% (p9); top VDD 2.33%, VSS 2.28% inside the partitions' area (t18) | open at the top |
| DRC and LVS | clean | both levels clean (p9, t18) | met |
| clock trunks on Metal4 and Metal5 only | no violation | partition 1 piece, 3.66 um at its clock pin (p9); top 22 pieces, 83.28 um (t17) | open |
| one empty site beside the listed cells | no violation | partition 0, top 0 | met |
| no block wire on a reserved track | no violation | partition 0 (p9); top 0 (t18) | met |
| scan shift through every chain | all chains | partition 4 of 4, top 8 of 8 with the partitions' chains (t17) | met |
| four-state reset, control outputs known | none unknown | both levels, RTL and netlist | met |
| bench runs (Verilator) | all pass | 12 of 12 | met |
| throughput, workload run | at least 4000 bytes/kcycle | 4070 | met |
| flush latency, idle lane | at most 36 cycles | 31 | met |
| coverage, lines and branches | 90% a module | met (sign-off `coverage`, both levels) | met |
| mutants caught, all / control | 85% / 70% | partition 86.7% / 95% (p9); top 86.7% / 95% | met |
| equivalence to the RTL | proved | partition proved (p9); top: 8 partition scan_in pins differ and the flow's proof ran out of time (t18) | open at the top |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS (29 checks); top FAIL: equiv, rtl, ir; open: slack (25 passed, t18) | open at the top |

The three layout rule checks, the scan and reset simulations, flat timing,
skew and insertion delay and utilization are the project's own scripts
(`make check-layout-rules`, `scan-test`, `reset-test`, `flat-timing`,
`flat-clock`, `utilization`); each has a target that must fail on a damaged
input. Everything else is judged by the `signoff` command.

The pictures show the routed top, with the west column of three partitions,
`u_partition3` in the southeast corner and the cipher keep-out, and the
routed partition in [doc/lzjh_partition_routed.png](doc/lzjh_partition_routed.png).
The chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off. `build/` may be a folder or a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: lint, model tests, `signoff run --only lock,design,bench,mutants,coverage`, both levels through synthesis, placement, clock tree, routing and GDS, routed slack and router violations against the open items, `signoff run --early` on each placed level, the floorplan check, equivalence of the routed netlists, the layout rule checks, scan and reset simulations, flat timing and clock checks and utilization, with the damaged-input targets |
| `make model-test` | reference model and decoder tests |
| `make unit-test` | unit benches of the lane, partition, top, egress and registers |
| `make bench` | the top-level bench in Verilator (`make bench-sim` in the simulator) |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make synth`, `make place`, `make route`, `make final` | the flow stages of both levels |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, constraints) in build/views |
| `make mutant-proofs` | proofs that three of the partition's mutants change no used value |
| `make bench-accounting` | the bench with each lane's lost cycles by cause |
| `make area-breakdown` | cell area added after placement, by kind |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of each, and the project's own checks (outside CI) |
| `make doc-pictures` | the layout pictures in doc/ |

Open items stand in [signoff/pending](signoff/pending). Runs are recorded in
[runs/](runs/).
