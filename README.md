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

The current design is commit f2a2fad (top layout run t48; the partition's
layout is that of t42, built again with the same database, netlist and
SPEF, so that only the GDS's date differs); the commits after it change
only documents. Against the
previous layout (commit a9884fc) it repairs two faults and one check, each
with a test that fails before the repair and passes now: the ingress could
give a new run the lane whose channel's next first beat waited in the
ingress, which stopped the ingress for good; a register response offered
before `rst_n` alone was withdrawn at the next edge of `s_axil_aclk`; and
the net into the forwarded `s_axil_aclk` port was counted as a clock leaf
and routed on Metal2 and Metal3. The rules stand in the specification (Run
start, Clock trunks) and the interface manual (Resets), the cases are rows
F8 to F10 of the design review, and the layouts are recorded in
[runs/2026-12-26-lane-request.rst](runs/2026-12-26-lane-request.rst). The
top's layout also needed three flow repairs and one change of the
scheduler's timing, listed there.

The whole sign-off of each level was run on that build, the partition's
from commit 644c094 (whose partition inputs are those of f2a2fad) and the
top's from f2a2fad. The partition has **SIGNOFF PASS** (run p26, 29 checks, DRC with
the kit's extra rules and LVS included). The top (run t49) passed 29
checks, among them DRC (590 rules; the kit's extra rules are left out at
the top, as a release leaves them out above 10,000 cells, since their deck
had not ended after 3 h 20 min on the previous layout), LVS (12 of 12
items, each partition a black box passed by p26), gate simulation (24 of
24), mutants, equivalence, slack (48 of 48) and IR drop. Its verdict is
**SIGNOFF OPEN**: the only check open is `goals`, with the two throughput
goals.

The throughput goals
that the top's limits hold stand in [signoff/pending](signoff/pending)
as misses, so **the design is not signed off**. Every project check passes
on t48 (`make check-layout-rules scan-test reset-test flat-timing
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
equal to the previous unit by `make egress-choice-proof`), the repairs
above, and the scheduler's written flag for a lane request taken without a
comparison (setup +0.024 ns, run t45; the same value in every state).

Figures come from runs p26 (partition sign-off), t48 (the top's flow and
project checks) and t49 (the top's sign-off on t48's build) unless a row
names another run. Timing is at the slow corner (setup) and the fast corner
(hold) with 5% OCV and 200 ps setup uncertainty, from extracted
parasitics; flat timing and clock arrivals read each level's corner
parasitics (1.12 and 0.88 times the nominal capacitance).

| target | limit | measured | status |
|---|---|---|---|
| setup, core_clk 150 MHz, slow corner | 0 ns slack | partition +0.348 ns (sign-off, p26), top +0.157 ns (sign-off, t49; +0.185 ns by the flow); flat +0.201 ns | met |
| hold, fast corner | 0 ns slack | partition +0.090 ns (sign-off, p26), top +0.086 ns (sign-off, t49; +0.068 ns by the flow); flat +0.068 ns | met |
| flat clock skew / insertion delay, all levels | 0.7 ns / 5.1 ns | 0.344 ns / 3.64 ns slow, 0.106 ns / 1.49 ns fast (corner parasitics) | met |
| utilization, partitions and top | 62% | partition 60.8%, top region 61.2%, routed | met |
| die area, partition and top | 1,616,000 / 11,790,000 um2 | 1,614,381 / 11,745,700 um2 | met |
| channels between partitions | at most 30 um | 25.2 um | met |
| static IR drop | 1.5% each level | partition 0.11% (1.36 mV, p26); top 0.29% on VDD and 0.26% on VSS (t49, each partition at a hand-set 24.48 mW; [maps](doc/langholm_cmp_ir.png) from p26 and t49) | met |
| DRC and LVS | clean | partition clean (p26: 862 DRC rules with the extra ones; LVS 197,496 instances); top clean (t49: 590 DRC rules, the kit's extra rules left out; LVS 12 of 12) | met |
| clock trunks on Metal4 and Metal5 only, with the nets into the partitions' clock pins and the forwarded clock | no violation | partition 0, top 0 (the four nets into the partitions' clock pins and the net into `s_axil_aclk` counted as trunks) | met |
| one empty site beside the listed cells | no violation | partition 0, top 0 | met |
| antenna rules at the partitions' edges, diode counted only where joined | no item | top GDS with the partitions, 0 items over 31 rules (`make antenna-strict`, t48) | met |
| no block wire on a reserved track | no violation | partition 0, top 0 | met |
| scan shift through every chain | all chains | partition 4 of 4, top 8 of 8 with the partitions' chains | met |
| four-state reset, control outputs known | none unknown | both levels, RTL and netlist | met |
| bench runs (Verilator) | all pass | top bench 12 of 12, partition bench 4 of 4 | met |
| throughput, workload run | at least 4000 bytes/kcycle | 4045 | met |
| throughput, 4 KB runs of incompressible data | at least 4000 bytes/kcycle | 3179 | missed (pending) |
| throughput, 4 KB runs whose ends meet on both lanes of a partition | at least 4000 bytes/kcycle | 3157 | missed (pending) |
| flush latency, from the last ingress transfer reaching an idle lane | at most 36 cycles | 32 over one-beat packets of 8 bytes with extensions on 9-bit codewords (41 from the ingress pin) | met |
| coverage, lines and branches | 90% a module | partition 100% / 99.3% (p26), top 99.4% / 98.8% (t49) | met |
| mutants caught, all / control | 85% / 70% | partition 90% / 95% (p26); top 90% / 95% (t49); proofs for partition mutants 1, 3 (number 4 in p26) and 9 and top mutants 9 and 15 (`make mutant-proofs`) | met |
| equivalence to the RTL | proved | sign-off's `equiv` proves both routed netlists equal to the synthesized ones (p26, t49); the flow's own proof passes at both levels, the top in two steps; sign-off's `rtl` passes on t49 | met |
| sign-off (`signoff run`) | SIGNOFF PASS at both levels | partition PASS (29 checks, p26); top OPEN (29 checks passed, t49), with the two throughput goals pending | open |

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
ingress's waiting beat through the lane request into the scheduler's
successor table and read from -0.375 to +0.185 ns over the five layouts
t44 to t48, so the top's setup margin depends on where placement puts that
logic; the top counts each
partition at a hand-set 24.48 mW; the top's DRC leaves out the kit's extra
rules, as a release does above 10,000 cells, since their deck did not end
within 3 h 20 min on the top (the partition's DRC runs them); the twelve
bench runs take 40 s together in sign-off's bench check (t49), at the
limit it asks for, and up to 50 s beside other runs; the bench's
throughput windows open before the lanes hold their contexts; the lane
choice rule that UNANNOUNCED_TAKES_SUCCESSOR_LANE models cannot be shown
needed at the protocol model's size of three channels, and the models'
ingress holds one beat, so the bench alone holds those cases; and the
ownership model is run in two cut-down forms
(without `rst_n`, and without error responses) to stay within five
minutes, so a reset of the engine together with a failed channel is not
model-checked.

The pictures show the routed top (run t48), with the west column of three partitions,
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
