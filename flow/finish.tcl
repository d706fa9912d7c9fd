source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl

open_corners eco
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The rows were filled before detailed routing. Cells added since then
# still need their supply pins on VDD and VSS.
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement_final.rpt

# FINAL DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def

set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE_SPACER* [$master getType]] || [string match CORE_WELLTAP* [$master getType]]
        || [string match ENDCAP* [$master getType]]} {
        dict set physical_only [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical_only] $build_dir/final.v

# GDS
# The technology file names its LEFs by absolute path, because relative
# paths count from the DEF's folder and a missed LEF only loses the vias
# with a warning. The fakeram and fakeregfile macros have no layout and
# stay empty cells.
set lef_entries {}
foreach lef [concat [list $tech_lef] [stdcell_lefs] [macro_lefs]] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set lyt_file $build_dir/final.lyt
set handle [open $lyt_file w]
puts -nonewline $handle $technology
close $handle

set gds_files {}
foreach vt {L R SL} {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach partition $partitions {
    lappend gds_files $::env(BUILD_ROOT)/$partition/final.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd tech_file=$lyt_file -rd layer_map= -rd in_def=$build_dir/final.def \
    -rd design_name=$design -rd in_files=[join $gds_files " "] -rd seal_file= \
    -rd out_file=$build_dir/final.gds -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
write_layout_image $report_dir/final.png

# TIMING ON EXTRACTED WIRES
# The SPEF is read for each corner, so that hold at FF uses its own
# annotation. As in sign-off, it is read before the constraints, so that
# at_mean_arrival picks its reference register on the extracted clock
# network, and again after them, since their set_load would otherwise be
# timed wrongly.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $build_dir/final.spef
}
read_flow_constraints
foreach corner [sta::scenes] {
    read_spef -corner $corner $build_dir/final.spef
}
write_backend_reports final
report_port_skew $report_dir/final_port_skew.txt
if {$level eq "top"} {
    source [file dirname [info script]]/top_timing.tcl
    report_partition_alignment $report_dir/final_partition_alignment.txt
}
