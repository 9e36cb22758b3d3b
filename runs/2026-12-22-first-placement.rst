First placement of both levels
==============================

Both levels were synthesized with the real RTL, floorplanned on the L and
placed at 150 MHz, with scan flops swapped in and the clock gates of the
RTL, at the slow corner with 5% derates and 200 ps setup uncertainty. Hold,
the clock tree and routing were not run.

Run p1
------

=================  =========  ==========  ===========  =========
level              WNS (ns)   TNS (ns)    utilization  cells
=================  =========  ==========  ===========  =========
lzjh_partition     +0.263     0           64.9%        29,488
langholm_cmp       -0.821     -541.2      67.4%        58,029
=================  =========  ==========  ===========  =========

The partition's worst path is the trie SRAM read into its output register
(``g_slot[0].u_slot.u_trie.u_macro`` to ``trie_rdata[29]``), the budget of
review item B7. The top failed on two paths::

    u_egress.queue_read[5][5] -> u_egress.count_bytes[15]        -0.82 ns
    u_core_reset.stage[1]     -> s_axil_arready (s_axil_aclk)    -0.63 ns

The egress path ran from the queue pointers through the occupancy, the
buffer write choice, the eight-lane grant and a 32-bit adder. The queue
occupancy became a register and the byte sums are formed per lane ahead of
the grant (run p2: -0.529 ns, TNS -2.4 ns). The register port's handshakes
are masked with the core reset, because the port's registers run on the
divided clock, which stops in reset. The mask only ever closes the port:
at its release the masked registers are still clear, which an RTL
assertion states, so the path was bounded as asynchronous at one register
clock period (run p3: +0.015 ns with the old partition view).

Both levels were above 62%, because the layout counts about 20,000 um2 more
than synthesis and repair adds buffers. The outline was sized again from
the placed areas (S from 3064.32 to 3144.96 um). The partition's timing
views were also written with one library a corner; before, two supply
voltages of each corner were loaded.

Run p4
------

=================  =========  ==========  ===========
level              WNS (ns)   TNS (ns)    utilization
=================  =========  ==========  ===========
lzjh_partition     +0.330     0           61.8%
langholm_cmp       -0.303     -71.9       63.4%
=================  =========  ==========  ===========

The top's worst paths now start at ``u_scheduler.outgoing_channel`` and end
at the descriptor SRAM's enable and ``u_scheduler.shadow_encoder``
(-0.30 ns), and in the egress grant to ``out_data`` (-0.29 ns). Both are
RTL depth and the next work. The top region is still 1.4 points over 62%.
