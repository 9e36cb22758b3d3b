Closure by class
================

This record covers the closure work after the first full pass (runs s1, t6
and t7): the constraints that the layout steps read, the partition's timing
and area, the ingress port, the top's floorplan around it, the scan chains,
the clock-skew definition, the mutants, throughput and the gate-level
failures of the top's synthesized netlist. Partition runs p5 to p9 and
trials c1 to c5 were made at the partition; top runs t8 to t12 at the top.

Constraints and the sign-off aim
--------------------------------

The layout steps had read the functional constraints with ``scan_en`` free
and a design-wide slew limit of 0.45 ns that sign-off does not apply. Both
are gone: the layout steps read the constraints that sign-off reads, in each
mode. The SRAMs' slow views are copied at build time with 0.45 ns at every
input pin, since their slew tables end at 0.48 ns (typical) and 0.38 ns
(fast) and the layout steps repair slew at the slow corner only.

The layout tool's sign-off aim, kept in the database, had taken 15% on late
data because the design has clock gates. On run s1 the flow's routed repair
read -1.42 ns where sign-off read +0.280 ns, so the repair spent area on
paths that met. The trials below were made on the partition with the RTL at
each trial's commit; slack is sign-off's (``--only slack,electrical``).

======  ================================================  ==========  =========  ==============
run     constraints and aim                               setup (ns)  hold (ns)  cell area um2
======  ================================================  ==========  =========  ==============
s1      flow-only slew limit, ``scan_en`` free, aim 1.15  +0.280      +0.005     544,148 (t7)
c1      slew limit for both, ``scan_en`` held, aim 1.15   -0.006 (1)
c2      data-path slew limit for both, aim 1.05           -0.364      +0.089     fails (2)
c3      no slew limit, aim 1.05                           +0.052      +0.096     493,266
c4      flow-only slew limit, aim 1.05                    +0.478      +0.121     516,834
c5      as c4, with the shadow change                     -0.787      +0.103     544,305
p5      as c3, with the shadow change                     +0.291      +0.040     517,024
======  ================================================  ==========  =========  ==============

(1) the flow's routed report, not sign-off's. (2) sign-off's electrical
check applies a ``-data_path`` limit to clock pins too: a clock gate's
output read 0.752 ns against 0.45.

With the same RTL, c3 and c4 differ by 0.43 ns of setup and 23,500 um2 of
cells; with the shadow change the order turned round (p5 against c5). The
slew limit is no reliable gain, so the constraints carry none; p5 is the
setting that stands.

Partition
---------

