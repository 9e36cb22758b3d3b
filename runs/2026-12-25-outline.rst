Outline for 62% routed utilization and release 1.4
==================================================

Growth after placement
----------------------

The outline of RTL freeze (S = 3144.96 um) was sized for 62% at placement.
On release 1.3 the routed levels read 71.7% (partition) and 71.0% (top
region). ``make area-breakdown`` on release 1.3's build, which now also
counts each hold buffer by the class of the timing endpoints it delays,
gave the growth from placement to the finished layout:

.. code-block:: text

   lzjh_partition, place -> final (release 1.3, run p18)
   standard cells in place.odb         32690       452936    33.48       65.13%
   standard cells in final.odb         39457       541967    40.07       71.71%
   hold buffers                         3946        48760        4           38        48722     3.60
   timing buffers                       2552        22190      726         5646        16544     1.22
   clock tree                            783        13926        0            0        13926     1.03
   SRAM inputs                          2701        34599     2.56
   mixed                                1086        12581     0.93
   functional paths                       78          963     0.07

   langholm_cmp, place -> final (release 1.3, run t33)
   standard cells in place.odb         54155       975104    48.58       62.79%
   standard cells in final.odb         67575      1138937    56.74       70.95%
   hold buffers                         5498        64633       84         1178        63455     3.16
   SRAM inputs                          2267        30988     1.54
   functional paths                     2053        22078     1.10
   scan shift paths                      326         3101     0.15

