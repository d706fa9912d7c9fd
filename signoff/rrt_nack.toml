include = "signoff/rrt_nack.limits.toml"
design = "designs/rrt_nack.json"

[files]
synth = "build/rrt_nack/synth.v"
odb = "build/rrt_nack/final.odb"
gds = "build/rrt_nack/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrt_nack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrt_nack_shift.sdc"]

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
