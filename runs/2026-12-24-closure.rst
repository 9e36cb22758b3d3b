Partition trunks, top input hold and the partition's bench
==========================================================

Runs p11 to t27 rebuilt both levels from commit bed49e6 (the rebuild
reproduced run t23's routed figures, +0.291 ns setup and +0.052 ns hold at
the top) and worked on the open clock-trunk and utilization items, the hold
margin at the top's ingress inputs, the flow's own equivalence proof of the
top and the partition's mutants as a release run counts them.

Partition clock pin and trunk buffers
-------------------------------------

The partition's one trunk piece beyond pin access was the Metal2 and
Metal3 jog from its Metal3 ``core_clk`` pin to the Metal4 trunk (3.66 um,
run p9). The pin is now on Metal5, on the nearest track that is neither
reserved nor in the gap that a Metal5 strap fills. After the tree, every
buffer or inverter on a trunk whose signal pins lie under a Metal4 strap or
on the reserved tracks beside it moves sideways by whole sites (220 of 783
buffers on run p12, 23 left where no shift of up to eight sites clears both
pins).

.. code-block:: text

   lzjh_partition, run p13 (make check-layout-rules)
   pin-access stubs 1029, longest 2.62 um (allowed 3.00 um)
   trunk wiring off Metal4 and Metal5 beyond pin access: 0 pieces, 0.00 um
   PASS lzjh_partition

Routed setup went from +0.048 to +0.228 ns and hold from +0.083 to
+0.079 ns; the routed partition grew from 70.1% to 71.7%.

Top trunks
----------

The top's pieces are Metal2 and Metal3 jogs of 3 to 7 um to clock buffers'
pins, short hops over TopMetal1 where the router left the trunk's layers
(the router warns of these nets itself: ``DRT-9860 ... miss the layers``),
and the 7 um net from the clock divider's output cell to the clock mux. On
the rebuild of run t23, 8 of the 14 pieces below Metal4 began within
1.4 um of a Metal4 strap's centre; most of the rest lay among parallel
trunks of neighbouring leaf buffers. The router also places 36% of the top's wire off the tracks
(``DRT-9921``), against none in the partition.

==================================================  =====================
attempt                                             trunk pieces at top
==================================================  =====================
trunks kept to Metal4 and Metal5 (t23)              17 (66.12 um)
trunks routed first (``-first_nets``), a1           22 (69.82 um)
trunks routed first, t24                            399 router violations
                                                    after six rounds;
                                                    stopped
trunk buffers moved off the Metal4 straps, t25      18 (80.81 um)
as t23, on the new partition, t26 and t27           22 and 27
==================================================  =====================

Routing the trunks first also left the partition with a piece elsewhere
(3.83 um) and cost a top route its convergence, so it was dropped. The
buffer moves stay at the partition only. The count moves between 17 and 27
with each new placement, so the item stands open with three attempts.

Ingress input hold
------------------

The ingress pin registers are among the last leaves of the top's tree
(3.34 ns at the slow corner, the tree's largest arrival), so an input's hold
at the fast corner rested on the port budget: +0.018 ns at ``in_data[20]``
in shift mode at sign-off (run t23), and on run t26 flat timing failed.

.. code-block:: text

   FAIL timing.flat.hold: wns -0.041 ns, tns -0.186 ns at the fast corner, 10 failing
        endpoints, 0 of them across a partition boundary
   Startpoint: in_data[8] (input port clocked by core_clk)
   Endpoint: u_ingress.u_port.pin_data[8]$_DFF_P_
      1.345 v ingress_wire_70/X (sg13g2_buf_8)
      1.398 v u_ingress.u_port.pin_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     -0.041   slack (VIOLATED)

Each ``in_*`` port now drives a ``sg13g2_dlygate4sd3_1`` beside the pin
ahead of its strong buffer (commit 848dd54); these paths had about 5 ns of
setup to spare. On run t27 flat hold is +0.076 ns and the flow's routed
hold +0.074 ns.

Utilization
-----------

A third attempt lowered the repairs' margins: a hold margin of 0.05 ns at
both levels and, at the top, a 5% timing aim with a 0.1 ns setup margin
(run a1). The partition ended at 70.8% with more hold buffers than before
(3109, 2.86 points), the top at 69.9% with a routed setup miss of
-0.030 ns, so neither setting was kept.

.. code-block:: text

   make area-breakdown, run a1        partition         top region
   placed                             65.13%            62.70%
   routed                             70.83%            69.86%
   hold buffers                       +2.86             +2.31
   timing buffers                     +1.20             +1.92
   logic rebuilt by timing repair     -0.00             +2.26
   clock tree                         +1.04             +1.21

The placed figures already exceed 62% because the outline was sized at RTL
freeze, before the shadow, the ingress skid buffer and the egress fix. At
the top, registers with scan take 57% of the synthesized area (3480 in the
egress unit and 2423 in the ingress unit). Synthesis for area saves about
0.4% by the synthesis tool's own account, so the item stands open.

Equivalence of the routed top
-----------------------------

The flow's own proof of the top ended inconclusive at its 2400 s wall. Its
reference leaves the ingress port buffer's read past its seventh entry open
(x), a read that happens only with the read pointer at 7, which it never
holds. The top's proof now takes any value of such an x (the partition's
keeps the stricter reading), with a 900 s wall. On a rebuild of run t23 it
passed in 30 s; a netlist with one register's input swapped failed it
(exit 1), and another ended undecided at the wall. On run t26 it ended
undecided at the wall (exit 2, 3368 registers unknown), so the item stays
open, and CI now spends 15 minutes on it in place of 40.

Mutants and the partition's bench
---------------------------------

An extra bench does not count at a release run, and the partition's
primary bench was the top bench, which reaches only 24 of the partition's
30 drawn mutants: survivors 12 (the partition's reset synchronizer
bypassed), 30 (a shadow credit not reset) and 90 (``egr_last`` moving while
``egr_valid`` is low) show only at the partition's ports. The partition's
own bench is now its primary bench, with a sustained traffic run: six
channels over both lanes through 36 rebinds, packets up to 1500 bytes,
every output byte checked against the bench's encoder, end states and
shadow unloads checked word by word, and credit stalls.

==============================  ==============  ==============
partition, primary bench alone  before          after
==============================  ==============  ==============
mutants, all                    24 of 30        26 of 30
mutants, control                18 of 20        19 of 20
lines, branches                 pass            100%, 98.6%
==============================  ==============  ==============

Survivors 1, 4 and 9 change no used value (``make mutant-proofs``), 5 acts
only with ``test_mode`` high, and 101 changes only when history writes win
over reads. 26 of 30 is exactly the bar. At the top, a new section of the
long-runs test kills mutant 20 (a history byte-mask bit stuck at 1); the
top reaches 27 of 30 and 19 of 20. For top survivors 14 (a counter read
that may finish a cycle sooner) and 15 (a command ready that the scheduler
never meets low) no output difference was found by reading the design,
which is not a proof; 90 changes only the write urgency's timing, and 9
shows only under a reset shorter than a cycle. None of these four has a
killing test.
