source [file dirname [info script]]/common.tcl

# One corner per session, so that each view carries its own clock-to-output.
set corner $::env(CORNER)
open_stage stitch $corner

# With timing_view set the constraints leave the clock port undriven,
# because write_timing_model would count its driver into every arc.
set ::timing_view 1
read_constraints $::env(SDC_FILE)
set_parasitics
estimate_parasitics -placement

set view_dir $build_dir/abstract
file mkdir $view_dir
set corner_tag [string tolower $corner]
write_timing_model -library_name ${design}_$corner_tag -cell_name $design $view_dir/${design}_$corner_tag.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# The view's setup and hold arcs with the block's derates (see view_arcs.tcl).
# This removes the session's derates, so it comes last.
source [file join [file dirname [info script]] view_arcs.tcl]
derate_check_arcs $view_dir/${design}_$corner_tag.lib $view_dir/${design}_${corner_tag}_check_arcs.rpt
