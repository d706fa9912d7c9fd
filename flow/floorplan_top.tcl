source [file dirname [info script]]/common.tcl

set_thread_count 4
read_kit
read_verilog $build_dir/synth.v
link_design $design

# OUTLINE
# The slices stand in two rows around the spine, east of the west block,
# and the NACK partition closes the east end, with a strip of rows east of
# it for the TX port buffers.
set slices {}
foreach name {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    lappend slices [find_macro $name]
}
set nack [find_macro u_nack]
lassign [macro_size [lindex $slices 0]] slice_width slice_height
lassign [macro_size $nack] nack_width nack_height
set row_span [expr {2 * $slice_height + $spine_height}]
set core_height [expr {ceil(max($nack_height, $row_span) / $row_height) * $row_height}]
set core_width [expr {$west_block_width + 2 * $slice_width + 2 * $channel_width + $nack_width + $port_strip_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
make_outline $core_width $core_height
lassign [core_box] core_left core_bottom core_right core_top

# PARTITIONS
# Partition pins are on the 48 nm track pitch from the partition origin.
# The south row is mirrored so that its pins face the spine.
set west_column [expr {$core_left + $west_block_width}]
set east_column [expr {$west_column + $slice_width + $channel_width}]
set south_row [expr {$core_bottom + ($core_height - $row_span) / 2}]
set north_row [expr {$south_row + $slice_height + $spine_height}]
place_on_grid [lindex $slices 0] $west_column $north_row R0 0.048
place_on_grid [lindex $slices 1] $east_column $north_row R0 0.048
place_on_grid [lindex $slices 2] $west_column $south_row MX 0.048
place_on_grid [lindex $slices 3] $east_column $south_row MX 0.048
place_on_grid $nack [expr {$core_right - $port_strip_width - $nack_width}] [expr {$core_bottom + ($core_height - $nack_height) / 2}] R0 0.048

check_macros
add_macro_halos $partition_halo

# PINS
# The TX pins follow the NACK partition's own descriptor pins.
set tx_bottom $core_top
set tx_top $core_bottom
foreach iterm [$nack getITerms] {
    if {[string match tx_* [[$iterm getMTerm] getName]]} {
        set pin_box [$iterm getBBox]
        set tx_bottom [expr {min($tx_bottom, [microns [$pin_box yMin]])}]
        set tx_top [expr {max($tx_top, [microns [$pin_box yMax]])}]
    }
}
lassign [box_of [lindex $slices 2]] - - south_gap_left
lassign [box_of [lindex $slices 3]] south_gap_right
set_io_pin_constraint -pin_names [get_ports {rx0_* rx1_* rx_time*}] -region left:*
set_io_pin_constraint -pin_names [get_ports vd*] -region top:$core_left-$west_column
set_io_pin_constraint -pin_names [get_ports tx_*] -region right:[expr {$tx_bottom - 4}]-[expr {$tx_top + 4}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region bottom:$south_gap_left-$south_gap_right
# The NACK partition's chains enter and leave on its south edge, so their
# ports stand on the south edge beneath it. From the west end they ran
# about 450 um and reached 374 ps of transition (run top-r2).
lassign [box_of $nack] nack_left - nack_right
set nack_scan_ports [get_ports {scan_in[8] scan_in[9] scan_out[8] scan_out[9]}]
set_io_pin_constraint -pin_names $nack_scan_ports -region bottom:$nack_left-$nack_right
set test_ports {}
foreach port [get_ports {ahb_* scan_* test_mode rst_* clk_fabric}] {
    if {[lsearch -exact $nack_scan_ports $port] < 0} {
        lappend test_ports $port
    }
}
set_io_pin_constraint -pin_names $test_ports -region bottom:$core_left-$west_column

# The TX port buffers stand in the strip east of the NACK partition, between
# its descriptor pins and the ports.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TAPS
insert_taps $partition_halo

save_stage floorplan
