Design review
=============

The findings below come from the review of the plan, made before design
work against the requirements and the plan alone. Each gives the case that
fails, its severity, the fix now in the specification, and the test or run
that covers it. The column "status" gives the result of that test
or run at the commit named in the README: "passes" for a bench run that
passes, a figure where the run reports one, "routes" where the level was
routed with no global-routing edge short of tracks (partition run p9, top
run t23), "open" where the run has not been made.

Operation
---------

====  ========  ===========================================  ==========================================  ==================================  ===========
ID    severity  failing case                                 fix                                         test or run                         status
====  ========  ===========================================  ==========================================  ==================================  ===========
O1    serious   A match that reaches bytes not yet written   Consumed bytes stay in the lookahead until  bench run ``directed``: long        passes
                compares against stale history, so the       written; any byte at or beyond the written  repeats and self-overlap, checked
                decoder expands different data.              pointer comes from the lookahead.           bit-exact against the model
O2    serious   A hint loads the wrong partition's shadow,   The hint names its predecessor; the shadow  bench run ``directed``: hints for    passes
                and the successor's beat blocks the          of the predecessor's partition is loaded.   every lane position, ``in_ready``
                ingress for good.                                                                        watchdog
O3    serious   ``ing_`` and ``egr_`` have no flow control;  Per-lane credits on both links; the packer  bench run ``flow``: long            passes
                a stalled egress port cannot stop the        stalls without credit.                      ``out_ready`` low periods, short
                packer.                                                                                  packets to one lane; credit
                                                                                                         assertions
O4    serious   A last transfer with one valid byte, and a   Byte-valid beside last on both links;       bench run ``flow``: packet lengths  passes
                rebind under backpressure, mislabel output.  per-lane FIFO of packet ends at the         1 to 24, rebinding under
                                                             egress.                                     backpressure
O5    serious   A new channel in a dirty slot finds rows     A new or reset channel starts from a trie   bench run ``directed``: dirty slot  passes
                with a matching tag.                         cleared over the context link.              reuse, first use after reset
O6    minor     Input ``aaa`` reads a row before its         A lookup equal to the pending insert is     bench run ``directed``; model test  passes
                insert is written.                           served from the insert register.
O7    minor     No register path reads the byte counters.    A 512-word window; a read meeting an        bench run ``registers``             passes
                                                             update returns the old or new value.
====  ========  ===========================================  ==========================================  ==================================  ===========

Limits, errors and mode changes
-------------------------------

====  ========  ===========================================  ==========================================  ==================================  ===========
ID    severity  failing case                                 fix                                         test or run                         status
====  ========  ===========================================  ==========================================  ==================================  ===========
L1    serious   After ``rst_n`` stale descriptor rows send   A 256-bit channel-valid vector in flops;    bench run ``resets``: a hint and a  passes
                a channel to an unbound lane.                an invalid channel starts cleared.          beat in the first cycle after
                                                                                                         reset, random start state
L2    serious   ``rst_n`` in mid-burst leaves stale beats    ``rst_n`` resets the context port; the      bench run ``resets``: memory reset  passes
                on the fabric.                               memory side resets with it.                 in each cycle of a burst
L3    serious   ``s_axil_aresetn`` alone moves the context   Configuration is reset by ``rst_n`` only.   bench run ``resets``: register      passes
                base during a write-back.                                                                reset alone during moves
L4    serious   An error response during a swap loses the    The shadow is left invalid, the channel     bench run ``errors``: SLVERR and    passes
                only good copy.                              failed, the error recorded.                 DECERR on reads and writes
L5    serious   An 8-bit tag wraps and old rows match        Row G is cleared at each reinitialization.  bench run ``directed`` (tag wrap);  passes
                again.                                                                                   model test of 300 wraps
L6    minor     ``rst_n`` just after a divided-clock edge    The divider is held by the synchronized     bench run ``resets``: every         passes
                cuts the pulse short.                        reset registered once more.                 divider phase, pulse-width check
L7    minor     A reset synchronizer on a chain resets it    Each reset synchronizer passes the raw      scan shift simulation               passes
                in mid-shift.                                reset port in shift mode.
====  ========  ===========================================  ==========================================  ==================================  ===========

Budgets
-------

====  ========  ===========================================  ==========================================  ==================================  ===========
ID    severity  failing case                                 fix                                         test or run                         status
====  ========  ===========================================  ==========================================  ==================================  ===========
B1    serious   The top region is too small at 62%.          q is chosen so that the top region is at    first placement, utilization        63.4% top
                                                             62%; p = P / q; S = 3q + 2c.                script