The partition's hold buffers delay SRAM inputs above all. The SRAMs' hold
window at the fast corner is 0.29 to 0.37 ns (the kit's timing view) against
registers on the same clock. The repair reads those paths about 0.28 ns worse
than sign-off, and sign-off reads every SRAM input above 0.10 ns; the
partition's worst hold at sign-off is a scan path (+0.023 ns). A hold margin
of 0 ns in place of 0.1 ns (trial on the first resized partition) left the
hold buffers at 46,538 um2 against 45,821 um2, so the margin is not what
they cost. Only an earlier SRAM clock would remove the window, and the
paths that write the SRAMs are the partition's worst at sign-off (+0.217 ns,
``write_pointer`` to the trie's ``A_ADDR``), so no class was removed, and the
outline was sized from the routed areas.

Sizing
------

With q on 1.68 um steps and S on 13.44 um steps, S moves in 40.32 um steps.
The first resizing took S = 3386.88 um (q = 1112.16, p = 1413.12).

============================  ============  ============  ============
figure                        t33 / p18     t34 / p19     t35n / p20
============================  ============  ============  ============
S                             3144.96       3386.88       3427.2
p x q                         1311.36 x     1413.12 x     1434.24 x
                              1031.52       1112.16       1125.6
partition placed              65.1%         55.8%         54.4%
partition routed              71.7%         63.2%         60.8%
top region placed             62.8%         54.3%         53.8%
top region routed             71.0%         61.8%         61.2%
============================  ============  ============  ============

At 3386.88 um the partition grew by 7.4 points from placement where it had
grown by 6.6: timing repair rebuilt logic on the longer lane-to-SRAM wires
(42,303 um2 rebuilt against none). The top region met 62% there, but the
top's routed layout had 12 router violations, VDD to VSS shorts on
TopMetal1 in the channels, where the top's straps at a pitch of 167.04 um
drifted across the partitions' stubs. The second sizing took S = 3427.2 um
(q = 1125.6, p = 1434.24), the largest partition under the locked ceiling
of 1,616,000 um2.

Changes that the new outline needed
-----------------------------------

Grid (review R1). At both outlines no Metal5 pitch of 40 to 80 um divides the
distance between the west column's channels (677 and 685 x 1.68 um). The
Metal5 straps now run at 58.8 um from the lower channel's pair, and the upper
channel gets a pair of its own, clear of the regular straps by six tracks of
four. The top's TopMetal1 straps keep the partition's pitch of 160.32 um;
their pair spacing moves in 1.68 um steps from 80.16 um until every strap
clears the partitions' east and west edges by 10 um and the partitions'
straps and stubs by 2 um (58.32 um at 3427.2 um). At 3386.88 um a strap across
a partition's edge had got no vias at 76 places.

Rows and supply shapes. Each of these stopped the flow's connectivity check:

- a 4.8 um row piece between the partition's north SRAMs, where hold buffers
  were placed with no supply, since no Metal4 strap fell into the 9.6 um gap;
- a one-row band between the top's north SRAMs and the keep-out, now
  covered by the SRAMs' halo, since S/2 is no multiple of the row height;
- via-stack pads left behind when a supply piece is moved off a reserved
  line, and rows under the gap between the descriptor table and the input
  counter.

Pins and wires. The placement step places unfixed partition pins a second
time, and at 1125.6 um it could not fit a 64-pin group into the region. The
partition's pins are now fixed where its footprint places them. At the top,
the 200 um of the lowest channel held only 149 of the 168 ingress delay cells
and strong buffers; the others were legalized next to the registers, 1.5 mm
away, and ``in_data[3]`` missed by 0.675 ns (trial t35c). The ingress end of
the channel is now 300 um long.

SRAMs (review R3). The top's SRAMs are placed from ``u_partition3``'s west
edge, so their distance to the scheduler and counters stays as on t33. With
the input counter west of the descriptor table, the table's paths from the
scheduler in the south block missed by 0.196 ns (read side -0.045 ns) while
the counters kept 0.6 ns (trial t35d). The descriptor table is now the west
SRAM of its row, and its address and enable pins moved 440 um nearer the
scheduler. The descriptor table's worst path at sign-off:

============================  ============================================
run                           worst setup path into the descriptor table
============================  ============================================
t33 (release 1.3)             +0.021 ns, ``u_scheduler.outgoing_channel[28]``
                              to ``A_MEN``, the top's worst path
t35d (counter west)           -0.196 ns, ``outgoing_channel[0]`` to ``A_MEN``
                              (flow's routed reading)
t35n (the release's layout)   +0.255 ns write side and +0.381 ns read side
                              (flow's routed reading); sign-off's five worst
                              paths, from +0.146 ns, are the scheduler's own
============================  ============================================

Clock and last paths. The far-sink step hangs a far register on a buffer of
its own below its leaf, 0.21 ns later than the leaf's other sinks, and such a
register launched the worst path on trial t35f. ``scan_in[0]`` runs 2.5 mm to ``u_partition0`` and
missed by 0.195 ns at sign-off on the thin layers (t35g); the scan inputs now
run on TopMetal1 and Metal5. The last misses were scheduler paths
(``successor_channel`` to ``shadow_encoder``, about 50 cells) whose capture
clock came 0.6 ns before their launch. The last routed rounds could not close
them at -0.034 to -0.042 ns, with rounds that go on past the point where area
stops paying, late data read 6% slower, or the extra rounds. The skew bound
of the top's tree decided it:

============================  =======================
tree's skew bound             top sign-off setup
============================  =======================
0.45 ns                       -0.094 ns
0.3 ns (release 1.3)          -0.036 ns
0.2 ns and 0.15 ns            +0.045 ns (same layout)
0.1 ns                        -0.122 ns
============================  =======================

Trials that did not help: a buffer list without the drive-1 and drive-2
buffers (-0.282 ns), a setup margin of 0.3 ns at the clock-tree repair
(-0.088 ns), and the tree builder's repair of clock nets (-0.042 ns). The
bound of 0.2 ns is kept.

The first clean build of that state (trial t35k) failed the flat skew check,
0.799 ns against 0.7, which the trials had not run: the far-sink step had
moved the clock divider's hold register, the reset register and a lockup
latch to a leaf 2.6 to 37.5 um away whose clock came 0.6 ns early. A far sink
now moves only to a leaf whose clock arrives within 0.1 ns of its own leaf's
(trial t35l: flat skew 0.566 ns, top sign-off setup +0.009 ns). Its whole
sign-off then failed ``electrical``: the far-sink buffer hung from a leaf's
driver gave that driver nine loads against the fanout limit of 8. With a
fallback to the leaf net for a full driver, the top missed setup by
0.059 ns (trial t35m); with the far-sink buffers on the leaf net, as on
release 1.3, and the arrival bound, the top's sign-off setup read +0.146 ns
and hold +0.072 ns (trial t35n, ``--only slack,electrical``). That is the
layout of the release.

A change of a script sourced three levels deep (the far-sink step) had not
redone the clock-tree stage, because the layout stages tracked scripts to
two levels. They now track three.

Floorplan check (review R2)
---------------------------

The check's placed window now centres on 62% less the growth measured on
the routed levels (6.4 points on p20, 7.4 on t35n), within four points.
``make check-floorplan-bad`` scales the placed outline by 1.25 and 0.9 and
requires a failure for utilization at both levels.

Release 1.4
-----------

A clean clone of commit 39c880e was built with ``make signoff
SIGNOFF_FLAGS='--record -j 6'``. The partition's whole sign-off passed with
28 checks (run p21, layout equal to p20 by checksum), but the top's failed
``electrical`` on one clock buffer with nine loads, which led to trials t35m
and t35n above. The clone was brought to commit 5685748, the top rebuilt
(layout equal to t35n by checksum), and the top's record renewed with
``--record --only bench,size,placement,routing,power,slack,exceptions``
(committed as a68b5b1). ``signoff run --release`` then passed at both levels:

.. code-block:: text

   lzjh_partition, run p22 (--release)
   PASS  slack        42 of 42 items passed, 60 s
   PASS  drc          3 of 3 items passed, 293 s
   PASS  ir           2 of 2 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 332 s
   SIGNOFF PASS lzjh_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   langholm_cmp, run t36 (--release)
   PASS  electrical   19 of 19 items passed, 359 s
   PASS  slack        48 of 48 items passed, 362 s
   PASS  lvs          12 of 12 items passed, 800 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 845 s
   PASS  rtl          7 of 7 items passed, 987 s
           note: not a full proof: 651 of 28700 compare points rest on 20000 random cycles
   PASS  mutants      5 of 5 items passed, 1058 s
   figures: power_mw=178.57 setup_slack_ns=0.14609 hold_slack_ns=0.071647
   SIGNOFF PASS langholm_cmp: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone away from the locked targets; CI
compares it. The project's own checks, run on the same build, all passed:
layout rules (trunk pieces, padding and reserved tracks 0 at both levels),
scan shift (4 of 4 and 8 of 8 chains), reset (both levels), flat timing and
clocks, utilization and ``make antenna-strict`` (0 items over 31 rules).

==============================  ====================  ====================
figure                          release 1.3           release 1.4
                                (p18, t33)            (p22, t36)
==============================  ====================  ====================
outline S; p x q                3144.96;              3427.2;
                                1311.36 x 1031.52     1434.24 x 1125.6
utilization placed              65.1% / 62.8%         54.4% / 53.8%
(partition / top region)
utilization routed              71.7% / 71.0%         60.8% / 61.2%
growth, hold buffers            3.60 / 3.16 points    2.86 / 2.51 points
growth, timing buffers          1.22 / 2.23 points    1.34 / 2.27 points
growth, rebuilt logic           0.00 / 1.43 points    0.67 / 0.94 points
growth, clock tree              1.03 / 1.19 points    0.96 / 1.08 points
growth, total                   6.58 / 8.16 points    6.38 / 7.43 points
sign-off setup                  +0.217 / +0.021 ns    +0.348 / +0.146 ns
sign-off hold                   +0.023 / +0.074 ns    +0.090 / +0.072 ns
flat setup / hold               +0.159 / +0.109 ns    +0.294 / +0.104 ns
flat skew, slow / fast          0.425 / 0.138 ns      0.349 / 0.157 ns
flat insertion, slow / fast     3.539 / 1.521 ns      3.048 / 1.359 ns
IR drop, partition              0.16%                 0.11% (1.36 mV)
IR drop, top (VDD / VSS)        0.32% / 0.26%         0.28% / 0.25%
power, top                      176.9 mW              178.6 mW
trunk pieces, padding,          0, 0, 0               0, 0, 0
reserved (both levels)
router violations (flow)        0 / 0                 0 / 0
==============================  ====================  ====================

Not done or not closed
----------------------

- Top mutants 14 (counter ``read_ready``) and 90 (match-extension write
  urgency) and partition mutant 101 survive. Each changes only when an
  answer or a write comes, and the specification states no bound that a
  test could hold it to. The figures pass (90% and 95% at both levels).
- The top's ``rtl`` check rests 651 of 28700 compare points on random
  cycles (595 on release 1.3).
- The top's last paths (``successor_channel`` to ``shadow_encoder``) varied
  from -0.122 to +0.146 ns over the trials with no change to their logic,
  so the top's setup margin depends on the clock tree's luck there.
- The top still counts each partition at a hand-set 24.48 mW.