Run p5 left ``scan_en`` and ``test_mode`` without a buffer tree: both are
held by case analysis in both modes, and the repairs leave such nets with
all their loads. A repair that also takes held ports builds their trees.
Made after global placement it cost the SRAM loops of slot 0 0.5 ns (p6:
-0.206 ns, ``trie_rdata[54]`` to the trie SRAM's ``A_ADDR[3]``). The
technology LEF's via resistances in the routed repair and 0.2 ns of routed
setup margin changed nothing there (p7: -0.207 ns), and an aim of the tables
alone made it worse (p8: -0.304 ns). Made after the clock tree's timing
repair, the trees cost nothing (p9).

.. code-block:: text

   run p9 (commit e4e249f), signoff run --only slack,electrical
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=6.667 setup_slack_ns=0.085692 hold_slack_ns=0.075329

The flow's routed report now extracts with the technology's via resistances
and scales the capacitance to each corner, as sign-off does. It read
+0.048 ns on p9, against sign-off's +0.086 ns; it had read +0.094 ns where
sign-off read -0.206 ns on p6.

Ingress port and the lowest channel
-----------------------------------

Run t7 missed setup by 5.81 ns from the ``in_keep`` ports to the ingress
byte count, which placement had put a millimetre east of the pins. The port
now has two register stages with no logic ahead of them, ``in_ready`` from a
register, and a port buffer of seven beats, four of them the skid for the
four-cycle round trip (the interface manual, section Ingress stream). The
byte count is taken after both stages. Flush latency went from 29 to 31
cycles (at most 36).

The floorplan kept cells within 200 um of the west edge in the lowest
channel for the pin registers. Three runs showed that the channel cannot
hold them. The channel is 25.2 um high and holds about 70 horizontal tracks
at global routing, and the 84 port wires already run its length.

======  =============================================  ===================  ======================
run     ingress registers                              global route         tightest area
======  =============================================  ===================  ======================
t8      placed freely; cells up to 200 um in channel   4154 tracks over     (158, 1037), 138%
t9      placed freely; cells up to 600 um in channel   5695 tracks over     (389, 1051), 139%
t10     pin stage grouped in the channel's west 600 um 9903, GRT-0116       (346, 1051), 199%
t11     both stages grouped at the channel's mouth     2412, no edge short  (2275, 1570), 125%
======  =============================================  ===================  ======================

In t8 timing-driven placement pulled 69 of the 84 pin registers out of the
channel, and repair buffers took their place. In t10 the port wires and the
registers' outputs both ran along the channel's west part. With both stages
grouped in a region at the channel's mouth (t11 onwards), the port wires
run the channel's length to them, as on t6 and t7, and the wire has a full
cycle. The remaining overflow is of the adjusted capacity only: no edge is
short of tracks, as on the old CI runs of the top (about 1,450 tracks).

The port wires themselves still crossed the channel up to five times on run
t13b: repair had put their repeaters in the only places open to cells, the
channel's west end and its mouth, and ``in_channel[2]`` took 4.2 ns through
6 mm of wire (setup -1.154 ns). Before global routing, each port wire now
has its repeaters taken out and one ``sg13g2_buf_8`` beside its pin, and
later repairs leave it (83 wires, 453 repeaters removed, run t14). The
worst port path then met setup.

Scan chains at the top
----------------------

The top's chains forked at the ``scan_in`` ports on t6 and t7. The
stitching looked for a partition's scan input among the loads of the port's
net, but timing-driven placement had already put repair buffers between the
port and the partition, so the partition's input stayed on the port while
the top's flops were chained behind it. The stitching now follows the
port's net through buffers and inverters to the partition's pin, moves the
pin to the end of the top's part of the chain, and removes the repeaters
that are left without loads.

Gate-level bench and register comparison of the top
---------------------------------------------------

The gate-level bench on the synthesized top (``gatesim``, 12 of 24 on t6)
failed at 4.334 ns, the first clock edge, in
``u_partition1.u_binding.binding_count_range``. With a random start the
partitions' reset input can be low from time zero, so their reset
synchronizers see no falling edge before the first clock, and the assertion
samples the binding's counter before reset has acted. The RTL bench fails
the same way at seeds 6, 8, 9, 10, 12, 19, 21 and 24 of 1 to 24, and the
routed netlist at seeds 6, 13, 15 and 16; the seeds that sign-off draws
happened to pass there. The bench now holds its assertions until the first
clock edge in reset. The netlists were not at fault.

The register comparison (``rtl``, 4830 of 7728 registers different on t6)
paired the RTL reading's unpacked per-lane arrays of the egress, whose
element 0 it puts at the top, with the netlist's elements by name, so that
lane 0 was compared with lane 7. The egress arrays are now declared packed;
the new module is proved sequentially equal to the old one (register
correspondence over all 6960 registers of the miter), and a copy with one
lane index reversed is not.

Top setup
---------

With the ingress fixed, the top's misses moved to the egress's output
select (``queue_occupancy`` to ``out_data``, about 60 gates in one cycle)
and the scheduler's successor state. Three different attempts were made on
them, each judged on the routed top with the flow's report, which reads the
parasitics as sign-off does.

======  ==============================================  ==========  ==========  ==========
run     attempt                                         WNS (ns)    TNS (ns)    endpoints
======  ==============================================  ==========  ==========  ==========
t12     aim 5% on late data, 0.05 ns after the tree     -0.563      -133.6      1488
t14     aim 15%, 0.2 ns after the tree, port wires      -0.258      -18.3       707
t15     as t14, ECO rounds on sign-off's reading        -0.245      -17.6       661
t16     as t15, top synthesized at high effort, speed   -0.609      -49.9       880
======  ==============================================  ==========  ==========  ==========

.. code-block:: text

   run t17 (commit eed2c19), flow's routed report
   setup wns -0.245 ns tns -17.561 ns
   hold wns 0.076 ns tns 0.000 ns
   u_egress.out_data[31]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    9.95   10.20   -0.24 (VIOLATED)
   351 u_egress -> u_egress, 94 u_scheduler -> u_scheduler, 83 u_ingress -> u_scheduler

The egress path is logic, not wire: its gates average 0.1 ns and none
drives a long net. What limits it is the depth of the select in one
cycle, so the next fix is an RTL stage in the egress output select; it was
not made in this pass. The miss stands in the open items with these
attempts.

The shift-mode hold round after routing (t11) read shift mode alone, took
20 minutes and still left shift-mode hold at -0.056 ns in its own reading;
it is left out, and sign-off judges shift mode.

After the fix the gate-level shift simulation passes through every chain
(run t17): the top's eight chains hold 2594 to 2601 flops each, 1121 to
1125 of them at the top and the rest in two chains of one partition, with
84 lockup latches; the partition's four chains hold 735 to 738 flops.

Clock skew
----------

Skew is now measured between the clock pins of flip-flops, latches and
SRAMs over the whole hierarchy (the specification, section Clocks, resets
and modes). A clock gate is part of the tree, and so is the clock divider's
register, whose output clocks axil_clk's sinks and no data path and which
runs early so that they line up with core_clk's. On run t7 the old
definition gave 2.075 ns (a clock gate's input as a sink), the new one
0.901 ns with the divider's register and 0.276 ns without it.

.. code-block:: text

   run t17, make flat-clock
   PASS timing.flat.skew: core_clk at the slow corner: 0.493 ns over 20754 sinks
   PASS timing.flat.skew: core_clk at the fast corner: 0.224 ns over 20754 sinks
   PASS timing.flat.insertion: core_clk at the slow corner: largest arrival 3.627 ns
   PASS timing.flat.skew: axil_clk at the slow corner: 0.024 ns over 151 sinks

Layout rules and router violations
----------------------------------

======================================  ==============  ===================
check                                   before          after
======================================  ==============  ===================
padding, partition and top              0 and 0         0 and 0 (p9, t17)
reserved tracks, top                    2 shapes (t7)   0 (t18)
trunks, partition                       0 (s1)          1 piece, 3.66 um (p9)
trunks, top                             24, 94.42 um    22, 83.28 um (t17)
router violations, top                  85 (t7)         83 (t18)
======================================  ==============  ===================

The two shapes on reserved Metal5 lines were pins that the grid made where
its straps met the die's east edge; the supply pins are now on TopMetal1
alone. The reserved-track obstruction is now 0.2 um wide, the minimum
wire, so that a chip wire on a reserved line keeps the spacing from every
block wire (the nearest block metal is now 0.31 um from a line, against
0.26 um before).

The trunk pieces are jogs of 3 to 5.5 um on Metal2 and Metal3 from a clock
buffer's Metal1 pin to a free Metal4 track, beyond the allowance of 3 um for
pin access; the partition's one piece is where ``core_clk`` enters from its
Metal3 pin on the east edge. They stay open.

All 83 router violations of the top are Metal spacing between an egress pin
on the cipher keep-out's inner edge and the keep-out's own obstruction,
which the router treats as metal; the GDS holds no metal there, and
sign-off's routing and DRC checks read the GDS. The integration notes state
that the cipher engine keeps its metal the layers' spacing from the
boundary except at these pins.

Utilization
-----------

.. code-block:: text

   make area-breakdown (p9 and t17)   partition         top region
   placed                             64.86%            64.74%
   routed                             70.08%            72.27%
   hold buffers                       +1.71             +2.57
   timing buffers                     +1.39             +2.20
   logic rebuilt by timing repair     +0.07             +1.99
   clock tree                         +1.08             +1.21
   slew and capacitance buffers       +0.89             +0.40

The design-wide slew limit that the layout steps kept and sign-off does not
is gone, and the aim's 15% at the partition is down to 5%; the partition's
growth after placement fell from 7.55 to 5.23 points. The placed figures
are already above 62%: the outline was sized at RTL freeze, and the new
shadow (325 registers a partition), the ingress skid buffer and the egress
fix came after it. The miss stands open.

Mutants and throughput
----------------------

The partition's bench at its links caught survivors 12, 23, 29 and 91 of
run s1; survivors 1, 3 and 9 change no used value, which three induction
proofs show (``make mutant-proofs``, each with a planted fault that fails).
The new shadow's draw left a clear stuck off alive, which a clear followed
by an unload of zeros catches. The partition's sign-off reads 86.7% (26 of
30) and 95% (19 of 20) with that bench; the design's own bench alone gives
76.7%, which is the figure that a release run would bind. Survivor 4 (a
clock gate's test input) and 104 (the history write urgency, which makes
the mutant faster) have no test.

The lane accounting of the workload showed 92% of lane-cycles busy and most
of the rest lost while the port stood behind a lane waiting for its
context. The shadow now serves both SRAMs of a slot in one step, which cut
a turnaround from about 1030 to 573 cycles and raised the workload from 3886
to 4070 bytes per kcycle (incompressible 2651 to 3181, aligned 2624 to
3157). Deeper lane input buffers were measured in copies only (8 beats:
4140) and not taken.

Whole sign-off of both levels
-----------------------------

.. code-block:: text

   lzjh_partition, run p9, commit c26f27d (signoff run --record)
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           drop/VDD 0.152 %, drop/VSS 0.149 %
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lzjh_partition: 29 passed

   langholm_cmp, run t18, commit 61408c6 (signoff run --record)
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc, lvs, routing, antenna, mutants, coverage, bench, goals
   FAIL  equiv        fail macros: 8 of 1412 macro inputs differ from the synthesised
                      netlist: u_partition3/scan_in[0], u_partition3/scan_in[2], ...
   FAIL  ir           fail drop/VDD: 2.3293 % (at most 1.5), 28 mV at u_partition2
                      fail drop/VSS: 2.2751 % (at most 1.5), 27.3 mV at u_partition0
   FAIL  rtl          2485 of 8998 registers' next states are undecided; the same
                      8 macro inputs differ
   SIGNOFF FAIL langholm_cmp (not signed off): 25 passed; failed: equiv, rtl, ir,
   levels; open: slack

The gate-level bench on both netlists of the top now passes (24 of 24), and
so do electrical (the descriptor SRAM's pin slew) and the goals (throughput
4070). The equivalence misses follow from the scan fix: each partition's
``scan_in`` pin now hangs behind the top's part of its chain, and the check
compares these black-box scan inputs with ``scan_en`` held at 0. The flow's
own proof of the routed top ran out of its 2400 s with 3368 registers
unknown. The top's IR drop moved from the egress under the keep-out (VSS
3.66% on t6) to the partitions' area (2.33% and 2.28%); its cause was not
found in this pass. The ``levels`` failure is a pending row under which
nothing failed any more, since removed.
