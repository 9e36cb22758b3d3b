Run t32: egress pins clear of the keep-out, router count and the top's proof
===========================================================================

Three items stood open at release 1.1 (commit e702117, runs p16 and t31)
besides the clock trunks and utilization: the router's violations at the
top, the router count that the flow read before its repair rounds, and the
flow's own equivalence proof of the routed top. This record gives the cause
and the change for each, and run t32, the top's layout that followed
(commit a745550 and later; the partition is p16, unchanged).

Router count after the repair rounds
------------------------------------

The flow's routed report counted the violations in the main route's report,
which is written before the repair rounds route their changed nets again.
On run t31 it read 95 while the layout held 83. The count is now made by
the router's own check on the finished database, after the repair rounds
and the fill (``flow/scripts/route_check.tcl``, ``detailed_route
-check_only``; under a second at the top). On run t31's layout it gives 83,
the 64 Metal2 and 19 Metal3 spacing faults below, and 0 on the partition.

The 83 egress pin faults
------------------------

Each of the 83 was one egress pin against the cipher keep-out's
obstruction, for example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:out_valid obstruction:
       bbox = (1572.3800, 1581.6200) - (1572.4800, 1581.8200) on Layer Metal3

The pins were placed 1.0 deep with their ends 0.1 um short of the keep-out
edge, and the obstruction starts at the edge; Metal2 and Metal3 need 0.21
um. The obstruction is no metal in the GDS, so sign-off's routing, drc and
lvs passed, but a cipher engine with metal at its edge would meet the same
0.1 um in the chip. The pins now end 0.3 um short of the edge
(``flow/scripts/top_pins.tcl``); their positions along the edge and the
cipher pin order are unchanged, and the floorplan check still finds every
egress pin on its edge.

Run t32 (the top's flow on that change; every stage from the floorplan ran
again, with 4 threads):

.. code-block:: text

   main detailed route   801.9 s wall (about 25 min on t31), 0 violations left
   routed report         setup +0.211 ns, hold +0.105 ns, drc 0
   clock entry           partition pins 1.063 to 1.036 ns -> 1.179 to 1.234 ns with 1 or 2 buffers
                         (4 each on t31); top registers' mean 3.321 ns (3.607 on t31)
   far clock sinks       22 moved to a nearer leaf buffer

A 0.2 um move of 83 pins changed the placement across the top, and the
clock tree was built again on it. Its trunk wiring off Metal4 and Metal5
went from 17 pieces (59.83 um, t31) to 40 pieces (149.62 um): jogs of 3 to
5.7 um on Metal2 and Metal3 at clock buffers' pins, of the same kind as
before, with at least two pieces away from pins among the 20 that the check
prints, and one 10.25 um hop over TopMetal1 (clknet_19_93__f_core_clk). The
trunk nets grew from 319 to 371. The trunk count has moved between 17
and 40 over runs t23 to t32 with placement alone. It stays open.

Of the 19 nets among the 20 pieces that the check prints, 16 run on
Metal4 and Metal5 over 79 to 595 um and jog at one of their pins, and three
(clknet_6_0_0, clknet_15_2_0 and clknet_leaf_0, the last into the first
clock-entry buffer of u_partition1) join two tree buffers 2.1 to 4.8 um
apart and have no Metal4 or Metal5 at all: the trunks' layer range lets a
way into a pin leave it, and between two pins that close the whole net is
such a way.

One jog read in the layout: clknet_17_7_0 enters clkbuf_18_40__f_core_clk's
input at x 1359.4 um. The Metal4 line above that pin is a reserved chip
track (obstructions every 1.92 um at 1355.52, 1357.44 and 1359.36), a VDD
strap lies at 1359.84 to 1360.80, and the buffer's own output net takes
the Metal4 line at 1358.36; the trunk comes down 3.3 um to the west at
1356.29. Reserved tracks, straps and the tree's own nets share the few
Metal4 lines over a buffer, which is why moving buffers from under the
straps (run t25) did not end the jogs.

The own checks on t32's layout:

