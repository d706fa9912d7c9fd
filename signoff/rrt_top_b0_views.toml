# The levels check reads each partition's whole B0 run under the folder
# that make signoff gives it.
[[macro]]
name = "rrt_slice"
lef = "build/b0/rrt_slice/abstract/rrt_slice.lef"
gds = "build/b0/rrt_slice/final.gds"
lib = { slow = "build/b0/rrt_slice/abstract/rrt_slice_ss.lib", typical = "build/b0/rrt_slice/abstract/rrt_slice_tt.lib", fast = "build/b0/rrt_slice/abstract/rrt_slice_ff.lib" }
report = "build/signoff/rrt_slice_b0/report.json"

[[macro]]
name = "rrt_nack"
lef = "build/b0/rrt_nack/abstract/rrt_nack.lef"
gds = "build/b0/rrt_nack/final.gds"
lib = { slow = "build/b0/rrt_nack/abstract/rrt_nack_ss.lib", typical = "build/b0/rrt_nack/abstract/rrt_nack_tt.lib", fast = "build/b0/rrt_nack/abstract/rrt_nack_ff.lib" }
report = "build/signoff/rrt_nack_b0/report.json"
