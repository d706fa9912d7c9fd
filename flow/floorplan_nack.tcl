source [file dirname [info script]]/common.tcl

set_thread_count 4
read_kit
read_verilog $build_dir/synth.v
link_design $design

# OUTLINE
lassign [size_core $utilization $aspect_ratio $placement_growth] core_width core_height
make_outline $core_width $core_height
lassign [core_box] core_left core_bottom core_right core_top
set core_middle [expr {($core_bottom + $core_top) / 2}]
set band_bottom [expr {$core_middle - $event_band_height / 2}]
set band_top [expr {$core_middle + $event_band_height / 2}]

# PACING BANKS
# The banks bracket the band where the events arrive from the spine,
# mirrored so that their pins face east into the logic.
set pacing_bank0 [find_macro u_pacing_bank0.*]
set pacing_bank1 [find_macro u_pacing_bank1.*]
lassign [macro_size $pacing_bank0] pacing_width pacing_height
place_on_grid $pacing_bank0 $core_left [expr {$band_bottom - $pacing_height}] MY
place_on_grid $pacing_bank1 $core_left [expr {$band_top + 0.048}] MY  ;# one track up, as y snaps down

# DESCRIPTOR QUEUE
# Placed below the lower pacing bank, so that the two pin edges do not
# share one narrow channel. It stands one halo in from the east edge. Its
# 8.36 um width meets only one or two pairs of the 5.4 um core straps on M5,
# whose vias then carried all of its supply current (1.37% of drop flush
# with the edge in run nack-r2, 1.21% set back in run nack-r3), so the grid
# script gives it M5 straps of its own on a finer pitch.
set queue [find_macro u_descriptor_queue.*]
lassign [macro_size $queue] queue_width queue_height
lassign [box_of $pacing_bank0] - pacing_bottom
set queue_bottom [expr {$pacing_bottom - 2 * $macro_halo - $queue_height}]
place_on_grid $queue [expr {$core_right - $macro_halo - $queue_width}] $queue_bottom R0
lassign [box_of $queue] - queue_bottom

check_macros
add_macro_halos $macro_halo

# PINS
set tx_region "right:[expr {$queue_bottom - 24}]-[expr {$queue_bottom - 2}]"
set band_region "left:[expr {$band_bottom + 2}]-[expr {$band_top - 2}]"
set_io_pin_constraint -pin_names [get_ports tx_*] -region $tx_region
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports -filter "name !~ tx_* && name !~ scan_in* && name !~ scan_out*" *] -region $band_region
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
insert_taps $macro_halo

save_stage floorplan
