Langholm-CMP specification
==========================

Langholm-CMP is an eight-lane V.44 (LZJH) compression engine for 256
channels, built in IHP SG13G2 for 150 MHz. Each channel keeps its own
dictionary and history between packets. The bit stream is the engine's own,
and a decoder built to ITU-T Recommendation V.44 does not read it (see
Differences from V.44). The engine is built at two levels:
the partition ``lzjh_partition`` holds two compression lanes and three
channel contexts and is placed four times, and the top ``langholm_cmp``
holds the channel scheduler, the context mover, the stream interfaces, the
register file, four SRAMs and the four partitions. Ports and registers are
specified in the interface manual (Langholm-CMP interface).

Compression format
------------------

Parameters
~~~~~~~~~~

=============================  =========================================
parameter                      value
=============================  =========================================
ordinal size                   8 bits
first dictionary codeword      4
last dictionary codeword       509
initial codeword size (C2)     6 bits
largest codeword size          9 bits
string-extension length        1 to 255 bytes
history                        1024 bytes, circular
trie                           256 rows, hashed
generation tag                 8 bits
=============================  =========================================

Codewords 0 to 3 are control codes:

====  =========  ==================================================
code  name       meaning
====  =========  ==================================================
0     ETM        reserved, never sent
1     FLUSH      end of packet; the stream pads to a byte boundary
2     STEPUP     the codeword size grows by one bit
3     REINIT     the dictionary restarts empty
====  =========  ==================================================

Tokens
~~~~~~

The output of a packet is a bit stream. Bit ``j`` of the stream is bit
``j mod 8`` of byte ``j / 8``, so the stream fills each byte from its least
significant bit. Every field is sent least significant bit first.

===================  ==========================================================
token                bits
===================  ==========================================================
ordinal              ``0``, then the 8-bit ordinal
codeword             ``1``, then the codeword in C2 bits
extension field      after every dictionary codeword (4 to 509): ``0`` for
                     none, or ``1`` and the 8-bit length (1 to 255)
===================  ==========================================================

Control codes are codewords and carry no extension field. FLUSH is followed
by zero bits up to the next byte boundary. Every packet's output ends with
FLUSH, so every packet's output is a whole number of bytes.

Before a dictionary codeword ``v`` is sent with ``v >= 2**C2``, STEPUP is
sent at the current size and C2 grows by one, as often as needed. Ordinals
and control codes never cause a step.

Channel state
~~~~~~~~~~~~~

A channel's context is its history ``B[0..1023]`` and its trie rows
``R[0..255]``. Its encoder state is:

=====  =====  ====================================================
field  bits   meaning
=====  =====  ====================================================
C1     9      next codeword to assign (4 to 510)
C2     4      codeword size (6 to 9)
W      10     history write pointer (address of the next byte)
G      8      generation tag
=====  =====  ====================================================

A channel with no saved context starts with C1 = 4, C2 = 6, W = 0, G = 0,
every trie row cleared and the history cleared.

The encoder state word is 32 bits: C1 in [8:0], C2 in [12:9], W in [22:13],
G in [30:23], and bit 31 zero.

Trie rows
~~~~~~~~~

A string of two or more bytes is a node with a codeword. Its parent is
another node or a single byte. A parent's key is 10 bits: a single byte
``c`` has key ``512 + c``, and a node has its codeword as key.

A row is 64 bits:

=======  =====================================================
bits     field
=======  =====================================================
63       valid
62:55    generation tag
54:45    parent key
44:37    character
36:28    codeword
27:18    history address of the node's last byte when it was made
17:0     zero
=======  =====================================================

A cleared row is all zeros.

