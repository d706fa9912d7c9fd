include = ["signoff/rrt_top.limits.toml", "signoff/rrt_top_b0_views.toml", "signoff/rrt_top_bumps.toml"]
design = "design.json"

[files]
synth = "build/rrt_top/synth.v"
odb = "build/b0/rrt_top/final.odb"
gds = "build/b0/rrt_top/final.gds"

# B0 ECO
# The ECO starts from the routed A0 database. It adds, resizes and moves
# data-path cells and reroutes their nets, so the netlist, the placement
# and the base layers are not kept.
[frozen]
start = "build/b0/rrt_top/a0.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Instances added, removed, resized or moved, as a share of the placed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0

[[mode]]
name = "func"
sdc = ["constraints/rrt_top_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrt_top_shift_b0.sdc"]

# PORTS
# The specification's budgets hold in both modes. In shift the tester gets
# 30% of the 10 ns period on the chain ports.
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vd*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through two-flop synchronizers (u_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "partition_reset_n"]
reason = "register request and acknowledge levels and the core ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["hold_address", "hold_write", "hold_wdata"]
reason = "held by the AHB slave while the request is high; the core captures them on the synchronized request rise"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
reason = "held by the core while the acknowledge is high; the slave samples them on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rx*_hdr[35]", "rx*_hdr[36]", "rx*_hdr[37]", "rx*_hdr[38]", "rx*_hdr[39]"]
reason = "only opcode bits [7:5] decide whether a header carries a reliable-connection opcode"

[[allow]]
what = "unread_input"
names = ["rx*_hdr[44]", "rx*_hdr[45]", "rx*_hdr[46]", "rx*_hdr[47]", "rx*_hdr[48]", "rx*_hdr[49]",
         "rx*_hdr[50]", "rx*_hdr[51]", "rx*_hdr[52]", "rx*_hdr[53]", "rx*_hdr[54]", "rx*_hdr[55]",
         "rx*_hdr[56]", "rx*_hdr[57]", "rx*_hdr[58]", "rx*_hdr[59]", "rx*_hdr[60]", "rx*_hdr[61]",
         "rx*_hdr[62]", "rx*_hdr[63]"]
reason = "reserved header bits are not read"

[[allow]]
what = "unread_input"
names = ["rx*_hdr[64]", "rx*_hdr[65]", "rx*_hdr[66]", "rx*_hdr[67]", "rx*_hdr[68]", "rx*_hdr[69]",
         "rx*_hdr[70]", "rx*_hdr[87]", "rx*_hdr[88]", "rx*_hdr[89]", "rx*_hdr[90]", "rx*_hdr[91]",
         "rx*_hdr[92]", "rx*_hdr[93]", "rx*_hdr[94]", "rx*_hdr[95]",
         "rx_time[0]", "rx_time[1]", "rx_time[2]", "rx_time[3]", "rx_time[4]", "rx_time[5]", "rx_time[6]",
         "rx_time[23]", "rx_time[24]", "rx_time[25]", "rx_time[26]", "rx_time[27]", "rx_time[28]",
         "rx_time[29]", "rx_time[30]", "rx_time[31]"]
reason = "time is kept in 128 ns ticks, bits [22:7] of the nanosecond counts"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are whole 32-bit words and other sizes get an ERROR"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start an access, and IDLE and BUSY both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 23"
