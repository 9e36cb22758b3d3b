Runs t30 and t31: the top's clock tree balanced on the partitions
=================================================================

The release layout (run t28) missed the flat clock skew limit at the slow
corner: 0.802 ns over 20737 sinks against 0.7 ns. This record gives the
cause, the two runs that followed and the one that was kept (commit
e702117). Figures are from the flat clock and timing checks (``make
flat-clock flat-timing``), the flow's routed report (``make check-slack``),
the layout rule checks and ``signoff run --only slack,clocks,electrical``
(with ``routing`` for t31) on each layout.

Cause
-----

The flat clock report of run t28 gives the mean arrival of each group of
sinks (slow corner, midway between early and late):

.. code-block:: text

   group                           sinks earliest   latest   spread     mean
   top latches                        25    3.375    3.558    0.183    3.427
   top ungated flops                8888    3.147    3.436    0.289    3.249
   u_partition0 gated flops         1716    2.756    3.117    0.361    2.910
   u_partition0 ungated flops       1233    2.850    2.960    0.110    2.898
   u_partition0 clock input            1    0.933    0.933    0.000    0.933

Every partition's registers ran 0.34 ns before the top's on average (0.14
ns at the fast corner), and the three latest sinks were scan lockup latches
behind the leaf buffers that commit c832432 gave to far sinks. Read by the
partition's slow view, the partition pin arrived at 0.98 ns (late), and the
view's max_clock_tree_path is 2.31 ns: 0.98 + 2.31 = 3.29 ns, the top
registers' late mean within 0.13 ns, against 3.08 ns for the middle of the
view's shortest (1.89 ns) and longest (2.31 ns) internal latency. The tree
builder had balanced each partition's pin on its latest register, not on
its registers' mean.

Run t30: the partitions' clock entry
------------------------------------

After the tree is built, a chain of sg13g2_buf_8 goes ahead of each
partition's core_clk pin, placed where the pin's leaf buffer stands, until
the pin's late arrival plus the middle of the view's internal latency is
within half a buffer's delay of the top registers' late mean
(flow/scripts/partition_clock_balance.tcl, from the top's own post-tree
hook). The flow's session gave:

.. code-block:: text

   partition clock balance: top registers' mean arrival 3.607 ns over 9052 sinks, partition's
     internal latency 1.891 to 2.312 ns
   partition clock balance: u_partition0 pin 1.148 -> 1.549 ns with 4 buffers, -0.043 ns short of the mean
   partition clock balance: u_partition1 pin 1.119 -> 1.515 ns with 4 buffers, -0.010 ns short of the mean
   partition clock balance: u_partition2 pin 1.130 -> 1.531 ns with 4 buffers, -0.025 ns short of the mean
   partition clock balance: u_partition3 pin 1.120 -> 1.516 ns with 4 buffers, -0.010 ns short of the mean

Flat skew fell to 0.416 ns slow and 0.192 ns fast, and flat setup and hold
passed (+0.210 / +0.061 ns). Sign-off's slack passed with hold +0.0013 ns at
the fast corner, on a scan path into a register behind one of the far-sink
buffers:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.001273 ns, u_egress.word_data[430]$_DFFE_PP_/Q to
     u_egress.word_data[409]$_DFFE_PP_/SCD

The flow read the same path at +0.0997 ns on its own fast-corner
parasitics: the capture clock arrived at 1.598 ns there and at 1.907 ns in
sign-off's reading, 0.117 ns more than the launch clock's difference. The
far-sink buffer and its long net make the capture late, and the flow's
extraction reads that net lighter than sign-off's.

Run t31: far sinks moved to a nearer leaf buffer
------------------------------------------------

A register clock pin over 100 um from its leaf buffer now moves to the
nearest leaf buffer of the same clock root within 60 um that drives fewer
than 8 (the library's fanout limit); only the sinks left get a leaf buffer
of their own. On t31's tree 19 sinks moved, 8 groups kept a buffer, among
them the clock mux input and a tree buffer that a leaf buffer drives:

.. code-block:: text

   far clock sink u_egress.word_data\[409\]$_DFFE_PP_/CLK: from clknet_leaf_557_core_clk to
     clknet_leaf_563_core_clk, 22.4 um away
   far clock sink scan_lockup_44/GATE_N: from clknet_leaf_800_core_clk to clknet_leaf_814_core_clk, 9.1 um away
   far clock sinks: 19 moved to a nearer leaf buffer, 8 leaf buffers of their own

.. code-block:: text

   core_clk: 20737 sinks, arrival 3.120 to 3.523 ns, skew 0.403 ns        (slow)
   group                           sinks earliest   latest   spread     mean
   top latches                        25    3.355    3.416    0.060    3.401
   top ungated flops                8888    3.120    3.416    0.296    3.233
   u_partition0 gated flops         1716    3.139    3.500    0.361    3.293
   u_partition0 ungated flops       1233    3.233    3.342    0.110    3.280
   u_partition0 clock input            1    1.313    1.313    0.000    1.313
   core_clk: 20737 sinks, arrival 1.369 to 1.537 ns, skew 0.168 ns        (fast)

The latest sinks are now the 64 registers under slot 0's trie clock gate in
each partition, whose own spread is 0.361 ns; that gate's branch is the
partition's, and the partition was not changed.

============================  ==============  ==============  ==============
item                          t28 (release)   t30             t31
============================  ==============  ==============  ==============
flat skew, slow / fast        0.802 / 0.321   0.416 / 0.192   0.403 / 0.168
flat insertion, slow          3.558 ns        3.562 ns        3.523 ns
flat setup / hold             +0.289 / +0.057 +0.210 / +0.061 +0.265 / +0.068
sign-off setup / hold         +0.108 / +0.024 +0.057 / +0.001 +0.112 / +0.046
flow's routed setup / hold    +0.163 / +0.070 +0.092 / +0.061 +0.164 / +0.067
trunk pieces, top             27 (96.01 um)   not run         17 (59.83 um)
utilization, top region       71.5%           not run         70.5%
router report, top            83              83              95 (see below)
============================  ==============  ==============  ==============

The partition was rebuilt in both runs with its routed DEF and netlist equal
to those of run p15 (same checksums).

Run t31's main detailed route took 25 minutes, against about 5 for t30, and
its report lists 95 violations: the 83 at the egress pins beside the cipher
keep-out that every run since t18 has, and 12 spacing faults and shorts on
Metal5 and TopMetal1 above u_partition3 (nets of u_byte_counters). The
repair rounds' routing after it ends with "83 violations are left", and
sign-off's routing check, which reads the GDS, passes (6 of 6). The report
file is not written again after those rounds, so the flow's count reads 95;
the pending row says so.

Damaged input
-------------

The balance script stops when the partition's view lacks the latency it
reads: with max_clock_tree_path taken out of a copy of the slow view, it
ended with "no max_clock_tree_path of core_clk" and exit 1.