The row of parent key ``p`` and character ``c`` is::

    h(p, c) = c ^ {p[4:0], p[7:5]} ^ {p[9:8], 6'b000000}

A lookup hits when the row is valid, its tag equals G, and its parent and
character equal the key. An insertion writes the row whatever it held
before, so a node that loses its row can no longer be found. This costs
compression and never correctness, because the decoder learns codewords from
the stream and not from the table.

Encoding a packet
~~~~~~~~~~~~~~~~~

``append(x)`` writes ``B[W] = x`` and advances W modulo 1024. The current
string ``cur`` is empty at the start of every packet. For each input byte
``x`` at index ``i`` of the packet:

1. If ``cur`` is empty, ``cur`` becomes the single byte ``x``; append ``x``.
2. Otherwise look up (key of ``cur``, ``x``). On a hit, ``cur`` becomes the
   row's node, with the row's codeword and history address; append ``x``.
3. On a miss, send ``cur``: an ordinal for a single byte, otherwise its
   codeword (with any STEPUP first).

   a. If ``cur`` is a node, find the extension length ``L``: the number of
      bytes, at most 255 and at most the rest of the packet, for which
      input byte ``i + k`` equals ``B[(a + 1 + k) mod 1024]``, where ``a`` is
      the node's history address, compared one byte at a time with every
      earlier byte already appended. Send the extension field.
   b. If C1 < 510, write the row ``h(key, x)`` as a valid row of tag G with
      codeword C1 and history address W (the address that ``x`` takes), and
      advance C1. If C1 = 510, send REINIT instead, advance G modulo 256,
      set C1 = 4 and C2 = 6, and clear row G (the new tag).
   c. If ``L > 0``, append the ``L`` bytes, skip them, and leave ``cur``
      empty. Otherwise ``cur`` becomes the single byte ``x``; append ``x``.

At the end of the packet, send ``cur`` if it is not empty (a node with an
empty extension field), then FLUSH and the padding.

Clearing row G at each REINIT makes a tag safe to reuse: a row written in
generation ``g`` is cleared in one of the generations ``g + 1`` to
``g + 256``, at or before the start of generation ``g + 256``.

The comparison in step 3a may reach bytes that the same extension has just
appended, which is how a repeat overlaps its own input. It never reaches a
byte at or after the current input byte, because a node's history address
always lies before the byte that follows the node. When the address equals
W, the comparison reads the byte appended 1024 bytes earlier. History row
``r`` byte ``k`` holds the byte appended at address ``4r + k``.

Decoding
~~~~~~~~

The decoder keeps its own history, codeword table, C1, C2 and G. It reads
tokens at its current C2. A codeword's string is its parent's string and its
character. The decoder enters each codeword when the byte that follows its
string is known: the first byte of the next token's output, or the first
byte of an extension. REINIT drops the table and any pending entry. An
extension copies ``L`` bytes one at a time from the history address after
the codeword's stored address. The project's reference model
(``model/lzjh.py``) and its independent decoder (``model/decode.py``) follow
this section, and every encoded case is decoded back to its input.

Differences from V.44
~~~~~~~~~~~~~~~~~~~~~

The format takes the LZJH method of ITU-T Recommendation V.44 (11/2000),
Data compression procedures, and shares its control codes, first codeword,
initial codeword size, bit order and FLUSH padding. A decoder built to the
Recommendation meets these differences:

================  ===============================  ===========================================
item              this format                      V.44
================  ===============================  ===========================================
ordinal           8 bits                           7 bits until a STEPUP before an ordinal
                                                   raises it to 8 (clause 7.11)
after a codeword  an extension field, ``0`` or     prefix ``1`` for a codeword, ``00`` for an
                  ``1`` and an 8-bit length        ordinal and ``01`` for an extension length
                                                   (clause 6.6)
extension length  8 bits, 1 to 255                 a code of 1 to 12 bits, 1 to 253 (clause 6.6)
extended string   the node and the first byte of   the node and the whole extension
                  the extension                    (clause 6.3.3)
next packet       its first token makes no string  the code after FLUSH makes a string with the
                  with the last one before FLUSH   code before it (clause 6.4)
history           circular, kept at REINIT         restarts at REINIT, which the encoder sends
                                                   when the history is full (clause 7.11)
================  ===============================  ===========================================

Lane
----

A lane compresses one channel at a time. Its units are the lookahead
buffer, trie search and update, the match-extend compare and the codeword
packer.

SRAM timing
~~~~~~~~~~~

The SRAMs deliver read data 5.15 ns after the clock at the slow corner, so
every SRAM output goes straight into a register. A lane drives its SRAM
request in cycle ``n`` (captured at the end of cycle ``n``); the word is
registered at the end of cycle ``n + 1`` and used in cycle ``n + 2``, which
also computes the next request. A dependent lookup therefore takes two
cycles, and trie search runs at one byte every two cycles. The trie SRAM is
free in the other cycle, which carries the insertion write or the REINIT
clear.

Trie search
~~~~~~~~~~~

The loop is: registered row, key compare, next key, hash, SRAM address. A
lookup whose key equals the pending insertion is answered from the insert
register, so a string that repeats at once (input ``aaa``) matches the node
made one byte earlier.

Match extension
~~~~~~~~~~~~~~~

On a miss after a node, the lane reads one history word per cycle from the
address after the node's stored address and compares up to four bytes a
cycle against the lookahead. A mismatch in the registered word stops the
extension in the same cycle. Consumed bytes stay in the lookahead until
their history word is written. A history byte whose address lies from the
written pointer up to, but not including, W is taken from the lookahead.
The byte at W itself is the one written 1024 bytes earlier, which the
history SRAM still holds. History words are written with
the byte mask in cycles with no extension read.

Lookahead and credits
~~~~~~~~~~~~~~~~~~~~~

The lookahead holds 32 bytes, as sixteen 16-bit transfers. The top sends a
transfer on ``ing_`` only with a credit for that lane; each lane starts with
16 credits, and returns one when a transfer's bytes are consumed and
written to the history.

Packer
~~~~~~

The packer turns tokens into 16-bit words, with a byte-valid pair and a
last flag on the word that ends a packet. It sends a word only with an
egress credit for its lane.

Partition
---------

Each partition has three context slots, each a 256x32 history SRAM and a
256x64 trie SRAM. Each lane is bound to one slot, and the third slot is the
shadow, which the context link loads and unloads. When the top rebinds a
lane, the lane takes the shadow slot and its old slot becomes the shadow. A
shadow turnaround swaps in place. The shadow steps through the 256 row
addresses, and each step reads or writes history row ``n`` and trie row
``n`` together, so both SRAMs of the slot are busy in the same cycle. The
new words of a row are written only after its old words have been read, and
the reads run ahead of the writes. The shadow reads in every cycle in which
its unload queue of five words has room for the step's words, and writes in
the other cycles. A queued word is sent with an unload credit, and the
context mover returns one for every word that it passes on to its write
data, so unload and load overlap. A clear writes zeros in place of the new
words.

Binding
~~~~~~~

A lane stops at every packet boundary. The partition counts the packets
whose first transfer has reached each lane. The top sends a bind for a lane
after the transfer that ends the lane's old run and no later than the new
run's first transfer. When the bind arrives, the packets already queued but
not begun still belong to the old run, so the lane resumes for each of them.
Once they have all begun, the lane starts with the bind's encoder state on
the shadow slot, and the partition reports the old state on ``ctl_end``.
With no bind pending, a lane resumes only when the first transfer of a
further packet has arrived. A partition takes one bind at a time: the next
is sent after ``ctl_end``, and every bind is followed by at least one
packet. The first bind of a lane that was never bound also gives
``ctl_end``, whose state is then meaningless.

A turnaround takes 512 steps, one read and one write at each address, and a
load or a clear alone takes 256 steps, so a load is bound by the link's 384
words. In the top-level testbench, from the mover's command to its end with
a memory that serves reads and writes independently, a turnaround of unload
with load took 573 to 576 cycles, unload with clear 520, an unload alone
463 to 465, a load alone 404 to 405 and a clear alone 264. With a memory that
serves one burst at a time a turnaround took 846 to 869 cycles, 855 on
average over the 32 turnarounds of the run ``switching``.

Every partition input is registered first, and every output comes from a
register. The SRAM output registers sit beside their SRAMs.

Context format
--------------

A context is 384 words of 64 bits at ``CTX_BASE + 4096 * channel``:

===========  ==============================================================
words        contents
===========  ==============================================================
``3j``       trie row ``2j``
``3j + 1``   history: row ``2j`` in [31:0] and row ``2j + 1`` in [63:32];
             byte ``k`` of a row is bits ``8k + 7 : 8k``
``3j + 2``   trie row ``2j + 1``
===========  ==============================================================

Here ``j`` runs from 0 to 127. History and trie rows alternate in the
context, so that a shadow step serves both SRAMs of a slot.

The context mover moves a context as 24 bursts of 16 beats, in word order.

Write data never wait for read data, and read data never wait for write
data, so the memory may serve the bursts one at a time in the order of their
addresses. In a turnaround, the read burst of context words ``16k`` to
``16k + 15`` is sent only after the last beat of the write burst of the same
words. The shadow has then read every row that the read burst loads, so it
writes the burst's words in cycles without reads, and it stops reading when
its unload credits run out. The write data come only from the shadow's
reads, so a write burst may pause between beats but is never held up by a
read burst. Other write bursts may come before or after that read burst.

The mover holds 2 read words and 8 unload words, one for each credit of the
unload link. It takes read data while its read buffer has room. A word that
reaches an empty unload buffer goes on to the write data in the same cycle,
together with its credit, so that the unload credit loop of 8 cycles moves a
word in every cycle. Up to two read bursts are outstanding. Write addresses
run up to five bursts ahead of the last write beat, so that a memory that
serves one burst at a time takes the writes in groups.

Channel scheduling
------------------

A channel's context lives in exactly one place at a time: memory, a shadow
slot, or a lane's slot. A lane is bound to at most one channel. A packet is
the bytes of one channel up to the beat with ``in_last``. A run is the
sequence of a channel's packets on one lane, and ends when the lane is
rebound.

Hints
~~~~~

A hint beat announces channel ``C`` and names its predecessor ``P`` on the
same lane. If ``P`` is bound to a lane with no successor, ``C`` becomes that
lane's successor and is loaded into the shadow of its partition once the
shadow is free. A hint is dropped when its channel is bound, is already a
successor, is in a shadow, has a beat waiting beside the ingress port, or
has a packet still queued at the egress. A hint whose predecessor is not bound, or whose
predecessor's lane already has a successor, is dropped, and the run is then
handled as unannounced. A hint for a failed channel is dropped. A hinted
channel that is leaving its lane or being written back is loaded only after
its last write response.

Run start
~~~~~~~~~

When the first data beat of ``C`` reaches the ingress:

1. If ``C`` is bound to a lane, its bytes go to that lane.
2. If ``C`` is a lane's successor and loaded in the shadow, the top sends
   the bind, and the lane is rebound at its packet boundary (see Binding),
   after consuming every transfer sent before the bind. A beat for a
   successor that is not loaded yet waits until it is.
3. Otherwise ``C`` is unannounced. The ingress holds the beat and asks for
   a lane once no earlier beat waits to enter its lane, because such a beat
   may open a packet on the lane that would be chosen. The scheduler picks
   a lane: an unbound lane first, else a lane whose channel
   is between packets and which has no successor, in round-robin order. When
   every lane between packets has a successor, it takes one whose successor
   has no waiting beat and is not being loaded. That lane loses its
   successor, whose later first beat starts an unannounced run, and a loaded
   copy of it is dropped without a write-back. The scheduler loads ``C``
   into that partition's shadow and rebinds the lane. If the
   shadow holds a successor whose run has not started and whose first beat
   is not waiting, the shadow's copy is dropped (it needs no write-back) and
   the waiting run is loaded. The successor stays its lane's successor and
   is loaded again later. The same hand-over applies when a hinted
   successor's first beat waits while the shadow holds the other lane's
   successor. Among the lanes that may be chosen, one whose partition holds
   no successor is preferred, and the context mover serves loads whose first
   beat is waiting ahead of the others.

The scheduler decides on a channel's descriptor row as updated by every
write still pending.

The egress port keeps order only within a lane, so a channel is given no
lane while a packet of it is still queued at the egress, that is, until
the packet's last beat has been offered at the port. An unannounced run's
first beat waits beside the port until then.

The ingress port stalls while a beat waits for its lane.

Write-back
~~~~~~~~~~

After a rebind the old slot is written back to memory. If a successor of a
different channel for the partition's other lane is waiting, the write-back
and its load share one shadow turnaround. A channel whose context is being written back is not
resident, so a beat for it waits and then starts an unannounced run. The
context mover reads a channel only after the write response of that
channel's last write-back.

A channel whose channel-valid bit is 0 has no saved context. Its load is a
clear and its encoder state is the initial one. The write response of its
first write-back sets the bit. Whether a load is a clear is decided when
the load starts, after the write response of the channel's last
write-back.

Errors
~~~~~~

An error response (SLVERR or DECERR) on a read or a write burst marks the
channel failed, records it, and raises ``s_axil_irq``. A failed load leaves
the shadow invalid and the lane keeps its channel. A failed channel's beats
are accepted and dropped. An error response removes the channel from every
lane's successor, and a failed channel is never loaded. A failed load still
completes its turnaround, so the unload in it is written back. Writing the channel's number to CHANNEL_RESET
clears its failed and channel-valid bits, and it then starts again from an
empty dictionary. CHANNEL_RESET is ignored while the channel is bound, in a
shadow, leaving its lane, or being written back up to its last write
response. A write-back ends at that response even when a load shares its
turnaround, and a successor that still waits for the shadow is not in it.

The ownership protocol is model-checked (see Langholm-CMP protocol models).

Egress
------

Each lane's 16-bit words are assembled into 64-bit beats in its own queue.
A per-lane FIFO of packet ends holds the channel and output byte count of
each packet, for up to four packets. The ingress sends a packet's start,
with its channel and lane, to the egress as it sends the packet's first
beat to the lane. It holds one start at a time, which waits while that
lane's FIFO is full, and no other packet starts meanwhile. A lane's words
wait in its queue until the start of their packet has been taken, because
a short packet can otherwise end before its entry exists. The port takes
beats from the lanes in round-robin order, one beat at a time. After a
stall, beats that passed through the egress buffer leave in the order they
were read from it (at most four are read ahead), taking turns with lanes
that hold no buffered beat. The 256x64
egress buffer holds eight 32-word lane queues and is written only while the
port stalls.

Byte counters
-------------

Two 256x32 SRAMs count each channel's input and output bytes. The input
count is added when the ingress passes a packet's last beat on to its lane,
and the output count when a packet's last egress beat is first offered at
the port. A failed channel's dropped packets are not counted.

Clocks, resets and modes
------------------------

=============  ===================================  ================
clock          source                               period (func)
=============  ===================================  ================
core_clk       input port                           6.667 ns
axil_clk       divide-by-two register on core_clk   13.333 ns
s_axil_aclk    axil_clk forwarded to an output      13.333 ns
=============  ===================================  ================

Transfers between core_clk and axil_clk are synchronous. In shift mode
``test_mode`` selects core_clk in place of the divided clock, and core_clk
runs at 40 ns.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at each level. The partitions get the top's synchronized reset
as a registered input. While it is asserted, the divider is held low by the
synchronized reset registered once more on core_clk. After ``rst_n``
falls, axil_clk rises at most once more, at the first rising edge of
core_clk, and is low from the second. ``s_axil_aresetn`` is released through a two-flop
synchronizer on axil_clk. In shift mode each reset synchronizer passes its
raw reset port, so a shift never resets a chain.

Modes are ``func`` (``test_mode`` and ``scan_en`` held at 0) and ``shift``
(both held at 1, core_clk at 40 ns). Clock gates are ``sg13g2_slgcp_1``
behind a wrapper, with ``test_mode`` on the test enable. Each of the top's
eight chains runs from its ``scan_in`` port through two chains of one
partition and then through the top's own flops to ``scan_out``, so the
partitions' scan inputs keep the nets of the synthesized netlist. No chain
ends on a synchronizer's first stage, and no lockup latch follows one.

Skew and insertion delay are measured on the flat design, the top and its
four partitions together, at the slow and the fast corner. The sinks of a
clock are the clock pins of its flip-flops, latches and SRAMs at every
level. A clock gate is part of the tree and not a sink, and its enable is
timed as a clock-gating check. The clock divider's register is part of the
tree too: its output clocks axil_clk's sinks and no data path, and it runs
ahead of core_clk's sinks so that axil_clk's sinks line up with them. Each arrival is taken midway between the early and the
late arrival, so that the 5% derates cancel. Insertion delay is the largest
arrival at a sink, counted from the core_clk port, which for axil_clk
includes the path through the divider. Skew is the largest minus the
smallest arrival over the sinks of one clock. Skew must stay within 0.7 ns
and insertion delay within 5.1 ns at both corners. The top's tree brings
each partition's clock pin to the mean arrival at the top's registers, less
the middle of the shortest and longest latency inside the partition, as its
timing view gives them, so that the partitions' registers and the top's
line up on average.

Clock trunks, the clock nets that drive no flip-flop, latch, clock gate or
SRAM, are routed on Metal4 and Metal5, and leave them only for the via stack
and jog of at most 3 um at a pin. That includes the net from the divider to
the clock mux and the net from the last buffer to the forwarded clock port
``s_axil_aclk``, whose pin is on Metal2. At the top only the root net has the tree's non-default
rule of double spacing. With it on every trunk, a trunk could drop onto a
buffer's pin only where three Metal4 tracks were free, and jogged on Metal2
and Metal3 elsewhere. The partition's tree keeps the rule on its upper
levels (18 nets). Buffers and inverters on a trunk stand clear of the Metal4
straps and the reserved tracks beside them, at both levels.

Sizing
------

The first synthesis of each level, with both lanes per partition, gave:

==============================  ============  =========  =================
level                           cells         registers  estimate
==============================  ============  =========  =================
``lzjh_partition``              25,106        2,604      24,000
``langholm_cmp`` (own logic)    44,601        8,393      24,000
==============================  ============  =========  =================

``LANES_PER_PARTITION`` is therefore 2, whose partition count lies nearest
the estimate; one lane would remove about 9,400 cells (the lane's own
synthesis) and leave the partition near 15,700. The top's own logic is
nearly twice the estimate. Most of it is the egress unit (per-lane word and
beat queues, about 11,800 cells) and the scheduler's 256-bit vectors.

Floorplan
---------

The die is the square of side S with the origin at its southwest corner,
and the cipher engine takes its northeast quarter. Three partitions are
stacked up the west edge (``u_partition2`` R0 at the bottom,
``u_partition1`` MX and ``u_partition0`` MX above it), and ``u_partition3``
lies in the southeast corner, mirrored about y. Every partition's pins are
on one edge, which faces the top region: the east edge of the west column
and the west edge of ``u_partition3``. The top region is the south block
between ``u_partition2`` and ``u_partition3``, the inner band above the
south block and ``u_partition3``, and the inner strip east of
``u_partition0``. No partition is turned by 90 degrees, because the
vertical and horizontal track pitches differ (0.48 um and 0.42 um).

The partitions' links, about 256 wires each, never pass a channel. A pin
corner split over two edges, as first planned, sends half of them through a
channel of at most 30 um, and the first global route of the top found 1423
nets to cross the channel between ``u_partition1`` and ``u_partition2`` over
282 tracks, because the southwest block then reached the rest of the top
region only through that channel.

Outline
~~~~~~~

The partition area P and the top region T are sized for 62% utilization
on the routed layout, counted as the utilization check counts it: cells of
class CORE and SRAMs over the level's region (the partition's outline, or
the L less the four partitions). The L has three quarters of the square:

