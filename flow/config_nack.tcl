set design rrt_nack
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set partitions {}

# FLOORPLAN
set utilization 0.54
set aspect_ratio [expr {228.0 / 32.0}]
set core_margin 1.08
set macro_halo 2.16
set event_band_height 36.0
# Repair adds about 8% to the synthesized cell area (scan enable tree,
# port buffers and slew repair), so the outline is sized for it.
set placement_growth 1.08
set placement_density 0.60

# ROUTING AND POWER
set route_threads 6
set min_signal_layer M2
set max_signal_layer M6
set supply_pin_layer M6
set strapped_macros {fakeregfile_64x64}  ;# macros with M5 straps of their own

# SCAN
set scan_enable_port scan_en
