Langholm-CMP interface
======================

This manual gives what is seen at the ports and registers of
``langholm_cmp`` and at the links of ``lzjh_partition``. The compression
format and the scheduling rules are in the specification (Langholm-CMP
specification).

Top ports
---------

Every port but ``s_axil_*`` is timed on the rising edge of ``core_clk``.
Valid/ready handshakes follow AMBA AXI4-Stream: a transfer happens in a cycle
with both valid and ready high, and valid never waits for ready.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  ====================================================
port            dir  width  function
==============  ===  =====  ====================================================
core_clk        in   1      core clock, 150 MHz
rst_n           in   1      core reset, active low, asynchronous assertion
test_mode       in   1      1 in scan shift: clocks and resets bypassed
scan_en         in   1      scan shift enable
scan_in         in   8      scan chain inputs
scan_out        out  8      scan chain outputs
==============  ===  =====  ====================================================

Ingress stream
~~~~~~~~~~~~~~

==============  ===  =====  ====================================================
port            dir  width  function
==============  ===  =====  ====================================================
in_valid        in   1      beat valid
in_ready        out  1      beat accepted
in_data         in   64     bytes, byte 0 in [7:0] first
in_keep         in   8      byte valid, contiguous from bit 0, never 0
in_channel      in   8      channel of the beat
in_last         in   1      last beat of a packet
in_hint         in   1      hint beat: announces ``in_channel``, whose run
                            follows the run of channel ``in_data[7:0]`` on the
                            same lane; carries no data
==============  ===  =====  ====================================================

Only a packet's last beat may have fewer than eight bytes. ``in_keep`` and
``in_last`` are ignored on a hint beat. A run's first data beat must come
after the last beat of its predecessor's run; with several hints for a
channel, after the last beat of every predecessor they name. Beats of
different channels may interleave, but at most eight channels (one a lane)
may be inside a packet at one time.

The port follows the AXI4-Stream handshake as seen at the pins. A beat is
taken in every cycle in which ``in_valid`` and ``in_ready`` are both high,
and in no other cycle. A beat that is offered must stay unchanged until it
is taken, and ``in_ready`` may fall in any cycle, also while a beat is
offered.

Every ingress input goes into a register with no logic in front of it, and
``in_ready`` is driven by a register. These registers and a second stage
behind them stand at the far end of the pin channel, which has room for the
port's wires but not for cells, so each port wire has one buffer beside its
pin and the rest of the cycle to cross the channel. The ingress buffer behind these registers
decides in each cycle whether ``in_ready`` is high two cycles later, and a
beat taken at the port is written into the buffer two cycles after it is
taken. The buffer sets ``in_ready`` high only while it has a free entry,
after the current cycle, for each of the four beats that can reach it within
the round trip, so every beat taken is kept. It reopens while it still holds
beats for the three cycles before the first beat taken after the rise of
``in_ready`` arrives, so that it does not run empty while the source offers
beats.

==============================================  ========
quantity                                        value
==============================================  ========
ready latency, buffer decision to ``in_ready``  2 cycles
beat latency, port to buffer                    2 cycles
round trip                                      4 cycles
skid depth                                      4 beats
entries of the ingress buffer                   7 beats
==============================================  ========

Egress stream
~~~~~~~~~~~~~

==============  ===  =====  ====================================================
port            dir  width  function
==============  ===  =====  ====================================================
out_valid       out  1      beat valid
out_ready       in   1      beat accepted
out_data        out  64     compressed bytes, byte 0 in [7:0] first
out_keep        out  8      byte valid, contiguous from bit 0
out_channel     out  8      channel of the beat
out_last        out  1      last beat of a packet's output
==============  ===  =====  ====================================================

Each packet's output is a whole number of bytes and ends with FLUSH. Only a
packet's last output beat may have fewer than eight bytes. Beats of
different channels may interleave; a channel's beats keep their order.

Context port
~~~~~~~~~~~~