.. math::

   \tfrac{3}{4} S^2 = T + 4P, \qquad S = 3q + 2c, \qquad p = P / q

The first outline (S = 3144.96 um) was sized for 62% at placement. Routed,
it read 71.7% in the partition and 71.0% in the top region on release 1.3,
because the shadow, the ingress skid buffer and the egress fix came after
it and because hold, timing and clock-tree cells add 6 to 8 points after
placement. The outline was then sized from those routed areas, measured
again, and sized once more:

=====================================  ==================  ==================  ==================
quantity                               release 1.3         first resizing      this outline
                                       (p18, t33)          (p19, t34)          (p21, t36)
=====================================  ==================  ==================  ==================
S                                      3144.96 um          3386.88 um          3427.2 um
partition cells and SRAMs, routed      969,974 um2         993,053 um2         981,475 um2
P                                      1,352,694 um2       1,571,616 um2       1,614,381 um2
partition, routed                      71.7%               63.2%               60.8%
top cells and SRAMs, routed            1,424,275 um2       1,431,805 um2       1,439,021 um2
T                                      2,007,304 um2       2,316,755 um2       2,351,753 um2
top region, routed                     71.0%               61.8%               61.2%
=====================================  ==================  ==================  ==================

=====================================  ==================
quantity                               value
=====================================  ==================
S                                      3427.2 um (255 x 13.44 um)
q                                      1125.6 um (670 x 1.68 um)
c                                      25.2 um (the channels of the west column)
p                                      1434.24 um (747 x 1.92 um)
die area S x S                         11,745,700 um2
inner strip S/2 - p                    279.36 um
south block S - 2p                     558.72 um
=====================================  ==================

