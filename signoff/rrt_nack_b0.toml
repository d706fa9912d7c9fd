include = "signoff/rrt_nack.limits.toml"
design = "designs/rrt_nack.json"

[files]
synth = "build/rrt_nack/synth.v"
odb = "build/b0/rrt_nack/final.odb"
gds = "build/b0/rrt_nack/final.gds"

# B0 ECO
# The ECO starts from the routed A0 database. It adds, resizes and moves
# data-path cells and reroutes their nets, so the netlist, the placement
# and the base layers are not kept.
[frozen]
start = "build/b0/rrt_nack/a0.odb"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_core"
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
sdc = ["constraints/rrt_nack_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrt_nack_shift_b0.sdc"]

# Port budgets: the top's clock-to-output plus the spine wire on inputs,
# and the spine wire plus the top's setup on outputs (design plan,
# section Partition port budgets).
# The descriptor port adds the short top-level path to the tx pins.
# tx_ready's minimum delay is that path's at FF, and its maximum delay the
# top's real path with the derates on both clock paths and room for the
# top's hold delay (design plan, sections Partition port budgets and The
# tx_ready window).
[[timing.port]]
name = "tx_*"
input_ns = [0.010, 0.82]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.25]
output_ns = [0.0, 3.25]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"


# The bench runs the whole top, so the slices' memories need their models too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]