An AXI4 master with 64-bit data, 32-bit addresses and a single ID (no ID
signals). Every burst is INCR, 16 beats of 8 bytes, and never crosses a
4 KB boundary. Every write strobe is set.

Write data never wait for read data, and read data never wait for write
data, so the memory may serve reads and writes one burst at a time in the
order of their addresses. In an operation that unloads one channel and loads
another, the read burst at context word ``16k`` is sent only after the last
beat of the write burst at context word ``16k``, because the partition
writes a loaded word only into a row whose old word it has already read.
Later write bursts may come before or after that read burst.

A write address may be sent before its data are ready, and write data may
come before their address. ``m_axi_wvalid`` may fall between the beats of a
burst. At most five write bursts have their address sent and their last
beat not yet accepted, and at most two read bursts are outstanding.
``m_axi_rready`` comes from a register. It is high after every cycle of an
operation that loads in which the engine's two-beat read buffer is not left
full, and low otherwise. The buffer fills only while all 8 credits of the
load link are in use, and it drains without any further write beat.

==================  ===  =====  ==================================================
port                dir  width  function
==================  ===  =====  ==================================================
m_axi_awvalid       out  1      write address valid
m_axi_awready       in   1      write address ready
m_axi_awaddr        out  32     write address
m_axi_awlen         out  8      always 15
m_axi_awsize        out  3      always 3
m_axi_awburst       out  2      always 1 (INCR)
m_axi_wvalid        out  1      write data valid
m_axi_wready        in   1      write data ready
m_axi_wdata         out  64     write data
m_axi_wstrb         out  8      always 0xFF
m_axi_wlast         out  1      last beat of a burst
m_axi_bvalid        in   1      write response valid
m_axi_bready        out  1      write response ready
m_axi_bresp         in   2      write response
m_axi_arvalid       out  1      read address valid
m_axi_arready       in   1      read address ready
m_axi_araddr        out  32     read address
m_axi_arlen         out  8      always 15
m_axi_arsize        out  3      always 3
m_axi_arburst       out  2      always 1 (INCR)
m_axi_rvalid        in   1      read data valid
m_axi_rready        out  1      read data ready
m_axi_rdata         in   64     read data
m_axi_rresp         in   2      read response
m_axi_rlast         in   1      last beat of a burst
==================  ===  =====  ==================================================

The memory side must be reset with ``rst_n``, since a burst cut short by
the reset is not completed.

Register port
~~~~~~~~~~~~~

An AXI4-Lite slave with 32-bit data and 12-bit byte addresses, on
``s_axil_aclk``, which the engine drives. Only whole-word accesses are
supported; ``s_axil_wstrb`` bits that are 0 keep the byte.

==================  ===  =====  ==================================================
port                dir  width  function
==================  ===  =====  ==================================================
s_axil_aclk         out  1      register clock, core_clk divided by two
s_axil_aresetn      in   1      register port reset, active low
s_axil_awvalid      in   1
s_axil_awready      out  1
s_axil_awaddr       in   12
s_axil_wvalid       in   1
s_axil_wready       out  1
s_axil_wdata        in   32
s_axil_wstrb        in   4
s_axil_bvalid       out  1
s_axil_bready       in   1
s_axil_bresp        out  2      always OKAY
s_axil_arvalid      in   1
s_axil_arready      out  1
s_axil_araddr       in   12
s_axil_rvalid       out  1
s_axil_rready       in   1
s_axil_rdata        out  32
s_axil_rresp        out  2      always OKAY
s_axil_irq          out  1      interrupt, level, active high
==================  ===  =====  ==================================================

Registers
---------

=========  ==============  ======  =====  ============================================
address    name            access  reset  contents
=========  ==============  ======  =====  ============================================
0x000      ID              RO      const  0x4C43_0100
0x004      CONTROL         RW      0      [0] ENABLE: the ingress accepts beats
0x008      CTX_BASE        RW      0      [31:20] base of the context region
0x00C      STATUS          RO      0      [7:0] lane bound, [15:8] lane in a packet,
                                          [19:16] shadow busy, [24] mover busy
