Release 1.2 and the top's clock trunks
======================================

Release 1.2: run t32 signed off
-------------------------------

A clean clone of commit 9f7a30e (run t32's layout, in the record "Run t32:
egress pins clear of the keep-out, router count and the top's proof") was
built and signed off by ``make signoff
SIGNOFF_FLAGS='--record -j 6'`` in 74 minutes. Both routed DEFs were equal by
checksum to those of runs p16 and t32, so the partition's sign-off is run
p17 on p16's layout. Both levels have SIGNOFF PASS. On 6 cores the top's
rule checks took 1670 s and the machine's used memory peaked at 27.6 GB
(sampled every 30 s), where the run on 15 cores had been ended by the
out-of-memory killer.

.. code-block:: text

   lzjh_partition, run p17
   PASS  slack        42 of 42 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 324 s
   PASS  drc          3 of 3 items passed, 910 s
   SIGNOFF PASS lzjh_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   langholm_cmp, run t32
   PASS  slack        48 of 48 items passed, 202 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  lvs          12 of 12 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 834 s
           note: not a full proof: 714 of 28700 compare points rest on 20000 random cycles
   PASS  mutants      5 of 5 items passed, 1449 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=175.8 setup_slack_ns=0.23478 hold_slack_ns=0.089995
   SIGNOFF PASS langholm_cmp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The project's own checks gave the figures of run t32 again: scan 4 of 4 and
8 of 8 chains, reset at both levels, flat setup +0.335 ns and hold
+0.045 ns, flat skew 0.443 ns and 0.144 ns, padding and reserved tracks 0,
and the two open items, 40 trunk pieces at the top and utilization of
71.7% and 69.9%. Commit 9f7a30e is tagged ``v1.2``.

Why the top's trunks jogged
---------------------------

Every one of the 19 nets that the trunk check printed on t32 had the clock
tree's non-default rule, and so did all 371 of the top's trunk nets. The
partition has the rule on 18 nets and no trunk piece. The rule doubles the
spacing (0.56 um on Metal4 against 0.21 um), so a trunk can drop from Metal4
onto a buffer's pin only where the track above the pin and both its
neighbours are free over the pin. The tree builder gives the rule to the
upper half of a tree's levels by default, and to every level where blocks
with clock-tree paths in their timing views cover over a quarter of the
core, as the partitions do at the top. Near the 12 jogs read in the
layout, the Metal4 tracks within 3 um of the pin were a strap's gap, reserved
lines and signal wires one track apart, which the wide spacing shuts out.

Trial t33a took t32's placement and built the tree with the rule on the root
net alone (``-apply_ndr root_only``). The trunk pieces fell from 40 to 6,
but the main route stopped after five rounds with 90 violations, since the
count no longer fell, and the repair rounds left 54. The router named the
input counter as the block with the most wires over it, and the largest
group, 10 violations, lay at (2305.90, 1043.87) to (2323.50, 1050.94).
That place is the 28.8 um gap between the input counter and the descriptor
table, over the 20 um channel between them and ``u_partition3``. The global
route had its tightest area there on t32 as well (123% of what detailed
routing can fill). The channel held 532 cells (99 flip-flops), whose wires could leave only
through that gap or over the SRAMs on Metal5 and TopMetal1. Of the 6 pieces
left, three belonged to one trunk in that channel,
one was the 5.4 um Metal3 net from the clock divider's output buffer to the
clock mux, which the flow had not restricted to Metal4 and Metal5 (its
trunk search did not follow the mux's other input back to the divider),
one lay at a partition clock-chain buffer beside a Metal4 strap, and one
was a 1.7 um dip away from any pin.

Run t33
-------

Commit 9ea4100 makes four changes: the top's tree keeps the rule on the root
net alone, the channel and the gap hold no cells (placement blockages), the
trunk search follows the clock mux's other input back through the divider's
buffers, and trunk buffers move off the Metal4 straps at the top as in the
partition. The partition's layout is unchanged (p16, by checksum).

==================================  ===============  ===================
figure                              run t32          run t33
==================================  ===============  ===================
trunk pieces off Metal4 and Metal5  40 (149.62 um)   0
trunk nets                          371              285
clock buffers built by the tree     2077             1494
tightest global-route area          123%             113% (west channel)
main detailed route                 802 s            42 s
router violations, finished layout  0                0
routed setup / hold, flow (ns)      +0.211 / +0.105  +0.106 / +0.103
flat setup / hold (ns)              +0.335 / +0.045  +0.159 / +0.109
flat skew, slow / fast (ns)         0.443 / 0.144    0.425 / 0.138
flat insertion delay, slow (ns)     3.275            3.539
top utilization, routed             69.9%            71.0%
==================================  ===============  ===================

.. code-block:: text

   langholm_cmp, run t33 (make check-layout-rules)
   clock nets 1520, trunks 285, divided-clock nets 2
   trunk nets routed 285 of 285
   longest segment off Metal4 and Metal5: 1.72 um on Metal3 (clknet_17_63__f_core_clk)
   pin-access stubs 1796, longest 2.51 um (allowed 3.00 um)
   trunk wiring off Metal4 and Metal5 beyond pin access: 0 pieces, 0.00 um
   PASS langholm_cmp

Scan (8 of 8 chains), reset, padding, reserved tracks, the floorplan check
and the flow's equivalence proof at both levels pass on t33. The trunk row
leaves signoff/pending. Top utilization rose by 1.1 points and stays open;
the cells from the channel went elsewhere in the top region, and the figure
has moved between 69.6% and 71.5% over runs t23 to t33.

Release 1.3: run t33 signed off
-------------------------------

A clean clone of commit 9ea4100 was built and signed off by ``make signoff
SIGNOFF_FLAGS='--record -j 6'`` in 50 minutes; the command exited 0. Its
routed DEFs are equal by checksum to run t33's, which was built in a working
copy with the same settings, and to p16's, so the partition's sign-off is
run p18 on p16's layout. Both levels have SIGNOFF PASS, and every project
check passes except utilization at both levels. Commit 9ea4100 is tagged
``v1.3``. The top's used memory peaked at 24.5 GB. A clean clone run through
``.ci/run`` with an empty home folder passed in 998 s, beside the sign-off's
flow and partition steps, and rebuilt the same two DEFs.

.. code-block:: text

   lzjh_partition, run p18
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lzjh_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   langholm_cmp, run t33
   PASS  slack        48 of 48 items passed, 133 s
   PASS  clocks       13 of 13 items passed, 287 s
   PASS  ir           2 of 2 items passed, 605 s
   PASS  lvs          12 of 12 items passed, 641 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 682 s
           note: not a full proof: 595 of 28700 compare points rest on 20000 random cycles
   PASS  mutants      5 of 5 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1559 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=176.92 setup_slack_ns=0.020749 hold_slack_ns=0.074441
   SIGNOFF PASS langholm_cmp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

   setup/func/slow_1p08V_125C  0.020749 ns (at least 0), u_scheduler.outgoing_channel[28]$_DFFE_PP0P_/Q
                               to u_scheduler.u_descriptor.u_macro/A_MEN
   drop/VDD  0.31608 % (at most 1.5), 3.79 mV
   drop/VSS  0.25533 % (at most 1.5), 3.06 mV

The top's setup slack at sign-off fell from +0.235 ns (t32) to +0.021 ns.
The worst path ends at the descriptor table's memory enable, whose cells
can no longer stand in the channel below it. The flow's own routed report
read +0.106 ns, and flat timing +0.159 ns.

Antenna rules read strictly
---------------------------

The top's router does not repair the nets that cross a partition's edge
against the gates inside it, and the kit's antenna deck counts a diode that
only a higher metal joins. ``make antenna-strict`` runs
a copy of the kit's deck on the top's merged GDS in which a layer's ratio is
zeroed only where the diode is already joined on that layer
(``scripts/antenna_strict.py``). ``make antenna-strict-bad`` removes the
703 diodes that the top places itself (the partitions' and the SRAMs' stay)
and must fail. It joined the own checks of ``make signoff`` after release
1.3 and was run on release 1.3's build after its sign-off. The same reading
had been tried once by hand on t32's GDS. The first run of the target
failed because KLayout wrote its report relative to the GDS's folder, could
not, and still ended with 0. The script now passes absolute paths and takes
a missing report or any error line in the log as a failure.

==========================================  ======================================
layout                                      items (4 threads, about 17 minutes,
                                            5.5 GB)
==========================================  ======================================
t32, by hand                                0
t33, ``make antenna-strict``                0 (31 rules)
t33 without the top's diodes, ``-bad``      160 (Ant.b on Metal3 to TopMetal2)
==========================================  ======================================

What was not done
-----------------

- Utilization at both levels stays open.
- t33a's route was not repaired: it was a trial on t32's placement.