.. code-block:: text

   scan: top 8 of 8 chains (2594 to 2601 flops), 0 mismatches; partition 4 of 4
   reset: both levels, RTL and netlist, PASS
   flat setup +0.335 ns, flat hold +0.045 ns
   flat skew core_clk 0.443 ns slow, 0.144 ns fast; insertion 3.275 / 1.414 ns (limits 0.7 / 5.1)
   flat skew axil_clk 0.033 ns slow, 0.015 ns fast
   padding 0 and reserved 0 at both levels; trunks partition 0, top 40 pieces (open)
   utilization: partition 71.7%, top region 69.9% (open)
   floorplan check: PASS at both levels (top utilization at placement 62.6%)

The top's equivalence proof
---------------------------

The direct proof of the routed top against the RTL's reference ended with
exit 2 on runs t26, t28 and t31: the search for a relation between the
registers used its share of the 900 s wall, with 3368 registers of the
reference unknown. Its diagnosis named registers of the reference without a
partner: the top bit of each lane's queue write pointer in the egress unit
(``u_egress.queue_write[5]``, ``[11]``, and so on), which synthesis does
not keep, and ``u_registers.write_data[8]`` to ``[19]``, which nothing
reads.

The top is now proved in two steps, each in a folder of its own under
``build/equivalence/langholm_cmp``:

1. ``synthesized``: the synthesized netlist (its scan outputs taken off by
   ``flow/scripts/equivalence_ports.py``) against the RTL's reference, with
   the synthesis stages as hints, any value of an x of the reference allowed,
   as before.
2. ``layout``: the routed netlist (as ``flow/scripts/equivalence_netlist.tcl``
   writes it, scan outputs off and the partitions' chain inputs back on
   their ports) against the synthesized netlist of step 1, without hints,
   with each value of an x.

Both hold ``scan_en`` at 0 and start from the reset of eight cycles, and
both claim that each behaviour of the netlist is one of the reference's
(mode replace, registers free), so the routed top's behaviours are the
RTL's. On run t31's layout step 1 took 4.8 s and step 2 1.8 s (exit 0 each);
on t32's both pass again. The partition keeps its direct proof (6.4 s on
p16).

A check that can fail: ``make equivalence-bad`` turns the routed top's
first sg13g2_and2_1 into an sg13g2_or2_1 in a copy of step 2 and must end
not equivalent. It did (exit 1), and it is in CI.

Reproduction and CI
-------------------

Run t32 was built in a working copy of commit ebe08b1 with the pin change.
A clean clone of commit 337dadd, run through ``.ci/run`` with an empty home
folder, passed in 2305 s (38 min; 3604 s on ebe08b1), and its routed DEF of
each level is equal by checksum to run t32's (top) and p16's (partition).

The first whole sign-off of t32 ran beside that CI run. The kernel's
out-of-memory killer ended the sign-off's own process and three of its
KLayout rule-check jobs (22 GB each at most) while the CI run's layout tool
held memory too, after 20 of its groups had passed. The sign-off was run
again alone, on all 15 cores, and the killer ended its process and a
KLayout job again during the rule checks (KLayout jobs of 17, 15, 9 and 4 GB
and the 13 GB process at once). A whole sign-off of the top does not fit in
47 GB at 15 cores, with or without a CI run beside it.

The groups that did not finish ran as ``signoff run --only
drc,lvs,rtl,levels -j 6 --out build/signoff/t32-rest``:

.. code-block:: text

   ERROR lvs          12 of 13 items passed, 634 s
           error inside/lzjh_partition: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first
   PASS  rtl          7 of 7 items passed, 676 s
           note: not a full proof: 714 of 28700 compare points rest on 20000 random cycles

The lvs error is about the build folder, not the layout. t32's build holds
no sign-off report of the partition, since only the flow's results were
copied into it, and the partition's sign-off was not run there. drc was
still running after 46 minutes, with one of its rule decks finished, when the
session closed; it was stopped and has no verdict.
Before it, the first whole run's 25 finished groups had passed, among them
slack, clocks, electrical, routing, ir, power, gatesim, equiv and mutants.
Run t32 therefore has no whole sign-off. The next step is ``make signoff
SIGNOFF_FLAGS='--record -j 6'`` from a clean checkout, which signs off the
partition first.

What was not done
-----------------

- The clock trunks: no fourth attempt was made. The next idea is an ECO on
  the routed database that takes up the signal wires on the Metal4 track
  above each jogging clock buffer pin, routes the clock net first and then
  the signal nets again.
- Utilization is unchanged in kind.