0x010      IRQ_STATUS      W1C     0      [0] context error
0x014      IRQ_ENABLE      RW      0      [0] context error
0x018      ERROR_INFO      RO      0      [7:0] channel, [9:8] response,
                                          [10] 1 for a write, [31] valid
0x01C      CHANNEL_RESET   WO      .      [7:0] channel to restart
0x800+4c   INPUT_COUNT     RO      0      input bytes of channel c
0xC00+4c   OUTPUT_COUNT    RO      0      output bytes of channel c
=========  ==============  ======  =====  ============================================

Other addresses read as 0, and writes to them are ignored. Reserved bits
read as 0 and ignore writes. CHANNEL_RESET reads as 0, and a write to it with
``s_axil_wstrb[0]`` at 0 does nothing. ``s_axil_irq`` is
high while ``IRQ_STATUS[0] & IRQ_ENABLE[0]``. ERROR_INFO keeps the first
error after IRQ_STATUS[0] was last cleared, and clearing IRQ_STATUS[0] clears
it. The counters wrap modulo 2**32.

Partition links
---------------

Global lane ``g`` is local lane ``g mod 2`` of partition ``g / 2``. Every
link signal is registered at both ends.

=====================  ===  =====  ===============================================
port                   dir  width  function
=====================  ===  =====  ===============================================
core_clk               in   1
rst_n                  in   1      the top's synchronized reset, registered
test_mode              in   1
scan_en                in   1
scan_in                in   4
scan_out               out  4
ing_valid              in   1      byte transfer to a lane
ing_lane               in   1      local lane
ing_data               in   16     first byte in [7:0]
ing_keep               in   2      01 or 11
ing_last               in   1      the transfer ends a packet
ing_credit             out  2      one pulse per freed transfer, per lane
egr_valid              out  1      packer word from a lane
egr_lane               out  1
egr_data               out  16     first byte in [7:0]
egr_keep               out  2      01 or 11
egr_last               out  1      the word ends a packet's output
egr_credit             in   2      one pulse per freed word, per lane
ctx_cmd_valid          in   1      shadow operation
ctx_cmd_unload         in   1      send the shadow's words on the unload link
ctx_cmd_load           in   1      write words from the load link
ctx_cmd_clear          in   1      write zeros
ctx_load_valid         in   1      load word, in context word order
ctx_load_data          in   64
ctx_load_credit        out  1      one pulse per freed load word
ctx_unload_valid       out  1      unload word, in context word order
ctx_unload_data        out  64
ctx_unload_credit      in   1      one pulse per freed unload word
ctx_done               out  1      the shadow operation is complete
ctl_bind_valid         in   1      rebind a lane to the shadow at its next
                                   packet boundary
ctl_bind_lane          in   1
ctl_bind_state         in   32     encoder state of the new channel
ctl_end_valid          out  1      a lane was rebound
ctl_end_lane           out  1
ctl_end_state          out  32     encoder state of the channel that left
=====================  ===  =====  ===============================================

Credits start at 16 per lane on ``ing_``, 8 per lane on ``egr_``, and 8 on
each context link, and the sender keeps the count. A shadow operation is one
of: unload alone, load alone, clear alone, unload with load, or unload with
clear. ``ctx_done`` follows its last SRAM write and its last unload word. In
an unload with load or clear, a row is written only after its old word has
been read, and the reads go ahead of the writes as far as the unload credits
allow. A load word for a row not yet read waits in the partition, and its
credit returns after the row has been written. A bind is sent only while the
shadow holds the new channel's context and no shadow operation is under way.
After ``ctl_end_valid`` the old slot is the shadow.

A load followed by an unload of the same shadow, with no bind in between,
returns the 384 loaded words bit for bit. This includes bits 17:0 of the
trie rows, which the context format holds at zero but the shadow stores as
they are loaded.

While ``egr_valid`` is 0, ``egr_lane``, ``egr_data``, ``egr_keep`` and
``egr_last`` hold the values of the last word sent. Reset sets ``egr_last``
to 0 and leaves the other three undefined until the first word.

