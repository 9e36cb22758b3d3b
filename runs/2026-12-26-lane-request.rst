Lane request, register response and forwarded clock repairs (runs t44 to t47, p26)
===================================================================================

Faults
------

Each repair has a test that fails on the design before it and passes on
the repair:

.. code-block:: text

   waiting_first_beat  ERROR in_ready low for 6001 cycles with a beat of channel 206 waiting (hint 0)
                       ERROR drain: nothing moved for 30000 cycles, 10 beats not taken, 8 packets owed
   resets              ERROR ID read, rst_n in core cycle 0: RVALID is 0 at edge 3 after the request, before the handshake
                       ERROR IRQ_ENABLE write, rst_n in core cycle 1: BVALID is 0 at edge 5 after the request, before the handshake
   check-trunks        s_axil_aclk: 10.92 um of Metal1 to Metal3 near (1768.70, 0.74)
                       FAIL langholm_cmp: trunk wiring lies off Metal4 and Metal5

- The ingress asked for a lane for the beat at its head while an older
  first beat waited beside it for room in its lane. The scheduler could give
  that lane to the new run, and the waiting beat then opened a packet on
  it. Only the oldest beat now asks for a lane. The flow, errors, resets,
  reset_bursts and switching runs also passed with seeds 2 to 9.
- The register port's response valids were masked with ``running``, which
  ``rst_n`` clears. They are now masked with the port reset alone. The
  four-state reset check asserted ``s_axil_aresetn`` from time 0 with no
  edge, so the port reset's synchronizer, which gets no clock before
  ``rst_n`` is released, read unknown for five cycles. Both resets now fall
  from unknown at 0.1 ns, as an asynchronous clear needs an edge in
  simulation.
- The trunk check now counts an output port as a load that keeps a net a
  trunk. The top's global and detailed routing steps put the net into
  ``s_axil_aclk`` on Metal4 and Metal5. The search that both levels share
  is unchanged, so the partition's stages kept their inputs.

Layouts
-------

The partition was built again by ``make final abstract views views-check``
because its stages read a changed flow script; its DEF, netlist, SPEF and
database equal t42's byte for byte, and only the GDS's date differs.

t44 (commit b9073b8) missed routed setup by 0.375 ns from the ingress's
waiting-beat channel:

.. code-block:: text

   Startpoint: u_ingress.pending_channel[0]$_DFFE_PP_
   Endpoint: u_scheduler.successor_written[3]$_DFF_PP0_
      4.160    4.160   clock network delay (propagated)
      3.377   10.043   clock network delay (propagated)
                        -0.375   slack (VIOLATED)

   clkbuf_leaf_5_core_clk/X (sg13g2_buf_16)     0.118    2.842
   clkbuf_far_0/X (sg13g2_buf_4)                0.370    3.212
   clkbuf_17_8_0_core_clk/X (sg13g2_buf_2)      0.283    3.495

The registers' clock came 0.44 ns after their neighbours'. The far-sink
step had taken a tree buffer 100 um from its leaf buffer for a far sink
and put a buffer in front of it, which delayed four leaves. It now moves
or buffers only registers, latches and macros.

t45 (644c094) routed at +0.024 ns, and the five worst endpoints were
``successor_written``: the lane request's refusal checks feed the successor
table's next value, which was then compared with the table. A request always
changes the successor it writes, since a resident channel is refused, so
its write now counts directly (t46, c3c22e8). The bench's figures did not
move, and an assertion holds the request's write to a change.

t46 missed only the scan input wire from ``scan_in[2]`` to
``u_partition1``, by 0.127 ns in the functional mode. Placement had left
a buf_1 and four buf_2 on it, and no repair after global routing may
touch that wire. Its repeaters are now made buf_4 when the wire is kept
(t47, 4376bf5; the first try, d5d8fde, stopped at global routing on the
kept port buffer).

========================  ===========  ===========  ===========  ===========
figure (flow, routed)     t44          t45          t46          t47
========================  ===========  ===========  ===========  ===========
commit                    b9073b8      644c094      c3c22e8      4376bf5
setup WNS                 -0.375 ns    +0.024 ns    -0.127 ns    +0.115 ns
setup TNS                 -6.451 ns    0            -0.127 ns    0
hold WNS                  +0.069 ns    +0.069 ns    +0.078 ns    +0.072 ns
router violations         0            0            0            0
trunk pieces off M4/M5    0            not read     not read     1 (3.20 um)
========================  ===========  ===========  ===========  ===========

t48 (f2a2fad) moved 58 trunk loads apart from their drivers and routed at
+0.185 ns setup and +0.068 ns hold, with no piece of trunk wiring off
Metal4 and Metal5. Every project check passed on it: the layout rules,
scan shift (4 of 4 and 8 of 8 chains), the reset check at both levels on
RTL and netlist, flat timing (+0.201 ns setup, +0.068 ns hold) and clock
arrivals (skew 0.344 ns slow, 0.106 ns fast) and utilization (60.8% and
61.2%).

Sign-off
--------

Partition (run p26), ``signoff run signoff/lzjh_partition.toml --record
-j 4`` on the rebuilt partition from commit 644c094, whose partition inputs
are those of f2a2fad, 93 minutes beside the top's layouts:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1015 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 3374 s
   PASS  drc          3 of 3 items passed, 5598 s
   SIGNOFF PASS lzjh_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal p25's. The mutants that survive are 1, 4, 9 and 101.
Mutant 4 (``length == '0`` stuck at 1 in ``first_mismatch``) is the change
that ``make mutant-proofs`` proves under the name of partition mutant 3.

Top (run t49), ``signoff run signoff/langholm_cmp.toml --record -j 4`` on
t48's build from f2a2fad, started once p26 had ended, 58 minutes. The
top's configuration now leaves out the kit's extra DRC rules, as a release
does above 10,000 cells:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 766 s
   PASS  bench        15 of 15 items passed, 1556 s
         note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          12 of 12 items passed, 2104 s
   PASS  ir           2 of 2 items passed, 2767 s
   PASS  gatesim      24 of 24 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 2968 s
   PASS  mutants      5 of 5 items passed
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN langholm_cmp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

DRC ran 590 rules. Setup reads +0.157 ns at sign-off (the scheduler's
written flag into the descriptor table's A_MEN), hold +0.086 ns, IR drop
0.29% on VDD and 0.26% on VSS, power 178.9 mW. Mutants 90% (27 of 30) and
95% (19 of 20), with survivors 9 and 15 (proved), 14 and 91; lines 99.4%
and branches 98.8%. ``--record`` renewed the top's rows of
runs/signoff.csv.

``make antenna-strict`` on t48's GDS found no item over 31 rules. A copy of
the repository at f2a2fad, with an empty home folder, passed ``.ci/run``
in 39 minutes beside t49, with the same routed slack as t48 at both
levels.

Not run
-------

The kit's extra DRC rules on the top, and ``make model``, whose models do
not hold the ingress's second beat (see the protocol models document).
