include = "signoff/rrt_slice.limits.toml"
design = "designs/rrt_slice.json"

[files]
synth = "build/rrt_slice/synth.v"
odb = "build/rrt_slice/final.odb"
gds = "build/rrt_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrt_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrt_slice_shift.sdc"]

# Port budgets: the top's clock-to-output plus the spine wire on inputs,
# and the spine wire plus the top's setup on outputs (design plan,
# section Partition port budgets).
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
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# The bench runs the whole top, so the NACK partition's memories need their
# models too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