The partition synchronizes its ``rst_n`` again. With ``test_mode`` at 0, it
leaves reset at the second rising edge of ``core_clk`` after its ``rst_n``
rises. A transfer, credit pulse, command or bind presented at the first or
second of these edges is lost, and one presented at the third edge is taken.
While ``rst_n`` is low, and up to and including the second edge,
``ing_credit``, ``egr_valid``, ``ctx_load_credit``, ``ctx_unload_valid``,
``ctx_done`` and ``ctl_end_valid`` are 0.

Resets
------

=================  ==========  =====================================================
reset              minimum     what it clears
=================  ==========  =====================================================
rst_n              16 cycles   everything on core_clk and the register file's
                   (core_clk)  configuration: bindings, shadows, the channel-valid and
                               failed vectors, every queue and credit, the context
                               mover, CONTROL, CTX_BASE, IRQ_ENABLE, IRQ_STATUS and
                               ERROR_INFO; the byte counters are cleared afterwards
s_axil_aresetn     4 cycles    the AXI4-Lite handshake and response state only
                   (axil_clk)
=================  ==========  =====================================================

``rst_n`` is asserted asynchronously. While the synchronized reset is low,
``in_ready``, ``out_valid``, every ``m_axi_*`` valid and ready, and
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are 0, so the
register port takes no new transfer. After ``rst_n`` falls, ``s_axil_aclk``
rises at most once more, at the first rising edge of ``core_clk``, and is low
from the second. After ``rst_n`` is released, the byte counters
are cleared in 256 cycles, and ``in_ready`` stays 0 until that is done and
CONTROL.ENABLE is set. Every channel then starts from an empty dictionary.
A burst on the context port that the reset cuts short is abandoned, so the
memory side must be reset with ``rst_n``.

The register master need not be reset with ``rst_n``. A response that the
register port has offered stays offered through ``rst_n``, with its data
unchanged, at every rising edge of ``s_axil_aclk`` until the master takes it.
A register transfer that ``rst_n`` cuts short is answered with OKAY after the
release. Such a write leaves the configuration at its reset values, and such
a read returns the register's value when its address was taken, or 0 for a
counter.

``s_axil_aresetn`` alone leaves the engine running: the configuration, the
channels, the context moves and the counters are not disturbed. While it is
low, and for two cycles of ``axil_clk`` after it is released, the AXI4-Lite
port accepts nothing. A transaction cut short by it is lost and gets no
response. It must be asserted while ``s_axil_aclk`` runs, that is, while
``rst_n`` is high, and at power-up, because ``rst_n`` does not clear the
port's handshake state.

Requests that meet
------------------

=============================================  ==========================================
case                                           outcome
=============================================  ==========================================
the same channel hinted twice                  the second hint is dropped
a hint for a bound, loaded or waiting channel  dropped
a hint whose predecessor is not bound          dropped; the run starts unannounced
two hints for the lanes of one partition       the second waits until the shadow is free;
                                               if its first beat arrives first, the other
                                               successor's copy gives way and is loaded
                                               again later
a beat for a channel being written back        the ingress stalls until the write-back
                                               ends, then the run starts unannounced
an unannounced run, every free lane reserved   it takes a lane whose successor has no
                                               waiting beat and is not being loaded,
                                               and that successor's hint is dropped
a run whose earlier output is still queued     its first beat waits until the channel's
                                               earlier packets have left the egress, and
                                               a hint for it is dropped
both lanes of a partition end runs together    one shadow turnaround each, in the order
                                               of their first beats
a register read during a counter update        the value before or after the update,
                                               never a mix
an AXI4-Lite write and read together           both are served; their order is free
CHANNEL_RESET for a resident channel           ignored
a context error while another is pending       the first stays in ERROR_INFO;
                                               IRQ_STATUS stays set
IRQ_STATUS cleared as a context error arrives  either order; an error after the clear
                                               stays in ERROR_INFO with IRQ_STATUS set
CTX_BASE written while contexts move           moves under way finish at the old base
=============================================  ==========================================
