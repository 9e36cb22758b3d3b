Release 1.0
===========

Release 1.0 is commit 091adb3, tagged ``v1.0``. It was built and signed off
from a clean checkout with an empty home folder by ``make signoff
SIGNOFF_FLAGS=--record``: both levels to GDS, the hand-off views and their
check, the whole ``signoff run`` of each level, and the project's own
checks. Both levels have SIGNOFF PASS. The design is not signed off, because
the project's own checks still fail on the top's clock trunks, flat skew at
the slow corner and utilization at both levels; each stands in
signoff/pending with its figure and cause. ``signoff run --release`` was not
run, since items are open.

The partition is run p15 and the top run t28 (the top's layout is the same
as that of run t28 in the run table, checksum of the routed DEF equal).

Sign-off
--------

.. code-block:: text

   lzjh_partition, run p15
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 814 s
   figures: power_mw=17.343 setup_slack_ns=0.21702 hold_slack_ns=0.023066
   SIGNOFF PASS lzjh_partition: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

   langholm_cmp, run t28
   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  mutants      5 of 5 items passed
           note: survivor 9 (all): rtl/cmp_counter_bank.sv:84: u_byte_counters.u_input.first_valid is never reset
           note: survivor 14 (all): rtl/cmp_byte_counters.sv:65: u_byte_counters.read_ready stuck at 1
           note: survivor 15 (all): rtl/cmp_context_mover.sv:133: u_context_mover.command_ready stuck at 1 ...
           note: survivor 90 (control): rtl/lzjh_match_extend.sv:143: ...write_urgent stuck at 0
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 617 of 28700 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1930 s
   PASS  levels       1 of 1 items passed
   figures: power_mw=176.87 setup_slack_ns=0.1083 hold_slack_ns=0.024
   SIGNOFF PASS langholm_cmp: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable in a checkout that stands alone. The partition's
``levels`` has no hardened block below it.

Own checks
----------

.. code-block:: text

   scan: partition 4 of 4 chains, top 8 of 8 chains (2594 to 2601 flops), 0 mismatches
   reset: both levels, RTL and netlist, PASS
   flat setup +0.289 ns, flat hold +0.057 ns
   flat skew core_clk 0.802 ns slow (FAIL, open), 0.321 ns fast; insertion 3.558 / 1.556 ns
   utilization: partition 71.7%, top region 71.5% (open)

Layout rules on the release layouts (``make check-layout-rules``), with the
pin-access allowance of 3 um (a strap's width and one period of the
reserved pattern, 0.96 + 1.92 um, for the jog from a pin under a strap):

.. code-block:: text

   lzjh_partition trunks:   clock nets 806, trunks 252, routed 252; pin-access stubs 1029,
                            longest 2.62 um; beyond pin access 0 pieces; PASS
   langholm_cmp trunks:     clock nets 1550, trunks 303, routed 303; pin-access stubs 1796,
                            longest 2.95 um; beyond pin access 27 pieces, 96.01 um; FAIL (open)
   lzjh_partition padding:  padded cells 10358 (scan flops 2949, clock gates 22, wide gates 7387);
                            violations 0
   langholm_cmp padding:    padded cells 19744 (scan flops 8996, wide gates 10748); violations 0
   lzjh_partition reserved: shapes checked Metal4 104468, Metal5 34665; nearest edge 0.310 um;
                            on reserved lines 0
   langholm_cmp reserved:   shapes checked Metal4 204762, Metal5 81867; nearest edge 0.310 um;
                            on reserved lines 0

Each check fails on a copy of the same layout with one planted violation
(``make check-layout-rules-bad``, CI dry run of 091adb3):

.. code-block:: text

   lzjh_partition trunks: clknet_4_3_0__00311_: 737.04 um repeated on Metal2; findings 0 on the
                          good DEF, 1 on the bad one
   lzjh_partition padding: _42135_ moved to abut u_shadow.g_entry\[1\].word\[28\]$_DFF_P_; 0, 2
   lzjh_partition reserved: ctl_end_lane[0]: Metal4 wire on x = 1309.44 um; 0, 1
   langholm_cmp trunks: clknet_2_0_0_core_clk: 437.06 um repeated on Metal2; 27, 28
   langholm_cmp padding: _060572_ moved to abut u_context_mover.m_axi_wdata\[30\]$_DFFE_PP_; 0, 1
   langholm_cmp reserved: in_ready: Metal4 wire on x = 1320.96 um; 0, 1

Before the release
------------------

A first release run of commit 3b21a61 (partition p14, top t27's layout) gave
SIGNOFF PASS at the partition and SIGNOFF FAIL at the top:

.. code-block:: text

   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.000876 ns, u_scheduler.outgoing_channel[2]$_DFFE_PP0P_/Q
                 to u_scheduler.u_descriptor.u_macro/A_MEN
   FAIL  clocks  fail slew/func/typ_1p20V_25C: 217.71 ps (at most 150), u_egress.beat_data[218]$_DFFE_PP_/CLK;
                 2 of 9048 pins over

The two egress registers hung 136 um from their leaf buffer, in whose tree
cluster they had been put. Sinks further than 100 um from their leaf buffer
now get a leaf buffer of their own (commit c832432), which passed slack,
clocks and electrical (setup +0.108 ns, hold +0.024 ns) and made flat skew
at the slow corner 0.802 ns, since 15 sinks sit one stage deeper. Buffers
beside the leaf buffers instead (run t29) gave 1.006 ns and a routed setup
miss, and were not kept.

=======================  ==================  ==================
item                     run t23             release (t28)
=======================  ==================  ==================
sign-off setup           +0.299 ns           +0.108 ns
sign-off hold            +0.018 ns           +0.024 ns
flat skew, slow / fast   0.509 / 0.233 ns    0.802 / 0.321 ns
IR drop, top             0.31%               0.33% (3.90 mV)
top power                177.4 mW            176.9 mW
trunk pieces, partition  1                   0
trunk pieces, top        17                  27
utilization, top region  70.7%               71.5%
top mutants              26 of 30            27 of 30
partition mutants        26 of 30 (extra     26 of 30 (own bench
                         bench counted)      alone)
=======================  ==================  ==================

The IR-drop maps of the release run are doc/lzjh_partition_ir.png and
doc/langholm_cmp_ir.png (``make doc-ir-maps``). The partition's largest
drop is 1.87 mV on VDD and 1.72 mV on VSS, at its own 17.34 mW; the top's
is 3.90 mV on VDD and 3.05 mV on VSS, at the north end of the strip beside
the west column, with each partition counted at 24.48 mW.
