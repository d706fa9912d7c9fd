source [file dirname [info script]]/../flow/common.tcl

# KIT AND PARTITION VIEWS
# One corner per session, so that each view carries its own clock-to-output.
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat [stdcell_lefs] $::env(PARTITION_LEFS)] {
    read_lef $lef
}
foreach lib [concat [stdcell_libs $corner {L R SL}] $::env(PARTITION_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)

# CONSTRAINTS AND PARASITICS
# With timing_view set, the constraints leave the clock port undriven,
# because write_timing_model would count its driver into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF)

# The top's reset pins are asynchronous, and its constraints bound them by
# set_max_delay to one core period inside the block, which sign-off checks.
# write_timing_model turns that bound into setup arcs that count no check,
# so the derated-arc step below found no path for them and stopped the
# hand-off of run top-r9. The top's views leave the reset pins without
# arcs, as asynchronous inputs (integration notes, section Resets).
if {$design eq "rrt_top"} {
    set_false_path -from [get_ports {rst_core_n rst_fabric_n}]
}

# VIEWS
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set corner_tag [string tolower $corner]
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_dir/${design}_$corner_tag.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# The view's setup and hold arcs with the block's derates (see view_arcs.tcl).
# This removes the session's derates, so it comes last.
source [file join [file dirname [info script]] .. flow view_arcs.tcl]
derate_check_arcs $view_dir/${design}_$corner_tag.lib $view_dir/${design}_${corner_tag}_check_arcs.rpt