With q a multiple of 1.68 um and S a multiple of 13.44 um, S = 3q + 2c
moves in steps of 40.32 um, so S = 3386.88 um and S = 3427.2 um were the
outlines within the die-area ceiling of the locked limits. At 3386.88 um the partition read 63.2%, because its
larger outline lengthened the lane-to-SRAM wires and timing repair rebuilt
more logic. S is a multiple of 13.44 um, which is a whole number of
four-track steps in both directions (1.92 um in x and 1.68 um in y), so the
reserved-track pattern lies at the same place in every partition however
it is mirrored.

Hold buffers are the largest class of the growth at both levels (2.9 points
in the partition and 2.5 in the top region, ``make area-breakdown``). In the
partition most of them delay SRAM inputs, whose hold window at the fast
corner is 0.29 to 0.37 ns against registers on the same clock. Only an
earlier SRAM clock would remove it, and that would cost the paths that
write the SRAMs, which are the partition's worst at sign-off, so the outline
is sized with them.

Partition
~~~~~~~~~

Each slot's SRAMs form a row, a 256x64 and a 256x32 side by side. The rows
of slots 0 and 1 lie along the partition's south edge, 181.44 um apart,
with their pins facing north and a 29 um gap between the two SRAMs, and the
row of slot 2 lies along the north edge from its west end with its pins
facing south and its two SRAMs 9.6 um apart, the least gap that keeps the
well spacing rule NW.b1. That gap holds no cell row, since a row piece
there reaches the grid only where a Metal4 strap happens to fall into it. Both rows next to the lane logic thus face it, and only slot
0's buses pass another row. They leave the 62.66 um gap between the south
rows through the three exits of slot 1's row (41, 29 and 41 um wide). The
gap holds slot 0's output registers, clock gates and SRAM tie cells alone,
and the exits beside the south rows hold no cells, because every other cell
there adds wires through the exits. Three rows stacked in the south would
send about 600 nets of two slots through those exits, which hold about 260
wires at the first global route.

