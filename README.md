# Langholm-CMP

Langholm-CMP is an eight-lane V.44 (LZJH) compression engine for 256
channels, in IHP SG13G2 at 150 MHz. Each channel keeps its own dictionary
and 1 KB history between packets. The bit stream is the engine's own, and a
decoder built to ITU-T Recommendation V.44 does not read it. The
specification lists the differences under Compression format. The engine is
built as four copies of a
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

The current design is commit a9884fc (layout runs p24 and t41, built
again as t42 at 2e86960); the commits after it change only tests and
documents. It repairs five
scheduling faults and two register-port reset faults found in release 1.4 (commit a68b5b1),
each with a bench case or check that fails on the release and passes now:
a channel's packets could mix at the egress when the channel came back on
another lane, hinted successors could leave an unannounced run without a
lane, a lane could be chosen in the cycle a packet opened on it, a hint for
a channel waiting for its own write-back stopped the ingress, CHANNEL_RESET
was ignored in two windows, `rst_n` alone lost accepted register transfers,
and `s_axil_aresetn` could land a configuration write in part. The rules
that changed are stated in the specification (Hints, Run start, Errors),
the interface manual (Requests that meet, Resets) and the protocol models;
the cases are rows F1 to F7 of the design review, and the layout runs are
recorded in [runs/2026-12-25-repairs.rst](runs/2026-12-25-repairs.rst).

Both levels were laid out again from a clean build folder at commit
2e86960 (run t42). Every flow figure and every figure of the project's checks run on it
equals t41's. The whole sign-off of each level was run on that build from
commit 9ff48aa. The partition has **SIGNOFF PASS** (run p25, 29 checks,
DRC and LVS included). The top (run t43) passed 27 checks, among them LVS
(12 of 12 items, each partition a black box passed by p25), gate
simulation (24 of 24), mutants, equivalence, slack (48 of 48) and IR drop;
its DRC had not ended when these results were written (the kit's
largest rule deck had run for three hours at two jobs), so the top's DRC
is not read on this layout; it was clean on release 1.4. The two
throughput goals
that the top's limits hold stand in [signoff/pending](signoff/pending)
as misses, so **the design is not signed off**. Every project check passes
on t42 (`make check-layout-rules scan-test reset-test flat-timing
flat-clock utilization antenna-strict`).

The throughput goals ask 4000 bytes per thousand cycles of 4 KB runs of
incompressible data (measured 3179) and of runs whose ends meet on both
lanes of a partition (3157). A busy lane takes exactly two cycles a byte
on data without extensions, so any context change inside the measured
window keeps the rate below 4000. In the first case the window opens
before the lanes hold their contexts (3990 counted after the first loads);
in the second the partition's one shadow serves the two lanes' successors
one after the other, and each waiting first beat stops the ingress port.

**RTL freeze** was declared at commit 1101240. Changes since, each with
its report or failing test as the reason: the ingress port registered at
the channel's mouth with a skid buffer (setup -5.81 ns, run t7), the shadow
serving both SRAMs of a slot at once (throughput 3886), the egress holding
a lane's words until their packet's start is noted (a failing bench run),
the egress arrays declared packed (the register comparison), the egress
unit's round-robin choices made one-hot (setup -0.235 ns, run t18; proved
equal to the previous unit by `make egress-choice-proof`), and the repairs
above.

