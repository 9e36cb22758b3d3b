Release 1.1
===========

Release 1.1 is commit e702117, tagged ``v1.1``. It changes release 1.0
(commit 091adb3) only in the top's clock tree: each partition's clock pin
is balanced on its registers' mean latency, and clock sinks far from their
leaf buffer move to a nearer one (record: 2026-12-24-clock-balance.rst).
It was built and signed off from a clean checkout with an empty home folder
by ``make signoff SIGNOFF_FLAGS=--record`` (90 minutes 45 seconds): both
levels to GDS, the hand-off views and their check, the whole ``signoff
run`` of each level, and the project's own checks. The command exited 0.

Both levels have SIGNOFF PASS, and the project's own checks pass except the
top's clock trunks and utilization at both levels, which stand in
signoff/pending with their figures and causes. The design is therefore not
signed off, and ``signoff run --release`` was not run.

The partition is run p16 (routed DEF and netlist equal to those of p15,
by checksum) and the top run t31 (routed DEF equal to that of run t31 in the
run table, by checksum).

Sign-off
--------

.. code-block:: text

   lzjh_partition, run p16
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1006 s
   figures: power_mw=17.343 setup_slack_ns=0.21702 hold_slack_ns=0.0230
   SIGNOFF PASS lzjh_partition: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

   langholm_cmp, run t31
   PASS  slack        48 of 48 items passed, 100 s
   PASS  clocks       13 of 13 items passed, 274 s
   PASS  gatesim      24 of 24 items passed, 334 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  mutants      5 of 5 items passed, 652 s
           note: survivor 9 (all): rtl/cmp_counter_bank.sv:84: u_byte_counters.u_input.first_valid is never reset
           note: survivor 14 (all): rtl/cmp_byte_counters.sv:65: u_byte_counters.read_ready stuck at 1
           note: survivor 15 (all): rtl/cmp_context_mover.sv:133: u_context_mover.command_ready stuck at 1 ...
           note: survivor 90 (control): rtl/lzjh_match_extend.sv:143: ...write_urgent stuck at 0
   PASS  ir           2 of 2 items passed, 669 s
   PASS  lvs          12 of 12 items passed, 859 s
   PASS  rtl          7 of 7 items passed, 896 s
           note: not a full proof: 645 of 28700 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1885 s
   PASS  levels       1 of 1 items passed
   figures: power_mw=177.02 setup_slack_ns=0.11153 hold_slack_ns=0.046163
   SIGNOFF PASS langholm_cmp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Clock checks of the top (``clocks``), slow corner, functional mode:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/core_clk 0.20244 ns (at most 0.5); 0 of 929 port registers over
   slew/func/typ_1p20V_25C 63.529 ps (at most 150), u_egress.buffer_data[41]$_DFF_P_/CLK; 0 of 9048 pins over

IR drop: partition 0.156% (1.87 mV, VDD) at its own 17.34 mW on the traffic
run; top 0.340% (4.08 mV, VDD) and 0.267% (3.21 mV, VSS) at 177 mW on the
workload run, with each partition counted at 24.48 mW. The top's largest
drop lies beside u_partition0's clock pin. The maps are
doc/lzjh_partition_ir.png and doc/langholm_cmp_ir.png (``make doc-ir-maps``
from this run). Sign-off's ``rtl`` rests 645 of 28700 compare points on
random cycles (617 at release 1.0).

Own checks
----------

.. code-block:: text

   scan: partition 4 of 4 chains (735 to 738 flops), top 8 of 8 chains (2594 to 2601), 0 mismatches
   reset: both levels, RTL and netlist, PASS
   flat setup +0.265 ns, flat hold +0.068 ns
   flat skew core_clk 0.403 ns slow, 0.168 ns fast; insertion 3.523 / 1.537 ns (limits 0.7 / 5.1)
   flat skew axil_clk 0.054 ns slow, 0.023 ns fast
   utilization: partition 71.7%, top region 70.5% (open)
   views-check: largest view difference 4.4 ps (typical corner, clock to output)

   lzjh_partition trunks:   clock nets 806, trunks 252; pin-access stubs 1029, longest 2.62 um;
                            beyond pin access 0 pieces; PASS
   langholm_cmp trunks:     clock nets 1559, trunks 319; pin-access stubs 1842, longest 2.98 um;
                            beyond pin access 17 pieces, 59.83 um; FAIL (open)
   lzjh_partition padding:  padded cells 10358; violations 0
   langholm_cmp padding:    padded cells 19963 (scan flops 8996, wide gates 10967); violations 0
   lzjh_partition reserved: shapes checked Metal4 104468, Metal5 34665; on reserved lines 0
   langholm_cmp reserved:   shapes checked Metal4 198627, Metal5 78705; on reserved lines 0

Against release 1.0
-------------------

=======================  ==================  ==================
item                     release 1.0 (t28)   release 1.1 (t31)
=======================  ==================  ==================
sign-off setup           +0.108 ns           +0.112 ns
sign-off hold            +0.024 ns           +0.046 ns
flat skew, slow / fast   0.802 / 0.321 ns    0.403 / 0.168 ns
flat setup / hold        +0.289 / +0.057 ns  +0.265 / +0.068 ns
IR drop, top             0.33% (3.90 mV)     0.34% (4.08 mV)
top power                176.9 mW            177.0 mW
trunk pieces, top        27 (96.01 um)       17 (59.83 um)
utilization, top region  71.5%               70.5%
router report, top       83                  95 (83 after the
                                             repair rounds)
=======================  ==================  ==================

The CI dry run of commit e702117 on a fresh clone with an empty home folder
passed in 3716 s, against about 1830 s at release 1.0: the top's main
detailed route now takes about 25 minutes (record of runs t30 and t31). In
it the flow's own equivalence proof of the routed top again ended
inconclusive (exit 2, after 683 s), and that of the partition passed.