B2    serious   Stacked SRAM rows with 40 um gaps overflow.  Gaps of at least 80 um with exits at both   partition global route              routes
                                                             ends.
B3    serious   The inner strip and the channel under        ``u_partition1`` placed MX; strip at least  top global route, congestion map    routes
                ``u_partition1`` overflow.                   150 um.
B4    serious   Aligned run ends stall the ingress port.     64-bit context links and in-place swap;     bench run ``workload``: aligned     2605 B/kc
                                                             the aligned case is reported.               figure
B5    serious   16-bit lane words cap egress at 4 bytes a    Lane queues assemble 64-bit beats.          bench run ``workload``:             2651 B/kc
                cycle.                                                                                   incompressible figure
B6    minor     South-edge wires use most TopMetal1 tracks   Partition TopMetal1 straps under 15%.       top global route                    routes
                over the south partitions.
B7    minor     The SRAM read path leaves 0.6 ns.            6.0 ns budget; output registers beside the  placed and routed timing            +0.086 ns
                                                             SRAM.
====  ========  ===========================================  ==========================================  ==================================  ===========

Changes after the review
------------------------

The implementation changed the plan in the places below. Each change was
worked through against the same cases as the findings above.

=====  ===============================================  ==============================================  =======================================
ID     case                                             change                                          test or run
=====  ===============================================  ==============================================  =======================================
C1     Metal1 rails and Metal5 straps are both          Metal4 straps between the rails and the Metal5  floorplan check; partition global route
       horizontal and never cross; a via stack from a   straps, centred between reserved tracks
       rail to TopMetal1 lands on reserved Metal5
       tracks.
C2     351 context and AXI4-Lite pins do not fit on     The pins spread along the whole south arm from  floorplan check; top global route
       TopMetal1 between x = p and S once the           the west edge of ``u_partition2``
       partitions' straps are avoided.
C3     The inner band cannot take the four top SRAMs    The input counter stands in the southwest       first placement of the top
       at 62%.                                          block, the egress buffer and output counter
                                                        under the cipher keep-out
C4     Twice 6.667 ns is 13.334 ns, over the divided    core_clk is constrained at 6.666 ns             sign-off ``sdc``
       clock's 13.333 ns limit.