The interface pins are on the east edge, between 33% and 87% of the
partition's height, beside the lane logic. They are on Metal3, except
``core_clk``, which is on Metal5 on a free track clear of the straps, so that
the clock tree's trunk runs on Metal4 and Metal5 from the pin. Each slot's output
registers, clock gates and SRAM tie cells are kept beside its SRAM pins, in
the gap between the south rows for slot 0 and in a 40 um band on the pin
side of the row for slots 1 and 2. The partition routes signals on Metal1 to
Metal5 only.

Top
~~~

Ingress pins are on the west edge in the channel between ``u_partition2``
and ``u_partition1``, on Metal3 and Metal5, and their wires run east along
it. Egress pins are on the inner edges of the cipher keep-out in the cipher
pin order, which ``flow/scripts/cipher_pin_order.tcl`` writes to
``flow/langholm_cmp/cipher_pin_order.txt``: handshake, last, keep and
channel up the cipher's west edge on Metal3, and data along its south edge
on Metal2 with byte 0 nearest the inner corner. The context port,
AXI4-Lite, clock, reset, scan and test pins (371 in all) are on the south
edge of the south block on Metal2 and Metal4, with ``core_clk`` at its
middle.

The top's SRAMs are placed from the logic they serve, not from the die's
edge. Both rows start 61.44 um east of ``u_partition3``'s west edge. The
descriptor table and, east of it, the input counter lie 20 um above
``u_partition3`` with their pins facing north, so that the descriptor
table's address and enable pins, at its middle, are the nearest to the
scheduler in the south block. The output counter and, east of it, the
egress buffer lie under the cipher keep-out with their pins facing south,
high enough that their halo covers the last cell row below the keep-out.
The south block holds no SRAM: at its south end one blocked the wires from
the south-edge pins, and at its north end the block's exit to the inner
band. The 20 um channel between ``u_partition3`` and the south SRAMs, and
the gap between those two, hold no cells, because wires from cells there
could leave only through that gap.

