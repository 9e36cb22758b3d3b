include = "signoff/langholm_cmp.limits.toml"
design = "designs/langholm_cmp.json"
patience = 3

[files]
synth = "build/flow/langholm_cmp/synth.v"
def = "build/flow/langholm_cmp/final.def"
gds = "build/flow/langholm_cmp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lzjh_partition"
lef = "build/flow/lzjh_partition/abstract/lzjh_partition.lef"
gds = "build/flow/lzjh_partition/final.gds"
lib = { slow = "build/flow/lzjh_partition/abstract/lzjh_partition_slow.lib", typical = "build/flow/lzjh_partition/abstract/lzjh_partition_typ.lib", fast = "build/flow/lzjh_partition/abstract/lzjh_partition_fast.lib" }

# The kit's extra rules are left out at the top, as a release leaves them out above 10,000 cells.
# Their deck had run for 3 h 20 min on the top's GDS (run t43) without ending. The partition's
# sign-off runs them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/langholm_cmp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/langholm_cmp/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*", "m_axi_wstrb*", "s_axil_bresp*", "s_axil_rresp*"]
reason = "every context burst is 16 beats of 8 bytes, INCR, with all strobes, and every register access is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb[1]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]"]
reason = "registers are word-aligned, and their fields take bits 0 to 7 and 20 to 31 of the write data, so byte lane 1, its strobe and bits 16 to 19 are not stored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the register clock's flops to core_clk's, inserted at stitching"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
modes = ["func"]
reason = "the register port reset, released through a two-flop synchronizer on axil_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axil_aresetn"]
modes = ["shift"]
reason = "in shift mode each reset synchronizer passes its raw reset port, so a shift never resets a chain"

[[mutants.keep]]
module = "clock_gate"
reason = "the gate cell's latch must open on the low phase as the kit cell does; it is simulated as written"

[[mutants.keep]]
module = "clock_divider"
reason = "the divided clock is a clock, simulated as written"

[[mutants.keep]]
module = "clock_mux"
reason = "the clock mux is a clock path, simulated as written"

# Each partition counts at its power under the top's workload (24.48 mW, run p10), not at that of
# its own bench's traffic run (17.34 mW), which stalls the lanes and holds back credit on purpose.
[power]
macro_mw.lzjh_partition = 24.48
