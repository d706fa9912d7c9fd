source [file dirname [info script]]/common.tcl

set_thread_count 4
read_kit
read_verilog $build_dir/synth.v
link_design $design

# OUTLINE
lassign [size_core $utilization $aspect_ratio $placement_growth] core_width core_height
make_outline $core_width $core_height
lassign [core_box] core_left core_bottom core_right core_top
set core_middle [expr {($core_left + $core_right) / 2}]

# INTERVAL BANKS
# The fakeram pins are all on the left edge, so bank 0 is mirrored to face them east.
set interval_bank0 [find_macro u_interval_bank0.*]
set interval_bank1 [find_macro u_interval_bank1.*]
lassign [macro_size $interval_bank0] interval_width interval_height
place_on_grid $interval_bank0 $core_left [expr {$core_top - $interval_height}] MY
place_on_grid $interval_bank1 [expr {$core_right - $interval_width}] [expr {$core_top - $interval_height}] R0

# TIMER BANKS
set timer_bank0 [find_macro u_timer_bank0.*]
set timer_bank1 [find_macro u_timer_bank1.*]
lassign [macro_size $timer_bank0] timer_width timer_height
set timer_left [expr {$core_left + [snap [expr {$core_middle - $timer_width - $core_left}] $site_width]}]
place_on_grid $timer_bank0 $timer_left [expr {$core_top - $timer_height}] R0
place_on_grid $timer_bank1 [expr {$timer_left + $timer_width}] [expr {$core_top - $timer_height}] MY 0

check_macros
add_macro_halos $macro_halo

# PINS
set_io_pin_constraint -pin_names [get_ports *] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
insert_taps $macro_halo

save_stage floorplan