The scan inputs run from the south edge to the partitions north on
TopMetal1, whose resistance per square is a fifth of Metal5's, and east or
west on Metal5, since ``scan_in[0]`` runs 2.5 mm to ``u_partition0``.

Reserved tracks and power
~~~~~~~~~~~~~~~~~~~~~~~~~

Every fourth Metal5 track across the L and every fourth Metal4 track outside
the SRAMs is left out of the routing grid, counted from the top's origin.
Metal1 rails and Metal5 straps are both horizontal, so the partition's grid
is Metal1 rails, Metal4 straps, Metal5 straps and TopMetal1 straps. The
Metal4 and Metal5 straps are 0.96 um wide, centred between two reserved
tracks, a pair every 40.32 um (about 7% of each layer's tracks). The
TopMetal1 straps are 3.2 um wide, a pair every 160.32 um (about 11% of its
tracks), mirror-symmetric, and the partition's supply pins are on them. The
top's grid is Metal4, Metal5 and TopMetal1 in the top region. Its Metal5
straps run at a pitch of 58.8 um from a VDD and VSS pair in the lower
channel of the west column, and the upper channel has a pair of its own,
since no pitch near 60 um divides the distance between the channels (685 x
1.68 um). The top's TopMetal1 straps keep the partition's pitch of 160.32
um with a pair spacing of 58.32 um, which keeps every strap 10 um from the
partitions' east and west edges and clear of the partitions' straps and
their stubs. Each partition
strap end that faces a channel or the top region is carried on by a
TopMetal1 stub to the nearest top Metal5 strap of its net and joined to it
there. Each partition strap is also covered by a top strap and is a supply
pin of the top, so that the chip's TopMetal2 feeds the partitions where it
crosses them. On the reserved Metal4 and Metal5 lines the detailed router meets a
thin obstruction, which keeps its jogs and via pads off them. The static IR-drop
limit of 3% is shared 1.5% to the top and 1.5% to the partition.

Budgets
-------

=============================================  ============================================
item                                           figure
=============================================  ============================================
setup at the slow corner, 5% OCV, 200 ps       6.667 ns (6.666 ns at the top, so that the
uncertainty                                    divided clock stays within 13.333 ns)
SRAM read to register                          5.15 to 5.46 ns, 5.41 to 5.73 ns with the
                                               late derate, plus setup and uncertainty:
                                               within 6.0 ns only with the register beside
                                               the SRAM and a load of one pin
partition link                                 3.333 ns on each side of a registered link
hold at the fast corner, 50 ps uncertainty     0 ns slack
=============================================  ============================================

The lane's trie loop drives the SRAM address from the registered row
through the key compare, the next key and the hash in the same cycle, so
the SRAM input registers of the architecture are the lane's own loop
registers. The SRAM output registers sit beside the SRAMs.

Throughput
~~~~~~~~~~

Trie search runs at one byte every two cycles, so eight lanes give exactly
4.0 bytes a cycle; the margin comes from match extension at up to four
bytes a cycle. In the lane's unit bench (64-byte packets, boundary overhead
included) text took 2.03 cycles a byte, incompressible data 2.09 and long
repeats 0.81. On short text packets extensions are rare, so the eight
lanes stay near 3.9 bytes a cycle there; the workload figure of the
top-level bench decides the goal.