C5     A beat that waits for its lane blocks the port,  One waiting beat stands beside the port and     bench run ``directed``; protocol model
       and two such cases deadlock (an unannounced      later beats of other lanes pass it
       beat ahead of a successor's first beat).
C6     The egress needs a packet's channel before its   The ingress gives the egress each packet's      bench run ``workload``
       first output, which for a long packet comes      channel at its first data beat
       before the last ingress beat.
C7     With three SRAM rows stacked in the south, two   Slot 2's row moves to the north edge with its   partition global route
       rows' buses (593 nets) pass the upper row        pins facing south; slot 0's gap holds its
       through exits that hold 260 wires, and global    registers and tie cells alone
       routing of the partition overflows.
C8     A pin corner split over two edges sends half     Three partitions stand in the west column and   top global route
       of each partition's links through a channel of   one in the southeast corner; all pins are on
       at most 30 um; the southwest block reaches the   the edge that faces the top region
       top region only through one channel (1423 nets
       over 282 tracks at the first top route).
C9     A lane that waits for its context stops the      The shadow steps through history and trie rows  bench run ``workload`` (4070 bytes per
       ingress port with its stream's next beat, and    together, so both SRAMs of a slot work at       kcycle); bench run ``switching
       every other lane runs dry; a turnaround took     once; the context interleaves trie and history  +memory=one_port`` (855 cycles a
       about 1030 cycles.                               words, and a turnaround takes 573 to 576.       turnaround); model tests
C10    The ingress byte count sat between the ports     Two register stages with no logic ahead of      bench run ``flow +ingress_stall``: a
       and its register, a millimetre from the pins     them, ``in_ready`` from a register and a skid   beat on every cycle offset around
       (setup -5.81 ns at the top).                     buffer of four beats for the four-cycle round   ``in_ready``'s edges
                                                        trip.
C11    A lane's list of packet starts holds four; with  A lane's words wait in its word queue until     bench run ``flow +ingress_stall
       it full, a one-beat packet's end reaches         their packet's start has an entry.              +egress_queues`` at the seeds that
       assembly before its start is taken, and the                                                      failed
       end pointer overruns the list.
C12    Fed over the top region's straps alone, each     Every partition strap is covered by a top       sign-off ``ir`` (run t23)
       partition's current crosses the strap-end stubs  strap and is a supply pin of the top
       and the channels' Metal5 straps, and the top
       dropped 2.33% (run t18).
C13    With the top's flops ahead of a partition's      The top's flops follow the partitions' chains   sign-off ``equiv`` and ``rtl``; scan
       chain, the partition's ``scan_in`` pins differ                                                   shift simulation
       from the synthesized netlist at every macro
       input that a proof compares.
C14    A partition's clock entered on a Metal3 pin,     ``core_clk`` is on Metal5; trunk buffers with   layout rule check of the trunks (runs
       and trunk buffers under Metal4 straps reached    pins under a Metal4 strap move sideways by      p12, p13)
       Metal4 through jogs longer than pin access.      whole sites
C15    The ingress pin registers are late leaves of     A delay cell stands ahead of each ingress       flat timing, hold (run t27)
       the tree; input hold rested on the port budget   port's strong buffer
       (flat hold -0.041 ns, run t26).
C16    The tree builder balanced each partition's       A chain of clock buffers ahead of each          flat clock arrivals (run t31: skew
       clock pin on the view's longest latency, its     partition pin brings its arrival plus the       0.403 ns slow, 0.168 ns fast); sign-off
       latest register, so the partitions' registers    middle of the view's latency to the top         ``slack`` and ``clocks``
       ran 0.34 ns early and flat skew was 0.802 ns     registers' mean; sinks far from their leaf
       (run t28).                                       buffer move to a nearer one
C17    Every top trunk had the tree's double-spacing    Only the root net has the rule; the net from    layout rule check of the trunks (run
       rule, so it reached a buffer's pin on Metal4     the divider to the clock mux is held to         t33: 0 pieces)
       only where three tracks were free and jogged     Metal4 and Metal5 too; trunk buffers move off
       on Metal2 and Metal3 elsewhere (40 pieces, run   the Metal4 straps at the top as well
       t32).
C18    Cells in the channel between ``u_partition3``    The channel and the gap hold no cells           router violations and global-route
       and the south SRAMs could send wires out only                                                    congestion (run t33: 0 violations,
       through the gap between the SRAMs (global                                                        tightest area 113% in the west channel)
       route 123% there, run t32; 54 violations left
       on trial t33a).
=====  ===============================================  ==============================================  =======================================

Second review
-------------

A second reading of the plan against the requirements gave the cases below.
Each was turned into a test or a run on the design as built.

=====  ===============================================  ==============================================  =======================================
ID     case                                             outcome                                         test or run
=====  ===============================================  ==============================================  =======================================
S1     Lanes 0 and 1 of one partition run A and B; the  The specification already hands the shadow      bench run ``handover``: B2's first beat
       shadow holds A2; B ends first and B2's first     over: A2 is dropped, B2 is loaded, and A2 is    waits with 90 beats of A behind it; A2
       beat waits ahead of A's remaining beats, so A    loaded again later.                             is read twice
       never ends and the port hangs.
S2     The in-place swap makes the read burst wait for  W data never wait for R data: the shadow        bench run ``switching +memory=one_port``
       the write burst; a memory that serves one burst  reads ahead of its writes, and the read burst   (one burst at a time, in address order);
       at a time deadlocks with the context mover.      of words 16k to 16k+15 is sent only after the   assertion ``mover_write_order``
                                                        last beat of the write burst of those words.
S3     Row G holds key K with tag G; the clear of row   A lookup of the row being cleared is a miss     lane unit bench: 32 stale-row cases at
       G at the reinitialization into generation G      until the clear is written (the pending-insert  generations 0, 1, 77, 128 and 255, with
       comes after the first lookup, which then hits.   bypass); an insert replaces the clear.          lookups 0 to 5 bytes after the wrap
S4     The end of a run is undefined, and byte          A run ends when the lane is rebound; byte       bench run ``long_runs``: three 1500-byte
       counters updated at run end miss the last run.   counters are added at every packet end.         packets per run on every lane, counters
                                                                                                        of all 256 channels read back
S5     At p = 1.40 and q = 1.10 mm the top region is    The outline is sized from placed areas (the     floorplan check; top global route
       35% full; sizing q for 62% leaves an inner       top has about 45,000 cells): S = 3144.96 um,
       strip of 85 um, and the southwest block joins    q = 1031.52 um, inner strip 261 um. The
       the rest only through a channel.                 southwest block is gone (C8).
=====  ===============================================  ==============================================  =======================================

Review of the outline change
----------------------------

A review of the plan's resizing of the outline for 62% routed utilization,
against the requirements, the plan and the specification's floorplan, gave
the cases below.

=====  ===============================================  ==============================================  =======================================
ID     case                                             fix                                             test or run
=====  ===============================================  ==============================================  =======================================
R1     No Metal5 pitch of 40 to 80 um divides the       The outline follows utilization and rounding;   top grid built at S = 3427.2 um (run
       distance between the west column's channels at   the Metal5 straps run at 58.8 um from the       t36); sign-off ``grid`` and ``ir``
       either candidate outline (677 and 685 x 1.68     lower channel's pair, and the upper channel     (0.28% VDD, 0.25% VSS)
       um), so the top grid stops with an error and     gets a pair of its own; the TopMetal1 straps
       the partitions' supply stubs find no strap.      keep clear of the partitions' edges and straps
R2     The floorplan check fails placed utilization     The placed target is 62% less the growth        floorplan check on the new outline
       outside 58% to 66%, and on the new outline       measured on the routed levels (6.4 and 7.4      (54.4% and 53.8% placed), and
       placement reads about 54% to 56%.                points), within four points; ``make             ``make check-floorplan-bad``: outlines
                                                        utilization`` holds 62% routed                  a quarter larger and a tenth smaller
                                                                                                        fail
R3     The top's SRAMs are placed from the die's east   Both rows start 61.44 um east of                top sign-off ``slack`` (run t36); the
       edge, so the descriptor table's ``A_MEN`` would  ``u_partition3``'s west edge, and the           descriptor table's paths +0.255 ns
       move about 240 um east of the logic that drives  descriptor table is the west SRAM of its row,   (write) and +0.381 ns (read) by the
       it (+0.021 ns on run t33).                       nearest the scheduler                           flow's routed reading, outside
                                                                                                        sign-off's five worst
=====  ===============================================  ==============================================  =======================================

Repairs of the scheduler, egress and register port
--------------------------------------------------

The cases below were found in the released design by bench cases and by
reading the RTL. Each test fails on the design before its repair.

=====  ===============================================  ==============================================  =======================================
ID     case                                             fix                                             test or run
=====  ===============================================  ==============================================  =======================================
F1     A channel's packet waits at the egress while     A channel with a packet queued at the egress    bench run ``handover``, case
       the channel returns on another lane; the port    gets no lane, and a hint for it is dropped      ``egress_order`` (178 bytes under the
       serves both lanes, so the two packets mix                                                        first ``out_last`` before, 114 after)
F2     Hinted successors hold every lane between        The run takes a lane whose successor has not    case ``reserved_lanes`` (eight and two
       packets; an unannounced run finds no lane and    started and is not being loaded; that lane      reserved lanes)
       its beat stops the ingress for good              loses its successor
F3     A lane is chosen in the cycle in which a first   No lane request is taken in a cycle that can    case ``lane_choice_race``, 13 rounds
       beat opens a packet on it, and the ingress       open a packet                                   (stopped in round 12 before)
       stops
F4     A hint names a channel whose beat waits for its  The hint is dropped                             case ``hint_for_waiting``
       own write-back; both packets stop
F5     CHANNEL_RESET is ignored after the last write    The write-back ends at its last write           case ``channel_reset``, both forms
       response while a shared load goes on, and for    response; a waiting successor takes the reset
       a successor waiting for the shadow
F6     ``rst_n`` alone clears the register port's       The handshake registers follow                  bench run ``resets``: 32 transfers cut
       handshake, so an accepted transfer gets no       ``s_axil_aresetn`` only                         by ``rst_n``, every one answered
       response
F7     ``s_axil_aresetn`` clears the handshake          The handshake registers take the port reset     ``make registers-crossing``: no path
       registers asynchronously inside the window in    synchronously                                   from the port reset to a configuration
       which the configuration registers sample them                                                    register (18 on the old file)
F8     A bound channel's next first beat waits in the   Only the oldest beat in the ingress asks for a  case ``waiting_first_beat``, fast and
       ingress for room in its lane while the beat      lane                                            slow memory (the ingress stopped for
       behind it gets that lane; the ingress stops                                                      good before)
F9     A register response offered before ``rst_n``     The response valids are masked with the port    bench run ``resets``: ID read and
       alone is withdrawn at the next edge of           reset alone, and any handshake clears a         IRQ_ENABLE write held over ``rst_n``
       ``s_axil_aclk`` and raised again later           response                                        in either core cycle
F10    The net into the forwarded ``s_axil_aclk``       The check counts an output port as a trunk's    ``make check-trunks-langholm_cmp``
       port drives no flop but is counted as a clock    load, and the top routes that net on Metal4     (one piece of 10.92 um on the old
       leaf, and is routed on Metal2 and Metal3         and Metal5                                      layout)
=====  ===============================================  ==============================================  =======================================
