[[macro]]
name = "rrt_slice"

[[macro]]
name = "rrt_nack"
