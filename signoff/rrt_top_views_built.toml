[[macro]]
name = "rrt_slice"
lef = "build/rrt_slice/abstract/rrt_slice.lef"
gds = "build/rrt_slice/final.gds"
lib = { slow = "build/rrt_slice/abstract/rrt_slice_ss.lib", typical = "build/rrt_slice/abstract/rrt_slice_tt.lib", fast = "build/rrt_slice/abstract/rrt_slice_ff.lib" }

[[macro]]
name = "rrt_nack"
lef = "build/rrt_nack/abstract/rrt_nack.lef"
gds = "build/rrt_nack/final.gds"
lib = { slow = "build/rrt_nack/abstract/rrt_nack_ss.lib", typical = "build/rrt_nack/abstract/rrt_nack_tt.lib", fast = "build/rrt_nack/abstract/rrt_nack_ff.lib" }

