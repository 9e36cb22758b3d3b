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

The design is **not signed off**. Both levels are routed at full size at
150 MHz, with GDS, and each has been through a whole `signoff run`: the
partition fails only its mutant bar; the top fails setup, IR drop, the
gate-level bench and register comparison of its synthesized netlist, and
the items below. Every miss stands in [signoff/pending](signoff/pending) with
its figure.

**RTL freeze** is declared at commit 1101240. Later RTL changes need a
reason from a report, a review or a failing test; the top's setup report
already gives one (the ingress byte count before its register). The die is
the square of S = 3144.96 um; the partition outline is p x q = 1311.36 x
1031.52 um, with 25.2 um channels in the west column. The specification's
Outline section derives both from 62% utilization of the placed areas.

Figures come from partition run s1 (commit fb7b99d, whose layout the
current scripts reproduce byte for byte), top run t6 (commit fb7b99d, the
last whole sign-off of the top) and top run t7 (commit 0a03186, the current
scripts, checked with some of sign-off's groups and the own scripts), all
recorded in [runs/](runs/); bench figures come from commit 1101240. Timing
is at the slow corner (setup) and the fast corner (hold) with 5% OCV and
200 ps setup uncertainty, from extracted parasitics.

| target | limit | measured | status |
|---|---|---|---|
| setup, core_clk 150 MHz, slow corner | 0 ns slack | partition +0.280 ns (s1); top -0.354 ns (t6), -5.81 ns (t7); flat -0.076 ns (t6) | open at the top |
| hold, fast corner | 0 ns slack | partition +0.005 ns (s1); top +0.074 ns (t6, flow), shift mode -0.004 ns (t7) | open at the top in shift mode |
| flat clock skew / insertion delay, all levels | 0.7 ns / 5.1 ns | 2.075 ns / 3.26 ns (t6, slow) | skew open |
| utilization, partitions and top | 62% | partition 70.8% (s1), top region 71.7% (t6), routed; 61.8% and 63.4% placed | open |
| channels between partitions | at most 30 um | 25.2 um | met |
| static IR drop | 1.5% each level | partition passes (s1); top VSS 3.66% (t6) | open at the top |
| DRC and LVS | clean | both levels clean (s1, t6) | met |
| antenna | none | partition 0 (s1); top 2 at partition inputs (t6), 0 (t7) | met on t7 |
| clock trunks on Metal4 and Metal5 only | no violation | partition 0 (s1); top 24 pieces, 94.42 um (t7) | open at the top |
| one empty site beside the listed cells | no violation | partition 0, top 0 | met |
| no block wire on a reserved track | no violation | partition 0 (s1); top 2 shapes (t7) | open at the top |
| scan shift through every chain | all chains | partition 4 of 4 (s1); top chains fork at the ports | open at the top |
| four-state reset, control outputs known | none unknown | both levels, RTL and netlist | met |
| bench runs (Verilator) | all pass | 12 of 12 | met |
| throughput, workload run | at least 4000 bytes/kcycle | 3886 | open |
| flush latency, idle lane | at most 36 cycles | 29 | met |
| coverage, lines and branches | 90% a module | met (sign-off `coverage`, both levels) | met |
| mutants caught, all / control | 85% / 70% | top met (5 of 5 items); partition 76.7% / 90% (s1) | open at the partition |
| equivalence to the RTL | proved | both levels in sign-off `equiv`; partition's routed netlist by the flow's check | met |
| gate-level bench and register comparison | pass | partition passes (s1); top's synthesized netlist fails both (t6), cause not found | open at the top |
| cells after synthesis | 24,000 a partition and 24,000 at the top (estimate) | 24,896 and 46,128 | top over the estimate |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition FAIL (mutants), top FAIL | open |

The three layout rule checks, the scan and reset simulations, flat timing,
skew and insertion delay and utilization are the project's own scripts
(`make check-layout-rules`, `scan-test`, `reset-test`, `flat-timing`,
`flat-clock`, `utilization`); each has a target that must fail on a damaged
input. Everything else is judged by the `signoff` command.

The pictures show the routed top, with the west column of three partitions,
`u_partition3` in the southeast corner and the cipher keep-out, and the
routed partition in [doc/lzjh_partition_routed.png](doc/lzjh_partition_routed.png).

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
| `make signoff` | both levels to GDS, the whole sign-off of each, and the project's own checks (outside CI) |
| `make doc-pictures` | the layout pictures in doc/ |

Open items stand in [signoff/pending](signoff/pending). Runs are recorded in
[runs/](runs/).
