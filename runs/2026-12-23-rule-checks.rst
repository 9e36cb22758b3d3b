Layout rule checks
==================

The three layout rules of the requirements were checked on the routed
layouts that signed off: partition run p9 (its DEF, unchanged in run p10)
and top run t23, at commit cb54cb7 (``make check-layout-rules``). Each
check was then run on a copy of the same DEF with one violation planted
(``make check-layout-rules-bad``), and failed there as it must.

Clock trunks on Metal4 and Metal5
---------------------------------

A trunk is a clock net whose loads are all buffers or inverters of the
tree, followed from the ``core_clk`` port through clock gates and the clock
mux. Pin access is allowed: a connected piece of Metal1 to Metal3 that
touches a pin of the net and holds at most 3 um of wire, enough for a via
stack and the jog from a pin under a supply strap to the nearest free
Metal4 track (a strap's width and one period of the reserved pattern,
0.96 + 1.92 um).

.. code-block:: text

   lzjh_partition: clock nets 686, trunks 166
   trunk nets routed 166 of 166
   pin-access stubs 822, longest 2.30 um (allowed 3.00 um)
   trunk wiring off Metal4 and Metal5 beyond pin access: 1 pieces, 3.66 um

   langholm_cmp: clock nets 1593, trunks 317, divided-clock nets 2
   trunk nets routed 317 of 317
   longest segment off Metal4 and Metal5: 7.14 um on Metal2 (_000710_)
   pin-access stubs 1889, longest 2.98 um (allowed 3.00 um)
   trunk wiring off Metal4 and Metal5 beyond pin access: 17 pieces, 66.12 um

Both levels fail and stand open. The partition's piece is where
``core_clk`` enters from its Metal3 pin; the top's pieces are Metal2 and
Metal3 jogs of 3 to 5.5 um to clock buffers' Metal1 pins where the Metal4
track above is taken.

Padding beside the listed cells
-------------------------------

Every scan flop, clock gate, 4:1 mux and gate of four or more inputs needs
one empty site on each side.

.. code-block:: text

   lzjh_partition: padded cells 10365: scan_flop 2949, clock_gate 22, mux4 0,
                   wide_gate 7394; padding violations 0
   langholm_cmp:   padded cells 19910: scan_flop 8996, clock_gate 0, mux4 0,
                   wide_gate 10914; padding violations 0

No block wire on a reserved track
---------------------------------

Every fourth Metal4 track in x and every fourth Metal5 track in y, counted
from the top's origin, is reserved.

.. code-block:: text

   lzjh_partition: shapes checked: Metal4 99245, Metal5 39479; special boxes 27173,
                   routed nets 37734; nearest shape edge beside a reserved line
                   0.310 um; shapes on reserved lines 0
   langholm_cmp:   shapes checked: Metal4 195273, Metal5 74746; special boxes 49276,
                   routed nets 67622; nearest shape edge beside a reserved line
                   0.310 um; shapes on reserved lines 0

Damaged inputs
--------------

.. code-block:: text

   lzjh_partition trunks: clknet_3_0_0__00311_: 731.52 um repeated on Metal2;
                          findings 1 on the good DEF, 2 on the bad one
   lzjh_partition padding: u_shadow.g_entry\[2\].word\[2\]$_DFF_P__2539 moved to abut
                          u_shadow.g_entry\[1\].word\[3\]$_DFF_P_; findings 0, 1
   lzjh_partition reserved: ctl_end_lane[0]: Metal4 wire on x = 1303.68 um; findings 0, 1
   langholm_cmp trunks: clknet_11_0_0_core_clk: 602.18 um repeated on Metal2;
                          findings 17 on the good DEF, 18 on the bad one
   langholm_cmp padding: rebuffer25119 moved to abut
                          u_context_mover.m_axi_araddr\[0\]$_DFFE_PP0P_; findings 0, 1
   langholm_cmp reserved: in_ready: Metal4 wire on x = 161.28 um; findings 0, 1