Figures come from runs p25 (partition sign-off), t42 (the top's flow and
project checks, the same layout as t41) and t43 (the top's sign-off)
unless a row names another run. Timing is at the slow corner (setup) and the fast corner
(hold) with 5% OCV and 200 ps setup uncertainty, from extracted
parasitics; flat timing and clock arrivals read each level's corner
parasitics (1.12 and 0.88 times the nominal capacitance).

| target | limit | measured | status |
|---|---|---|---|
| setup, core_clk 150 MHz, slow corner | 0 ns slack | partition +0.348 ns, top +0.199 (flow reading; sign-off's `slack` passes 48 of 48) ns (sign-off); flat +0.199 ns | met |
| hold, fast corner | 0 ns slack | partition +0.090 ns, top +0.082 (flow reading) ns (sign-off); flat +0.082 ns | met |
| flat clock skew / insertion delay, all levels | 0.7 ns / 5.1 ns | 0.341 ns / 3.61 ns slow, 0.107 ns / 1.48 ns fast (corner parasitics) | met |
| utilization, partitions and top | 62% | partition 60.8%, top region 60.8%, routed | met |
| die area, partition and top | 1,616,000 / 11,790,000 um2 | 1,614,381 / 11,745,700 um2 | met |
| channels between partitions | at most 30 um | 25.2 um | met |
| static IR drop | 1.5% each level | partition 0.11% (1.36 mV); top 0.29% on VDD and 0.25% on VSS (sign-off's `ir` on t42 and t43, each partition at a hand-set 24.48 mW; [maps](doc/langholm_cmp_ir.png) from release 1.4, run t36) | met |
| DRC and LVS | clean | partition clean (p25: 862 DRC rules; LVS 197,496 instances); top LVS clean (t43, 12 of 12); top DRC not ended on t43 (clean on release 1.4) | open |
| clock trunks on Metal4 and Metal5 only, with the nets into the partitions' clock pins | no violation | partition 0, top 0 (the four nets into the partitions' clock pins counted as trunks) | met |
| one empty site beside the listed cells | no violation | partition 0, top 0 | met |
| antenna rules at the partitions' edges, diode counted only where joined | no item | top GDS with the partitions, 0 items over 31 rules (`make antenna-strict`, t42) | met |
| no block wire on a reserved track | no violation | partition 0, top 0 | met |
| scan shift through every chain | all chains | partition 4 of 4, top 8 of 8 with the partitions' chains | met |
| four-state reset, control outputs known | none unknown | both levels, RTL and netlist | met |
| bench runs (Verilator) | all pass | top bench 12 of 12, partition bench 4 of 4 | met |
| throughput, workload run | at least 4000 bytes/kcycle | 4070 | met |
| throughput, 4 KB runs of incompressible data | at least 4000 bytes/kcycle | 3179 | missed (pending) |
| throughput, 4 KB runs whose ends meet on both lanes of a partition | at least 4000 bytes/kcycle | 3157 | missed (pending) |
| flush latency, from the last ingress transfer reaching an idle lane | at most 36 cycles | 32 over one-beat packets of 8 bytes with extensions on 9-bit codewords (41 from the ingress pin) | met |
| coverage, lines and branches | 90% a module | partition 100% / 99.3% (p25), top 99.4% / 98.8% (`signoff run --only bench,mutants,coverage` at 3ad93fc) | met |
| mutants caught, all / control | 85% / 70% | partition 90% / 95% (p25); top 90% / 95% (the same run; 86.7% on t43, whose bench was that of 9ff48aa); proofs for partition mutants 1, 3 and 9 and top mutants 9 and 15 (`make mutant-proofs`) | met |
| equivalence to the RTL | proved | sign-off's `equiv` proves both routed netlists equal to the synthesized ones (p25, t41, t42, t43); the flow's own proof passes at both levels, the top in two steps; sign-off's `rtl` passes on t42 and t43 | met |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS (29 checks, p25); top: 27 checks passed on t43, DRC not ended; the two throughput goals pending | open |

The three layout rule checks, the scan and reset simulations, flat timing,
skew and insertion delay, utilization and a stricter reading of the antenna
rules on the top's merged GDS are the project's own scripts (`make
check-layout-rules`, `scan-test`, `reset-test`, `flat-timing`, `flat-clock`,
`utilization`, `antenna-strict`); each has a target that must fail on a
damaged input. Everything else is judged by the `signoff` command.

The two throughput goals are the only rows of signoff/pending. Known
weaknesses: top mutants 14 and 91 and partition mutant 101 survive, since
each changes only when an answer or a write comes and the specification
states no bound a test could hold; the top's `rtl` check rests 651 of 28700 (release 1.4)
compare points on random cycles; the top's worst paths run from the
scheduler's successor table into the descriptor table and read from -0.122
to +0.152 ns over the layouts of this outline; the top counts each
partition at a hand-set 24.48 mW; a register response pending when `rst_n`
falls is held low through the reset and raised again after it, which a
strict AXI4 master reads as valid withdrawn; the forwarded `s_axil_aclk`
port's net is counted as a clock leaf, not as a trunk; the bench's
throughput windows open before the lanes hold their contexts; the lane
choice rule that UNANNOUNCED_TAKES_SUCCESSOR_LANE models cannot be shown
needed at the protocol model's size of three channels, so the bench alone
holds that case; and the ownership model is run in two cut-down forms
(without `rst_n`, and without error responses) to stay within five
minutes, so a reset of the engine together with a failed channel is not
model-checked.

The pictures show the routed top (run t41), with the west column of three partitions,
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
| `make ci` | the test command: lint, model tests, the register file's reset-crossing check, `signoff run --only lock,design,bench,mutants,coverage`, both levels through synthesis, placement, clock tree, routing and GDS, routed slack and router violations against the open items, `signoff run --early` on each placed level, the floorplan check, equivalence of the routed netlists, the layout rule checks, scan and reset simulations, flat timing and clock checks and utilization, with the damaged-input targets |
| `make model-test` | reference model and decoder tests |
| `make unit-test` | unit benches of the lane, partition, top, egress and registers |
| `make bench` | the top-level bench in Verilator (`make bench-sim` in the simulator) |
| `make model` | the Murphi protocol models, the ownership model in two cut-down forms, each failing past five minutes (outside CI; needs the Debian package rumur) |
| `make synth`, `make place`, `make route`, `make final` | the flow stages of both levels |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, constraints) in build/views |
| `make mutant-proofs` | proofs that mutants 1, 3 and 9 of the partition and mutants 9 and 15 of the top change no used value |
| `make bench-accounting` | the bench with each lane's lost cycles by cause |
| `make area-breakdown` | cell area added after placement, by kind |
| `make signoff` | both levels to GDS, the hand-off views, the whole sign-off of each, and the project's own checks (outside CI) |
| `make antenna-strict` | the antenna rules on the top's merged GDS, a diode counted only on the layers that join it (outside CI, about 17 minutes) |
| `make doc-pictures` | the layout pictures in doc/ |
| `make doc-ir-maps` | the IR-drop maps in doc/, from the last whole sign-off run |

Open items stand in [signoff/pending](signoff/pending). Runs are recorded in
[runs/](runs/).
