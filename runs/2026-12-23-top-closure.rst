Top closure
===========

Runs t19 to t22 take the top from the state of run t18 (setup -0.235 ns,
shift-mode hold -0.041 ns, IR drop 2.33%, equivalence open) to a routed
layout whose sign-off reads positive slack in both modes. The partition was
not changed: its routed DEF of these runs is identical to run p9's
(checksum 98bd4319), and its abstract views are identical too.

Egress choices
--------------

On run t18 the 127 failing endpoints were almost all in the egress unit:
paths of about 60 gates from ``beat_complete``, ``write_pointer`` and
``queue_occupancy`` to ``out_data``, ``queued`` and ``output_sequence``. The
buffer write's round-robin choice produced an encoded lane, the port's
candidates waited for it, and the grant's encoded lane then selected the
beat, its byte count and the keep mask in turn.

.. code-block:: text

   Startpoint: u_egress.beat_complete[2]$_DFFE_PP0P_
   Endpoint: u_egress.out_data[52]$_DFFE_PP_
      4.1221 ^ u_egress.beat_complete[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     10.4072 ^ u_egress.out_data[52]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
     -0.2348   slack (VIOLATED)

The three choices (buffer write, buffer read, port grant) are now one-hot
and found in parallel, and the grant's fields are selected by AND-OR over
the choice (commit ffef128). The unit's function is unchanged. A sequential
equivalence proof of the old and new unit, with the buffer SRAM's pins as
ports, compared 4411 points (every register and output) and passed; with
one comparison of the choice changed it fails with 170 points unproven
(``make egress-choice-proof``). The top's bench passed all 12 runs with the
same figures (4070 bytes per kcycle, flush latency 31).

Scan order and equivalence
--------------------------

Sign-off's ``equiv`` and ``rtl`` had failed on run t18 because the
partitions' ``scan_in`` pins hung behind the top's part of each chain, so
their nets differed from the synthesized netlist's. The top's flops now
follow the partitions' chains: each chain runs from its ``scan_in`` port
through two partition chains, then through the top's flops to
``scan_out``. ``signoff 1.6d`` was first run again on run t18 and still
failed the same 8 pins; on run t19, with the new order, ``equiv`` passed
(6 of 6 items) and the pending row was taken out.

Run t21 then failed ``crossings``:

.. code-block:: text

   fail reset/s_axil_aresetn: s_axil_aresetn to u_axil_reset.stage[0]: stage 1 of 2
        (u_axil_reset.stage[0]) must feed one flip-flop of its own clock and nothing
        else, and feeds scan_lockup_5, u_axil_reset.stage[1]

The chain passed from the synchronizer's first stage to a ``core_clk`` flop
through a lockup latch. A first attempt (run t22) put every first stage
directly ahead of its own second stage and changed the cut between chains;
it also changed the partition's chains, whose routed DEF then differed from
run p9's, and was not used. The stitching now moves the second stage up
behind the first only where the next flop runs on another clock, and keeps
the old cut, so the partition's chains (one clock) stay as they were: its
routed DEF of run t23 is run p9's again. Run t23 passes ``crossings``.

Supply pins over the partitions
-------------------------------

The top's IR drop of run t18 (VDD 2.33%, VSS 2.28%) sat in the partitions'
area. Sign-off feeds a net over the block's pins, which were the top
region's TopMetal1 straps alone, so each partition's current (24.5 mW)
entered through the strap-end stubs and the top's Metal5 straps in the
channels. Each partition strap is now covered by a top strap and is a
supply pin of the top, so that the chip's TopMetal2 reaches the partitions
directly. The pins went from 19 and 20 shapes to 51 and 52.

Shift-mode hold at the register port
------------------------------------

Shift mode clocks the register port from ``core_clk``, and the layout steps
repair functional mode alone. One delay cell (``sg13g2_dlygate4sd3_1``) on
each of the 49 read ``s_axil`` inputs, kept from later repairs, took the
misses of run t18 (hold -0.041 ns at ``s_axil_bready``, removal -0.012 ns at
``s_axil_aresetn``) to a shift-mode hold of +0.050 ns; functional setup on
these inputs had 6.37 ns to spare.

On run t19 a new miss appeared: the output hold of ``s_axil_aclk`` in shift
mode, -0.010 ns. The shift constraints had timed the forwarded clock as
data against ``core_clk``'s mean arrival, a check that rested on the tree's
spread alone. The port is now a generated clock in shift mode, as it is in
functional mode, and has no output delay.

Clock slew after the repair's cell moves
----------------------------------------

Run t19 failed sign-off's clock slew: 374 ps at eight registers of the
context mover's AXI port, against 150 ps. The repair after the tree moves
cells off the supply rails that sag most (``Moved 2 cells``), and had taken
two of the leaf's registers and its buffer 1000 um north, away from the
other six. Putting every moved register back (run t20, 6988 registers)
displaced the legalization by up to 1311 um and moved the leaf buffer
instead (528 ps). Run t21 puts back only registers and clock buffers moved
further than 20 um (94 cells); the legalization then moved no cell more
than 45.3 um and sign-off's ``clocks`` passed.

Results
-------

=====  ========  ===================  ===================  ==========================
run    commit    flow setup / hold    sign-off setup/hold  notes
=====  ========  ===================  ===================  ==========================
t18    61408c6   -0.245 / +0.076 ns   -0.235 / -0.041 ns   before
t19    (work)    +0.103 / +0.009 ns   +0.142 / -0.010 ns   egress, scan order, supply
                                                           pins, port delays; clock
                                                           slew 374 ps
t20    (work)    +0.200 / +0.085 ns   +0.251 / +0.037 ns   every register put back;
                                                           clock slew 528 ps
t21    b4a04e7   +0.066 / +0.045 ns   +0.108 / +0.050 ns   moves over 20 um put back;
                                                           clocks pass; crossings fail
t22    (work)    not read                                  changed the partition's
                                                           chains; not used
t23    cb54cb7   +0.291 / +0.052 ns   +0.299 / +0.018 ns   equiv, crossings, clocks,
                                                           electrical pass
=====  ========  ===================  ===================  ==========================

Flat timing of run t23 (both levels routed) reads setup +0.193 ns and hold
+0.015 ns, with skew 0.509 ns and insertion 3.39 ns (``core_clk``, slow
corner), 0.233 ns and 1.51 ns at the fast corner. The scan shift passes
through all eight chains of 2594 to 2601 flops, with 80 lockup latches, and
the reset simulation passes at both levels. Routed utilization of the top
region is 70.7% (72.3% on t17), and the top's clock trunks leave Metal4 and
Metal5 in 17 pieces of 66.12 um beyond the pin-access allowance (22 pieces,
83.28 um on t17); both stay open. The router's last report still counts 83
violations, all at the egress pins beside the keep-out's obstruction.

The flow's own equivalence proof of the routed top (run t21) ended
inconclusive after its budget, with 3368 registers of the reference
unknown, as on run t18; it stays open.

The whole sign-off started on run t21 was stopped by the kernel's
out-of-memory killer during DRC, while the flow and the flow's equivalence
proof ran beside it. Its results up to then (gate-level bench 24 of 24,
power, routing, mutants 26 of 30 and 19 of 20 with survivors 9, 14, 15, 20
and 90, IR drop) were read, the rest was not.

Whole sign-off
--------------

The partition was signed off again on the rebuilt layout (its GDS is
written anew by each build), and then the top (``signoff run --record``,
commit cb54cb7):

.. code-block:: text

   lzjh_partition, run p10
   SIGNOFF PASS lzjh_partition: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

   langholm_cmp, run t23
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 51 pin shapes on TopMetal1;
           VSS over its 52 pin shapes on TopMetal1
   PASS  mutants      5 of 5 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 784 of 28700 compare points rest on 20000 random
           cycles (u_scheduler.u_descriptor.u_macro/A_ADDR[0], ... and 781 more)
   PASS  drc          3 of 3 items passed, 2935 s
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.29873 hold_slack_ns=0.018292 power_mw=177.43
   SIGNOFF PASS langholm_cmp: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ==================  ==================
item                           run t18             run t23
=============================  ==================  ==================
setup, sign-off                -0.235 ns           +0.299 ns
hold, sign-off (both modes)    -0.041 ns           +0.018 ns
static IR drop, VDD / VSS      2.33% / 2.28%       0.31% / 0.31%
equiv, rtl                     fail, fail          pass, pass
flat setup / hold              -0.116 / +0.019 ns  +0.193 / +0.015 ns
flat skew, slow / fast         0.493 / 0.224 ns    0.509 / 0.233 ns
top clock trunk pieces         22 (83.28 um)       17 (66.12 um)
top utilization, routed        72.3%               70.7%
=============================  ==================  ==================

The t18 column's flat figures, skew, trunks and utilization are run t17's,
the layout that t18 repeated.

Left open: the clock trunk pieces at both levels, utilization at both
levels, the flow's own equivalence proof of the top and the router's 83
violations. ``rtl`` compares 784 points, the descriptor SRAM's address
among them, by simulation and not by proof. The top's mutant survivors 9,
14, 15 and 20 (all draw) and 90 (control) have no test that kills them.
The shift-mode hold margin is 0.018 ns, read with the constraints that the
layout steps do not repair in shift mode.
