Sign-off of the repaired layout (runs p25 and t43)
==================================================

Both whole sign-off runs read the build of t42 (the layout of commit a9884fc,
built again at 2e86960) from a checkout of 9ff48aa. Before them, ``make final
abstract views views-check`` found every stage's inputs unchanged and rebuilt
nothing; the views check passed at all three corners. Beside them ran
only simulations, the protocol models and two sign-off runs of the top's
function checks (``--only mutants``, then ``--only bench,mutants,coverage``
on the new bench), each in its own folder.

Partition (run p25)
-------------------

``signoff run signoff/lzjh_partition.toml --record -j 4``, 80 minutes:

.. code-block:: text

   PASS  bench        7 of 7 items passed, 458 s
   PASS  lvs          11 of 11 items passed, 965 s
   PASS  gatesim      8 of 8 items passed, 1736 s
   PASS  ir           2 of 2 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3158 s
   PASS  drc          3 of 3 items passed, 4814 s
   figures: ... power_mw=17.817 period_ns=6.667 setup_slack_ns=0.348 hold_slack_ns=0.089748 timed_endpoints=13910
   SIGNOFF PASS lzjh_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants 90% (27 of 30) and 95% (19 of 20) of the control mutants; lines
100% and branches 99.3%; IR drop 0.11% on VDD and VSS; DRC ran 862 rules
and LVS compared 197,496 instances. The figures that ``--record`` wrote
equal the committed ones. One of the extra rules' decks alone took 68 minutes.

Top (run t43)
-------------

``signoff run signoff/langholm_cmp.toml --record -j 2``, started once the
partition's run had ended, so that the top's ``lvs`` found p25's clean
``drc`` and ``lvs`` of the partition in the same build folder:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1373 s
   PASS  lvs          12 of 12 items passed, 2671 s
         note: black boxes, not checked inside: lzjh_partition (passed in .../lzjh_partition/report.json)
   PASS  electrical   19 of 19 items passed, 3137 s
   PASS  slack        48 of 48 items passed, 3147 s
   PASS  rtl          7 of 7 items passed
   PASS  bench        15 of 15 items passed, 7468 s
         note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           2 of 2 items passed, 7572 s
   PASS  gatesim      24 of 24 items passed, 8388 s
   PASS  mutants      5 of 5 items passed, 10793 s
         note: survivor 1 (all): rtl/cmp_egress.sv:240: u_egress.word_single[39] inverted ...

27 checks passed: lock, design, size, structure, placement, crossings,
grid, equiv, antenna, lvs, electrical, parasitics, slack, corners, routing,
macros, power, rtl, exceptions, constrained, clocks, sdc, coverage, bench,
ir, gatesim and mutants. IR drop reads 0.29% on VDD (3.47 mV). The peak
memory used on the machine was 23 GB. DRC had not ended
when this record was written: the front, back and wells decks had ended,
and the kit's largest deck had run for three hours (7 GB) after them. The
top's DRC is therefore not read on this layout.

The mutants check read the bench of 9ff48aa, on which mutant 1 survives
(86.7%); the section below covers the bench that catches it.

Egress word queue test (top mutant 1)
-------------------------------------

Top mutant 1 inverts the one-byte flag of the last entry of lane 4's egress
word queue on every write to another entry of that queue. It is seen only
when a packet's last word sits in that entry and an odd number of words is
written behind it before it is read. A probe simulation (a monitor bound
into the bench, not committed) counted such events per lane: the flow run
gave 0 on lanes 0, 4 and 5, all of them in the egress-queue section. A
second round of that section, 48 packets a lane with ``out_ready`` high in
15% of cycles, gives every lane such events, and the flow run then fails on
the mutant with 8 scoreboard errors (packet lengths one byte off on
channel 224), and passes with no mutant on. Rounds at 20%, 25% and 30%
caught it with 1 to 4 errors.

``signoff run --only bench,mutants,coverage`` on the new bench (commit
3ad93fc): bench 15 of 15, mutants 90% (27 of 30) and 95% (19 of 20),
lines 99.4% and branches 98.8%. The survivors are 9 and 15 (proved by
``make mutant-proofs`` to change no used value), 14 and 91. The bench noted
that its twelve runs took 45 s together, over the 40 s it asks for; the
flow run grew by about 29,000 cycles (1 s), and the runs shared the machine
with the top's sign-off.

Protocol models
---------------

The whole ownership model took 439 s with four threads and 361 s with eight
beside the top's sign-off, past the five-minute limit. ``make model`` now
runs it cut down twice: without ``rst_n`` (3,094,695 states, 158 s) and
without error responses (2,463,639 states, 135 s); both found no error, and
the scheduler model none. A time-out of 5 s made the run fail, and so did a
cut whose pattern matched nothing. ``make model-counterexamples`` (the whole
model with one rule off at a time) found each of its nine counterexamples.
