First full pass to GDS and sign-off
===================================

Partition run s1 and top run t6, both from commit fb7b99d, went from
synthesis through the clock tree, routing, repair on extracted parasitics,
fill and GDS, and then through a whole ``signoff run`` each, the partition
first. The partition's run recorded its figures in ``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   figures: setup_slack_ns=0.27973 hold_slack_ns=0.005494 power_mw=21.017
   SIGNOFF FAIL lzjh_partition (not signed off): 27 passed; failed: mutants

The partition's draw of mutants differs from the top's. The survivors have
no test yet: 1 (a trie SRAM enable held on), 3 (the end of a zero-length
extension), 4 and 12 (a clock gate's and the reset synchronizer's test
input, which the bench never raises), 9 (a read flag held on), 23 (the
shadow's load credit without reset), 29 (one bit of the shadow's trie write
data), 91 (the egress last flag) and 104 (the history write urgency, which
changes only speed).

Before s1, three runs of the same floorplan decided its settings. One with
every constant SRAM pin's buffer put into the slots' groups read -0.88 ns
of setup on the trie loop of slot 0 and 0.61 ns of port skew, and was taken
back. Two SRAM pin slews over the kit's tables at the typical and fast
corners (0.49 and 0.42 ns on ``A_DIN[42]``) were cured by holding every slew
under 0.45 ns at the slow corner in the flow. Two NW.b1 faults between the
north row's SRAMs, 1.92 um apart, were cured by a 9.6 um gap.

Top
---

.. code-block:: text

   FAIL  structure    fail unread_input: 17 unread inputs not listed
   FAIL  antenna      net10970 on Metal4 at u_partition3/ctx_load_data[23]
                      (ratio 222.28, at most 200.00), net11351 on Metal3 at
                      u_partition2/ctx_load_data[7] (ratio 244.15)
   FAIL  slack        setup/func/slow: -0.35377 ns, in_keep[1] to
                      u_ingress.port_bytes[3]; 163 of 17625 endpoints miss
                      min_period/func/slow: -1.1037 ns, u_partition0/core_clk
   PASS  lvs          12 of 12 items passed
   PASS  electrical   19 of 19 items passed

The flow's own routed timing first read -2.0 ns at the top and -1.1 ns in
the partition: the layout tool keeps its sign-off aim in the database, and
the report script read the data delays 15% late with it. Read without it,
the top missed setup by 0.093 ns. The partition's timing views had been
written with the same aim, which made sign-off read the partition's clock
pin at 7.77 ns against the 6.667 ns period; the views are now written
without it. The two antenna faults lie at partition inputs, whose gates the
top's router does not see; a diode now stands beside each partition input.
The top's scan chains forked where stitching added a port buffer and left
the partitions' scan inputs on the port's net, and one VDD Metal5 strap
below the cipher keep-out lay on a reserved line; both are mended in the
scripts.

Own checks on s1 and t6
-----------------------

=============================  ==========================  ==========================
check                          partition                   top
=============================  ==========================  ==========================
clock trunks off Metal4/5      0                           13 pieces, 47.24 um
padding                        0                           0
reserved tracks                0                           84 shapes (one strap)
scan shift                     4 chains of 656, pass       chains fork at the ports
four-state reset               pass (RTL and netlist)      pass (RTL and netlist)
routed setup / hold (flow)     +0.28 / +0.005 ns           -0.093 / +0.074 ns
flat setup / hold              -0.076 / +0.029 ns over both levels
flat skew / insertion (slow)   2.075 / 3.260 ns, core_clk
utilization (routed)           70.8%                       71.7% of the top region
=============================  ==========================  ==========================

The flat skew runs from a partition clock gate's input (1.186 ns) to a
register behind it (3.260 ns); the top's tree was not balanced against the
partitions' gated branches. Utilization rose from 61.8% and 63.4% at
placement by the repair after the clock tree and on extracted parasitics.

Run t7
------

Run t7 (commit 0a03186) rebuilt the partition's views without the aim,
added the diodes at the partition inputs and moved supply straps off
reserved Metal5 lines, and was checked with sign-off's groups structure,
antenna, slack, ir, routing, clocks and electrical and with the project's
own scripts; no whole run was made of it. The partition (its DEF the same
byte for byte as s1's) proved equal to its RTL after routing.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   slew/func/slow: u_scheduler.u_descriptor.u_macro/A_DIN[11]
                      0.6639 ns (at most 0.5952)
   FAIL  slack        setup/func/slow: -5.8124 ns, in_keep[7] to
                      u_ingress.port_bytes[6]; 722 of 17665 endpoints miss

The views' minimum period of the partition's clock came down from 7.95 ns
to 6.27 ns, and the partition's clock pin no longer fails. Setup at the top
got worse: the ingress port's byte count, computed from ``in_keep`` before
its register, was placed about a millimetre east of the ingress pins, so
the path runs the length of the channel twice. Registering the port's
inputs before the count is the RTL change that this report calls for. The
top's scan chains still fork at the scan_in ports, although stitching now
moves a port's loads behind its buffer; the cause is not found yet. Clock
trunk wiring off Metal4 and Metal5 rose to 24 pieces (94.42 um), and two
shapes remain on reserved tracks.

The whole run of t6 went on after the excerpt above:

.. code-block:: text

   PASS  drc          (the top, the partitions' GDS merged in)
   FAIL  ir           fail drop/VSS: 3.6553 % (at most 1.5), 43.9 mV at
                      u_egress.word_data[7][15] (3093.18, 1572.18)
   FAIL  gatesim      12 of 24 items passed: every run on the synthesized
                      netlist stops at lzjh_binding.sv:128,
                      binding_count_range, in u_partition1
   FAIL  rtl          4830 of 7728 registers' next states differ from the RTL

   PASS  mutants      5 of 5 items passed
   SIGNOFF FAIL langholm_cmp (not signed off): 22 passed; failed: gatesim, rtl,
   structure, antenna, ir, slack, levels; open: goals

The gate-level and register failures concern the top's synthesized
netlist; the routed netlist is proved equal to the RTL by ``equiv``. Their
cause was not found in this pass.