Over the measured window of the run ``workload`` the lanes were busy in
95% of their cycles, and the ingress took 4070 bytes per thousand cycles.
About half of the rest is lost while a lane waits for a context. Its
stream's next beat then stops the ingress port, so every other lane runs dry
once its lookahead and ingress buffer are empty. Such waits come mostly from
a loaded successor that gives way to the other lane's run, whose load then
takes about 400 cycles after its first beat arrives.

Latency
~~~~~~~

The flush latency limit of 36 cycles counts from the cycle in which the
packet's last ingress transfer reaches the lane. The table counts from the
ingress pin, for a last beat of 8 bytes whose tokens carry no extension.

=============================================  ======
step                                           cycles
=============================================  ======
ingress pin and channel mouth registers        2
ingress buffer and lookup                      3
ingress serializer and link registers          3
partition input register to the lookahead      1
trie search of the last beat (8 bytes)         16
last token, FLUSH and the packer word          2
egress arbiter and link registers              2
egress assembly and port register              3
total                                          32
=============================================  ======

The lane's unit bench measured 17 cycles from the last ingress transfer of
an 8-byte packet to its last output word on an idle lane, and the egress
unit's bench 2 to 4 cycles from its link register to the port.

Extensions lengthen the trie search. The top-level bench's workload run
measures one-beat packets of 8 bytes on idle lanes, on dictionaries with
9-bit codewords and with tokens that include extensions. The worst took 32
cycles from the lane's lookahead to the last output beat, and 41 from the
ingress pin. The lookahead is reached 5 cycles after the pin transfer plus
one cycle for each 16-bit transfer of the beat.

Equivalence
-----------

The routed netlist of each level is proved equal to the RTL in CI, with the
partitions and SRAMs as black boxes at the top. Scan is taken out of the
comparison: ``scan_en`` is held at 0, the scan outputs are removed from
both sides, and the partitions' chain inputs are reconnected as the RTL
connects them. The resets are held for the first eight cycles.

The partition's routed netlist is proved against the RTL directly. The top
is proved in two steps that chain: the synthesized netlist against the RTL,
and the routed netlist against the synthesized one. Each step proves that
every behaviour of its netlist after the reset is a behaviour of its
reference, so the routed top's behaviours are the RTL's. The direct proof of
the routed top found no relation between the registers within its 900 s on
runs t26, t28 and t31; the two steps took under 10 s on run t31's layout.
