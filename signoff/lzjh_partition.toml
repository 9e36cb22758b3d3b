include = "signoff/lzjh_partition.limits.toml"
design = "designs/lzjh_partition.json"
patience = 3

[files]
synth = "build/flow/lzjh_partition/synth.v"
def = "build/flow/lzjh_partition/final.def"
gds = "build/flow/lzjh_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/lzjh_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzjh_partition/shift.sdc"]

# link budgets: half of the period on each side of the registered links
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ctl_bind_state[31]", "ing_keep[0]"]
reason = "the encoder state word's top bit is reserved, and a link transfer always holds its first byte, so its first byte-valid bit is always 1"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's synchronized reset, synchronized again here"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizer passes the raw reset port, so a shift never resets a chain"

# the sustained traffic run gives the partition's activity
[power]
workload = "test=traffic"
